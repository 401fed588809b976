part_eco_01: the ECO stage on the routed partition
==================================================

``make part-eco`` runs up to three rounds of ``flow/eco.tcl`` on the routed
database. A round reads the parasitics that the last stage extracted, at
every corner, and stops at once when setup and hold slack are positive at
both. Otherwise it removes the fill, repairs setup with no margin and hold
with the 5 ps route margin, legalizes with the untouched cells locked,
strips the wires of every net on a new, resized or moved cell, ends the
incremental global route, fills again and routes in detail. It then
extracts, so that the next round or the finish stage starts from the new
parasitics.

On the partition of part_route_01 the first round found nothing to do::

    round 1 before setup_slow 23.2 hold_slow 32.9 setup_fast 116.7 hold_fast 10.1
    round 1 clean

Trial round
-----------

Because no round had run the repair path, we ran one on a scratch copy of
the build with the hold margin raised to 20 ps, which made it add 1,948
``HB4xp67`` and reroute 3,881 nets. That is far more than a last-violation
ECO, and it found three faults of the stage.

The incremental global route ended with one edge of overflow on M2, where
the laid wires count as blockages, and stopped::

    Total           841476         15294            1.82%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The stage now passes ``-allow_congestion`` there and reports the overflow.
The detailed router then stalled at 1,060 markers, 894 of them spacing
markers, mostly between the clock trunks and the rails on M1 and M2::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_merge.g_line\[1\].g_word\[8\].u_word_gate.gclk
        bbox = (24.6820, 10.2240) - (24.7190, 10.2510) on Layer M2

The 143 trunk nets carry the tree builder's double-spacing rule, and a
second detailed route holds their laid wires to it at every pin. The round
now takes the rule off first (sign-off holds them to the LEF's spacing in any
case), which left 198 markers, on M2 and M3 beside new hold buffers and the
grid's via stacks. Last, the signal nets named in the remaining markers lose
their wires and are routed again from their guides, twice at most. On the
198 markers one pass rerouted 85 nets and converged::

    [INFO DRT-0199]   Number of violations = 359.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The router's pin-access stop (``DRT-1231``) came twice in the trial, on one
net each, and the retry that strips that net's wires carried the route on.

============================================ ========= ========= =========
trial round                                  markers   route (s) result
============================================ ========= ========= =========
as first written                             stopped   n/a       ``GRT-0116``
overflow allowed, clock rules kept           1,060     1,385     failed
clock rules taken off                        198       440       failed
the 85 nets in the markers routed again      0         394       clean
============================================ ========= ========= =========

The trial's extracted slack after the round was +22.2 ps setup and +41.9 ps
hold at the slow corner, +116.7 ps setup and +17.7 ps hold at the fast one.

Not checked: the last fix ran as a separate step on the trial's failed
database, not inside one whole round, and no round has run on the database
that sign-off judged, since it had no miss. After the trial the marker nets
are read from the report word by word, so that names with escaped brackets
(most clock nets) are found too. That change has not run on markers.
