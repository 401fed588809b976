top_correlate_03: requirement 8 at the top of release_1_3, by endpoint
======================================================================

Release_1_3 left the top's stage margins at 92.6 ps after the tree and
79.2 ps after global route at the 95th percentile (``make correlate``). We
traced the 500 endpoints of that check on the release_1_3 databases, in
sessions with the check's own set-up (slow corner alone, flow SDC, no
margin). One session walked each endpoint's worst routed path and counted
the hold buffers on it that the flat-margin ECO round added, and
``report_checks`` gave the full paths of five endpoints at each stage. No
database was changed and no stage was rebuilt. The scratch scripts of these
sessions are not in the repository.

The endpoints fall into three groups. Offsets are stage slack minus routed
slack, at SS:

================================== ===== ============= ============= ==========
group                              count tree stage    global route  \|offset\|
                                         mean / p95    mean / p95    over limit
                                                                     (tree, GR)
================================== ===== ============= ============= ==========
scan enable pins                   286   -38.1 / 58.1  -70.4 / 78.9  115, 286
paths through flat-round hold      10    +128.4 /      +125.9 /      10, 10
buffers                                  183.4         189.4
every other endpoint               204   +26.2 / 109.8 +2.7 / 50.5   63, 41
================================== ===== ============= ============= ==========

Scan enable after global route
------------------------------

The flow SDC leaves ``scan_en`` free, so that shift paths get hold repair,
and the flow times it in the ``clk`` group. 284 of these endpoints are the
crossbar's entry registers and two are the links' skid clock gates. The tree
that reaches them is a string of ``BUFx2`` fanout buffers from placement,
each driving 9 to 24 pins with slews of 120 to 230 ps. Global route reads
every one of these endpoints 55 to 81 ps worse than the routed top, and
they alone set the global-route figure. For
``u_xbar.g_channel[2].entry[72]_reg/SE`` (ps at SS):

=============================== ============ ======== ==========
                                global route routed   difference
=============================== ============ ======== ==========
input budget's reference clock  615.9        582.5    +33.4
scan enable tree                1,013.3      939.4    +73.9
required time                   1,697.5      1,665.6  +31.9
slack                           68.3         143.7    -75.4
=============================== ============ ======== ==========

The budget of ``scan_en`` counts from the clock latency of a reference
register in the beat buffer, which global route estimates 33 ps later than
the routed tree. Along the tree, each fanout net reads about 5% more
capacitance at global route, and the slow slews turn that into 5 to 15 ps a
stage. The ECO's electrical repair also split ``fanout397``'s load (13 pins
at global route, 9 routed). Neither sign-off mode times these paths, since
both hold the scan enable constant.

Flat-round hold buffers after the tree
--------------------------------------

The flat-margin ECO round added 127 hold buffers, and 10 of the 500 routed
worst paths pass one or two of them. For
``u_link2.g_stage[0].skid_data[35]_reg/D`` the tree stage reads 343.1 ps
and the routed top 189.1 ps: ``hold7678`` and ``hold7679`` add 168.8 ps
of data delay, and the capture clock arrives 22.7 ps later routed, through
the long-wire buffers ``wire5436``, ``wire5435``, ``max_length5441`` and
``wire5440`` (``wire5436``'s output drives 20.8 fF routed against 14.5 fF
at the tree stage, and ``wire5435``'s input slew is 87 ps against 49 ps).
41 of the 500 routed paths carry more hold buffers than the same
endpoint's path at the tree stage (from global route, the ECO or the flat
round), and they are 38 of the 40 endpoints farthest from the routed top
after the tree. The other two are ``m2_axi_wdata[278]`` and
``m2_axi_wdata[307]`` (92.2 and 72.1 ps), channel 2's outputs of
top_correlate_02. The largest offsets are ``u_link3.g_stage[0].output_data[26]`` and
``u_link2.g_stage[0]``'s skid registers (up to 207.5 ps, one to three more
buffers each) and the top's ``part_data[147]`` to ``part_data[167]``
registers (100 to 165 ps, one or two more).

What follows
------------

Removing the 10 endpoints of the second group from the 500 would still
leave 73.9 ps after the tree and 78.5 ps after global route. A scan enable
tree of stronger buffers, with slews near those of the data paths, is
expected to take these 286 pins out of the worst 500, but it changes the top's
placement, so it waits for the next top layout. Which of the flat round's
setup repairs left these link paths short of hold, so that its hold repair
buffered them, was not traced.
