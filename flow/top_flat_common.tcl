source flow/top_common.tcl

# The top's last ECO round reads the flow SDC with flat timing's margins.
set flow_sdc constraints/scx_top_flat_eco.sdc
