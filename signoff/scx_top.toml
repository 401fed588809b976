include = ["signoff/scx_top.limits.toml", "signoff/scx_top.coverage.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/scx_top/1_synth.v"
odb = "build/scx_top/6_final.odb"
gds = "build/scx_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scx_top_shift.sdc"]

# MACROS
[[macro]]
name = "scx_part"
lef = "build/scx_part/views/scx_part.lef"
gds = "build/scx_part/6_final.gds"
lib = { slow = "build/scx_part/views/scx_part_slow.lib", typical = "build/scx_part/views/scx_part_typical.lib", fast = "build/scx_part/views/scx_part_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# The partition's own memories, which its RTL instantiates.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# UNREAD INPUTS
# Every register field lies within bits 12 to 0, and the interface
# specification (APB and registers) ignores the bits outside the fields on
# write.
[[allow]]
what = "unread_input"
names = ["pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register field lies above bit 12, and bits outside the fields are ignored on write"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each synchronized in its own domain by reset_sync before any use"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
reason = "the APB request level, synchronized into clk by the csr's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "core_running_reg", "irq_level_reg"]
reason = "acknowledge, core reset status and interrupt level, each synchronized into pclk by the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["request_index*_reg", "request_write_reg", "request_data*_reg"]
reason = "held by the bridge from before the request rises until it falls; the csr captures them under a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data*_reg"]
reason = "held by the csr from the cycle before the acknowledge rises until the next request; the bridge takes them under a clock gate opened by the synchronized acknowledge"

# SCAN
# The specification gives the scan ports no budget in functional mode. They
# stay wired there, so the constraints give them half their domain's period
# outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the top's four chains are stitched after global placement; the RTL ties their outputs low"

# POWER
# The bump plan: each rail's bumps on a 50 um lattice from (15, 17) um for VDD
# and (40, 42) um for VSS, with 16 um pads 1 um clear of the outline and the
# notch. Three points on each of the three M9 straps under a bump, as the grid
# stage writes them to its report power_sources.toml.
[power]
sources.VDD = [
    ["M9", 7.857, 11.0], ["M9", 7.857, 17.0], ["M9", 7.857, 23.0],
    ["M9", 15.000, 11.0], ["M9", 15.000, 17.0], ["M9", 15.000, 23.0],
    ["M9", 22.143, 11.0], ["M9", 22.143, 17.0], ["M9", 22.143, 23.0],
    ["M9", 7.857, 61.0], ["M9", 7.857, 67.0], ["M9", 7.857, 73.0],
    ["M9", 15.000, 61.0], ["M9", 15.000, 67.0], ["M9", 15.000, 73.0],
    ["M9", 22.143, 61.0], ["M9", 22.143, 67.0], ["M9", 22.143, 73.0],
    ["M9", 7.857, 111.0], ["M9", 7.857, 117.0], ["M9", 7.857, 123.0],
    ["M9", 15.000, 111.0], ["M9", 15.000, 117.0], ["M9", 15.000, 123.0],
    ["M9", 22.143, 111.0], ["M9", 22.143, 117.0], ["M9", 22.143, 123.0],
    ["M9", 7.857, 161.0], ["M9", 7.857, 167.0], ["M9", 7.857, 173.0],
    ["M9", 15.000, 161.0], ["M9", 15.000, 167.0], ["M9", 15.000, 173.0],
    ["M9", 22.143, 161.0], ["M9", 22.143, 167.0], ["M9", 22.143, 173.0],
    ["M9", 57.857, 11.0], ["M9", 57.857, 17.0], ["M9", 57.857, 23.0],
    ["M9", 65.000, 11.0], ["M9", 65.000, 17.0], ["M9", 65.000, 23.0],
    ["M9", 72.143, 11.0], ["M9", 72.143, 17.0], ["M9", 72.143, 23.0],
    ["M9", 57.857, 61.0], ["M9", 57.857, 67.0], ["M9", 57.857, 73.0],
    ["M9", 65.000, 61.0], ["M9", 65.000, 67.0], ["M9", 65.000, 73.0],
    ["M9", 72.143, 61.0], ["M9", 72.143, 67.0], ["M9", 72.143, 73.0],
    ["M9", 57.857, 111.0], ["M9", 57.857, 117.0], ["M9", 57.857, 123.0],
    ["M9", 65.000, 111.0], ["M9", 65.000, 117.0], ["M9", 65.000, 123.0],
    ["M9", 72.143, 111.0], ["M9", 72.143, 117.0], ["M9", 72.143, 123.0],
    ["M9", 57.857, 161.0], ["M9", 57.857, 167.0], ["M9", 57.857, 173.0],
    ["M9", 65.000, 161.0], ["M9", 65.000, 167.0], ["M9", 65.000, 173.0],
    ["M9", 72.143, 161.0], ["M9", 72.143, 167.0], ["M9", 72.143, 173.0],
    ["M9", 107.857, 11.0], ["M9", 107.857, 17.0], ["M9", 107.857, 23.0],
    ["M9", 115.000, 11.0], ["M9", 115.000, 17.0], ["M9", 115.000, 23.0],
    ["M9", 122.143, 11.0], ["M9", 122.143, 17.0], ["M9", 122.143, 23.0],
    ["M9", 107.857, 61.0], ["M9", 107.857, 67.0], ["M9", 107.857, 73.0],
    ["M9", 115.000, 61.0], ["M9", 115.000, 67.0], ["M9", 115.000, 73.0],
    ["M9", 122.143, 61.0], ["M9", 122.143, 67.0], ["M9", 122.143, 73.0],
    ["M9", 107.857, 111.0], ["M9", 107.857, 117.0], ["M9", 107.857, 123.0],
    ["M9", 115.000, 111.0], ["M9", 115.000, 117.0], ["M9", 115.000, 123.0],
    ["M9", 122.143, 111.0], ["M9", 122.143, 117.0], ["M9", 122.143, 123.0],
    ["M9", 107.857, 161.0], ["M9", 107.857, 167.0], ["M9", 107.857, 173.0],
    ["M9", 115.000, 161.0], ["M9", 115.000, 167.0], ["M9", 115.000, 173.0],
    ["M9", 122.143, 161.0], ["M9", 122.143, 167.0], ["M9", 122.143, 173.0],
    ["M9", 157.857, 11.0], ["M9", 157.857, 17.0], ["M9", 157.857, 23.0],
    ["M9", 165.000, 11.0], ["M9", 165.000, 17.0], ["M9", 165.000, 23.0],
    ["M9", 172.143, 11.0], ["M9", 172.143, 17.0], ["M9", 172.143, 23.0],
    ["M9", 157.857, 61.0], ["M9", 157.857, 67.0], ["M9", 157.857, 73.0],
    ["M9", 165.000, 61.0], ["M9", 165.000, 67.0], ["M9", 165.000, 73.0],
    ["M9", 172.143, 61.0], ["M9", 172.143, 67.0], ["M9", 172.143, 73.0],
    ["M9", 157.857, 111.0], ["M9", 157.857, 117.0], ["M9", 157.857, 123.0],
    ["M9", 165.000, 111.0], ["M9", 165.000, 117.0], ["M9", 165.000, 123.0],
    ["M9", 172.143, 111.0], ["M9", 172.143, 117.0], ["M9", 172.143, 123.0],
    ["M9", 157.857, 161.0], ["M9", 157.857, 167.0], ["M9", 157.857, 173.0],
    ["M9", 165.000, 161.0], ["M9", 165.000, 167.0], ["M9", 165.000, 173.0],
    ["M9", 172.143, 161.0], ["M9", 172.143, 167.0], ["M9", 172.143, 173.0],
    ["M9", 207.857, 11.0], ["M9", 207.857, 17.0], ["M9", 207.857, 23.0],
    ["M9", 215.000, 11.0], ["M9", 215.000, 17.0], ["M9", 215.000, 23.0],
    ["M9", 222.143, 11.0], ["M9", 222.143, 17.0], ["M9", 222.143, 23.0],
    ["M9", 207.857, 61.0], ["M9", 207.857, 67.0], ["M9", 207.857, 73.0],
    ["M9", 215.000, 61.0], ["M9", 215.000, 67.0], ["M9", 215.000, 73.0],
    ["M9", 222.143, 61.0], ["M9", 222.143, 67.0], ["M9", 222.143, 73.0],
    ["M9", 207.857, 111.0], ["M9", 207.857, 117.0], ["M9", 207.857, 123.0],
    ["M9", 215.000, 111.0], ["M9", 215.000, 117.0], ["M9", 215.000, 123.0],
    ["M9", 222.143, 111.0], ["M9", 222.143, 117.0], ["M9", 222.143, 123.0],
    ["M9", 207.857, 161.0], ["M9", 207.857, 167.0], ["M9", 207.857, 173.0],
    ["M9", 215.000, 161.0], ["M9", 215.000, 167.0], ["M9", 215.000, 173.0],
    ["M9", 222.143, 161.0], ["M9", 222.143, 167.0], ["M9", 222.143, 173.0],
    ["M9", 257.857, 11.0], ["M9", 257.857, 17.0], ["M9", 257.857, 23.0],
    ["M9", 265.000, 11.0], ["M9", 265.000, 17.0], ["M9", 265.000, 23.0],
    ["M9", 272.143, 11.0], ["M9", 272.143, 17.0], ["M9", 272.143, 23.0],
    ["M9", 257.857, 61.0], ["M9", 257.857, 67.0], ["M9", 257.857, 73.0],
    ["M9", 265.000, 61.0], ["M9", 265.000, 67.0], ["M9", 265.000, 73.0],
    ["M9", 272.143, 61.0], ["M9", 272.143, 67.0], ["M9", 272.143, 73.0],
    ["M9", 307.857, 11.0], ["M9", 307.857, 17.0], ["M9", 307.857, 23.0],
    ["M9", 315.000, 11.0], ["M9", 315.000, 17.0], ["M9", 315.000, 23.0],
    ["M9", 322.143, 11.0], ["M9", 322.143, 17.0], ["M9", 322.143, 23.0],
    ["M9", 307.857, 61.0], ["M9", 307.857, 67.0], ["M9", 307.857, 73.0],
    ["M9", 315.000, 61.0], ["M9", 315.000, 67.0], ["M9", 315.000, 73.0],
    ["M9", 322.143, 61.0], ["M9", 322.143, 67.0], ["M9", 322.143, 73.0],
]
sources.VSS = [
    ["M9", 32.857, 36.0], ["M9", 32.857, 42.0], ["M9", 32.857, 48.0],
    ["M9", 40.000, 36.0], ["M9", 40.000, 42.0], ["M9", 40.000, 48.0],
    ["M9", 47.143, 36.0], ["M9", 47.143, 42.0], ["M9", 47.143, 48.0],
    ["M9", 32.857, 86.0], ["M9", 32.857, 92.0], ["M9", 32.857, 98.0],
    ["M9", 40.000, 86.0], ["M9", 40.000, 92.0], ["M9", 40.000, 98.0],
    ["M9", 47.143, 86.0], ["M9", 47.143, 92.0], ["M9", 47.143, 98.0],
    ["M9", 32.857, 136.0], ["M9", 32.857, 142.0], ["M9", 32.857, 148.0],
    ["M9", 40.000, 136.0], ["M9", 40.000, 142.0], ["M9", 40.000, 148.0],
    ["M9", 47.143, 136.0], ["M9", 47.143, 142.0], ["M9", 47.143, 148.0],
    ["M9", 32.857, 186.0], ["M9", 32.857, 192.0], ["M9", 32.857, 198.0],
    ["M9", 40.000, 186.0], ["M9", 40.000, 192.0], ["M9", 40.000, 198.0],
    ["M9", 47.143, 186.0], ["M9", 47.143, 192.0], ["M9", 47.143, 198.0],
    ["M9", 82.857, 36.0], ["M9", 82.857, 42.0], ["M9", 82.857, 48.0],
    ["M9", 90.000, 36.0], ["M9", 90.000, 42.0], ["M9", 90.000, 48.0],
    ["M9", 97.143, 36.0], ["M9", 97.143, 42.0], ["M9", 97.143, 48.0],
    ["M9", 82.857, 86.0], ["M9", 82.857, 92.0], ["M9", 82.857, 98.0],
    ["M9", 90.000, 86.0], ["M9", 90.000, 92.0], ["M9", 90.000, 98.0],
    ["M9", 97.143, 86.0], ["M9", 97.143, 92.0], ["M9", 97.143, 98.0],
    ["M9", 82.857, 136.0], ["M9", 82.857, 142.0], ["M9", 82.857, 148.0],
    ["M9", 90.000, 136.0], ["M9", 90.000, 142.0], ["M9", 90.000, 148.0],
    ["M9", 97.143, 136.0], ["M9", 97.143, 142.0], ["M9", 97.143, 148.0],
    ["M9", 82.857, 186.0], ["M9", 82.857, 192.0], ["M9", 82.857, 198.0],
    ["M9", 90.000, 186.0], ["M9", 90.000, 192.0], ["M9", 90.000, 198.0],
    ["M9", 97.143, 186.0], ["M9", 97.143, 192.0], ["M9", 97.143, 198.0],
    ["M9", 132.857, 36.0], ["M9", 132.857, 42.0], ["M9", 132.857, 48.0],
    ["M9", 140.000, 36.0], ["M9", 140.000, 42.0], ["M9", 140.000, 48.0],
    ["M9", 147.143, 36.0], ["M9", 147.143, 42.0], ["M9", 147.143, 48.0],
    ["M9", 132.857, 86.0], ["M9", 132.857, 92.0], ["M9", 132.857, 98.0],
    ["M9", 140.000, 86.0], ["M9", 140.000, 92.0], ["M9", 140.000, 98.0],
    ["M9", 147.143, 86.0], ["M9", 147.143, 92.0], ["M9", 147.143, 98.0],
    ["M9", 132.857, 136.0], ["M9", 132.857, 142.0], ["M9", 132.857, 148.0],
    ["M9", 140.000, 136.0], ["M9", 140.000, 142.0], ["M9", 140.000, 148.0],
    ["M9", 147.143, 136.0], ["M9", 147.143, 142.0], ["M9", 147.143, 148.0],
    ["M9", 132.857, 186.0], ["M9", 132.857, 192.0], ["M9", 132.857, 198.0],
    ["M9", 140.000, 186.0], ["M9", 140.000, 192.0], ["M9", 140.000, 198.0],
    ["M9", 147.143, 186.0], ["M9", 147.143, 192.0], ["M9", 147.143, 198.0],
    ["M9", 182.857, 36.0], ["M9", 182.857, 42.0], ["M9", 182.857, 48.0],
    ["M9", 190.000, 36.0], ["M9", 190.000, 42.0], ["M9", 190.000, 48.0],
    ["M9", 197.143, 36.0], ["M9", 197.143, 42.0], ["M9", 197.143, 48.0],
    ["M9", 182.857, 86.0], ["M9", 182.857, 92.0], ["M9", 182.857, 98.0],
    ["M9", 190.000, 86.0], ["M9", 190.000, 92.0], ["M9", 190.000, 98.0],
    ["M9", 197.143, 86.0], ["M9", 197.143, 92.0], ["M9", 197.143, 98.0],
    ["M9", 182.857, 136.0], ["M9", 182.857, 142.0], ["M9", 182.857, 148.0],
    ["M9", 190.000, 136.0], ["M9", 190.000, 142.0], ["M9", 190.000, 148.0],
    ["M9", 197.143, 136.0], ["M9", 197.143, 142.0], ["M9", 197.143, 148.0],
    ["M9", 182.857, 186.0], ["M9", 182.857, 192.0], ["M9", 182.857, 198.0],
    ["M9", 190.000, 186.0], ["M9", 190.000, 192.0], ["M9", 190.000, 198.0],
    ["M9", 197.143, 186.0], ["M9", 197.143, 192.0], ["M9", 197.143, 198.0],
    ["M9", 232.857, 36.0], ["M9", 232.857, 42.0], ["M9", 232.857, 48.0],
    ["M9", 240.000, 36.0], ["M9", 240.000, 42.0], ["M9", 240.000, 48.0],
    ["M9", 247.143, 36.0], ["M9", 247.143, 42.0], ["M9", 247.143, 48.0],
    ["M9", 232.857, 86.0], ["M9", 232.857, 92.0], ["M9", 232.857, 98.0],
    ["M9", 240.000, 86.0], ["M9", 240.000, 92.0], ["M9", 240.000, 98.0],
    ["M9", 247.143, 86.0], ["M9", 247.143, 92.0], ["M9", 247.143, 98.0],
    ["M9", 282.857, 36.0], ["M9", 282.857, 42.0], ["M9", 282.857, 48.0],
    ["M9", 290.000, 36.0], ["M9", 290.000, 42.0], ["M9", 290.000, 48.0],
    ["M9", 297.143, 36.0], ["M9", 297.143, 42.0], ["M9", 297.143, 48.0],
    ["M9", 282.857, 86.0], ["M9", 282.857, 92.0], ["M9", 282.857, 98.0],
    ["M9", 290.000, 86.0], ["M9", 290.000, 92.0], ["M9", 290.000, 98.0],
    ["M9", 297.143, 86.0], ["M9", 297.143, 92.0], ["M9", 297.143, 98.0],
    ["M9", 332.857, 36.0], ["M9", 332.857, 42.0], ["M9", 332.857, 48.0],
    ["M9", 340.000, 36.0], ["M9", 340.000, 42.0], ["M9", 340.000, 48.0],
    ["M9", 347.143, 36.0], ["M9", 347.143, 42.0], ["M9", 347.143, 48.0],
    ["M9", 332.857, 86.0], ["M9", 332.857, 92.0], ["M9", 332.857, 98.0],
    ["M9", 340.000, 86.0], ["M9", 340.000, 92.0], ["M9", 340.000, 98.0],
    ["M9", 347.143, 86.0], ["M9", 347.143, 92.0], ["M9", 347.143, 98.0],
]
