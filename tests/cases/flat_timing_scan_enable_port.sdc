# A fault for the timing checks: the scan enable held at its port reaches the
# clock gates' test inputs, where OpenSTA stops the rising edge, so every
# register behind a gate loses its clock and the check must fail.
set_case_analysis 1 [get_ports scan_en]
