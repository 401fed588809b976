top_signoff_01: first whole sign-off of scx_top
===============================================

The routed top of top_route_01 went through the finish stage as it came from
the router, before any ECO round: fill, the final database, netlist and
extraction, and the GDS with the partitions' layouts merged. The whole
sign-off ran on it twice.

First run
---------

The first run found five faults before its DRC ended::

    FAIL  structure    5 of 6 items passed, 34 s
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": pwdata[13], pwdata[14], pwdata[15], pwdata[16], pwdata[17] and 14 more
    FAIL  electrical   11 of 13 items passed, 70 s
            fail slew/func/SS: 11 pins over; worst input3417/A 0.401 ns (at most 0.32), input3415/A 0.372 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 72 s
            fail setup/func/SS: -0.01266 ns (at least 0), m2_axi_awready to u_part2/m_axi_awready; 1 of 11158 endpoints miss, by 0.01266 ns in all
    FAIL  crossings    7 of 8 items passed, 79 s
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    FAIL  lvs          1 of 3 items passed, 178 s
            fail gds/cells: 2 cells differ between the GDS and the database: u_part1 (scx_part) is not at its place in the GDS, only the GDS has a scx_part at 121.122 4.000 um

* LVS: KLayout put the mirrored ``u_part1`` (FN in the DEF) with its mirror
  axis on the DEF location, so the partition lay one width west, over
  ``u_part0``. The GDS stream now moves a mirrored block whose box ends on
  its DEF location east by its width. LVS then passed (``--only lvs``, 7 of
  7 items).
* Structure: no register field lies above bit 12, and the specification
  ignores the bits outside the fields on write, so ``pwdata[31:13]`` are
  listed as unread inputs with that reason.
* Crossings: in shift the resets are timed as synchronous inputs, so the
  entry that named them there matched nothing and was removed. Structure and
  crossings then passed (``--only structure,crossings``).
* Slack: the one setup miss, 12.7 ps, is channel 2's ``m2_axi_awready`` input
  to ``u_part2``, 112 um of M7 over ``u_part1``. The ECO stage did not run
  before this sign-off.
* Electrical: 11 input pins of the top's port buffers see a slew up to
  401 ps at SS against 320 ps. The buffers stand away from their ports. The
  partition's clock-tree stage moves each input buffer to its port, and the
  top's placement does not yet.

The first run was stopped in its DRC, which read the GDS with the misplaced
partition.

Second run
----------

The second run read the GDS streamed again with the fix, and a copy of the
configuration with the two changes above, naming that GDS and the routed
database (so its name, and the rows of ``signoff/pending``, differ from the
committed ``scx_top``)::

    FAIL  electrical   11 of 13 items passed, 56 s
            fail slew/func/SS: 11 pins over; worst input3417/A 0.401 ns (at most 0.32), input3415/A 0.372 ns (at most 0.32)
            fail slew/shift/SS: 11 pins over; worst input3417/A 0.401 ns (at most 0.32), input3415/A 0.372 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 57 s
            fail setup/func/SS: -0.01266 ns (at least 0), m2_axi_awready to u_part2/m_axi_awready; 1 of 11158 endpoints miss, by 0.01266 ns in all
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  ir           2 of 2 items passed, 375 s
    FAIL  drc          3 of 4 items passed, 813 s
            fail rule/M4.W.5: 38 of 'Min. horizontal width of M4 : 44nm' at (0.00, 115.74) in scx_top, (0.00, 115.84) in scx_top, (0.02, 115.84) in scx_top and 35 more; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL scx_top_v2 (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

=================================== ===================================================
check                               result
=================================== ===================================================
placement, grid, macros, routing    pass (0 router markers)
lvs                                 pass
drc                                 38 markers of M4.W.5 on the west edge's pins
ir                                  pass: 1.06% VDD, 1.11% VSS (estimate)
power                               132.5 mW, each partition at its own run's 26.3 mW (estimate)
slack, SS / FF                      setup -12.7 ps on one path, hold +8.1 ps
electrical                          11 port buffer inputs over the slew limit
clocks, sdc, constrained            pass
structure, crossings, equiv, rtl    pass
bench, coverage, mutants, gatesim    pass
levels                              pass (the partition's own run passes)
record                              no row, since the copy has another name
=================================== ===================================================

The DRC markers lie at x = 0 on the west edge, where the stream, APB, clock,
reset and test pins are 24 nm squares on M4, under the 44 nm minimum width.
The floorplan must give those pins a larger shape. The deck read 156 of the
die's 777 windows. The routed top's whole sign-off therefore leaves four
classes open: the pin shapes (drc), the input buffers' places (electrical),
one channel 2 input path (slack), and the record, which a run of the
committed configuration with ``--record`` writes.
