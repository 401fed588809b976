source [file join [file dirname [info script]] scx_top_flow.sdc]

# FLAT TIMING MARGINS
# The partition's views read a partition's scan outputs 21.6 ps better and
# its write-port inputs 34.3 ps better than flat timing of the routed
# layouts (scan_out[19] and m2_axi_wready into u_part2, release_1_3 after
# its ECO). The last ECO round of the top therefore times them with 30 ps
# and 40 ps more of their budgets, so that flat timing keeps a margin.
set partition_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -max 655 $partition_scan_outputs
set_input_delay {*}$core -max 665 $write_inputs
