# A view whose hold check at m2_axi_bvalid (rising data) lies 5 ps early.
set key {m2_axi_bvalid hold clk rise}
if {![dict exists $view $key]} { cannot_run "the fault case finds no $key in the view" }
dict set view $key [expr {[dict get $view $key] - 5.0}]
