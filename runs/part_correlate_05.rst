part_correlate_05: the fitted layer values in the flow
======================================================

The fit of part_correlate_04 (``tech/layer_rc.tcl``, M2 to M7 and the signal
wire) was tried as the flow's own wire values at every stage of both levels.
``set_wire_estimates`` sourced it after the kit's values, and the trial ran
each level from its power grid through global route at four threads, with
the tree stage of top_cts_02. The partition's views came from
part_signoff_03.

Results
-------

======================== ================ ================ ================
trial                    overflow         setup (SS)       hold (FF)
======================== ================ ================ ================
partition, kit values    0                +16.3 ps         +11.1 ps
partition, fitted        0                +9.7 ps          +10.7 ps
top, kit values          0                +32.6 ps         +5.1 ps
top, fitted              16               not reached      not reached
top, fitted, M7 at 0.10  0                -0.7 ps          -8.3 ps
======================== ================ ================ ================

Slack is the global-route stage's own figure after its repair, under each
trial's own estimates. The fitted values are higher than the kit's on every
layer, so the stages see more wire delay and the tree came out longer (top
register mean 599 ps at SS against 549 ps).

At the top, global route stopped with 16 overflows after 50 congestion
iterations (``GRT-0116``). All of them lie in gcells of no horizontal
capacity at x = 225.2 um, 4 to 17 um above the south edge, on channel 2's
write data nets (``m2_axi_wdata[220]`` and others). With the fitted values
placement moved enough that these nets no longer found room on M7 over
``u_part1`` and turned round the partition's east edge instead. Less M7 kept
back for the detailed router (0.10 in place of 0.20) removed the overflow,
but the stage then ended with setup and hold misses that its repair did not
close.

Decision
--------

The flow keeps the kit's values for this release: the top did not reach a
clean global route with the fit, and nothing past global route was tried.
``tech/layer_rc.tcl`` stays generated and committed, and the flow does not
read it. Requirement 7 stays missed (part_correlate_04 is the best figure),
and requirement 8 was measured again only on the release build with the
kit's values in the flow.

Not run
-------

No trial reached detailed route or sign-off. The channel 2 route over
``u_part1`` with the fitted values, and a closure of the top's stages under
them, are open.
