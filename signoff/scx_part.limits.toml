kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the partition estimate of 22,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 2.5% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen rectangle, 107.136 x 92.880 um, from 53% starting utilization
max = 9951
