release_1_4: release 1.3's layout inputs rebuilt by make from the detailed route on
===================================================================================

Release_1_3's top route was finished by two resumed sessions started by
hand. This build asks whether ``make`` alone reproduces a signed-off top
from the same inputs. The flow, constraints, RTL and technology set-up are
unchanged since ``77451ea`` (release 1.3). We copied release_1_3's build
folder, whose stages up to the top's global route had been built from an
empty folder, removed the top's detailed route stamp and databases, and ran
``make top-final`` at twelve routing threads. Every later stage ran from
that route. The partition's databases are release_1_3's.

Against release 1.3 the checkout also has the bench's reset edges at the
specification's 7th ``clk`` edge, the correlation's make rules, and
documents.

Detailed route
--------------

The first session's route repeated release_1_3's iteration for iteration
(14,032, 2,992, 2,795, 250 and 31 markers in the first five iterations)
and ended with one marker on ``net392``. The marker step's first reroute
moved a sink and, by the driver rule, the driver ``fanout392`` from under
a grid column, which release_1_3's first session had not done. Its second
reroute left the marker. The make rule
then resumed twice on its own:

=============== ========= ============================================================
session         time      result
=============== ========= ============================================================
first           1 h 48 m  1 marker after the route and two reroutes
resume 1        33 min    DRT-1231 twice at scan enable pins, then the route: 8 markers
                          on four nets, one of them ``fanout403``'s; two reroutes moved
                          six cells, ``fanout403`` among them by the driver rule, and
                          left 8
resume 2        5 min     0 markers in its first iteration
=============== ========= ============================================================

The stage took 8,761 s and peaked at 37.0 GB. As in release_1_3, a new
session read no marker in the database that the previous session had
failed on, and why that is so was not found.

ECO and flat-margin round
-------------------------

============== ======= =================================== ===================
stage          time    setup at SS, flow SDC               hold at FF, flow SDC
============== ======= =================================== ===================
routed         n/a     -6.3 ps                             -15.4 ps
ECO, 3 rounds  25 min  +4.7 ps                             -1.3 ps
flat round     10 min  -26.1 ps to +0.6 ps under its       -1.3 ps
                       budgets, 272 nets rerouted, no
                       router marker
============== ======= =================================== ===================

The -1.3 ps of hold is under the flow SDC's 40 ps of extra hold uncertainty
at the partitions' clock pins, as in release_1_3. The finish stage took
2 minutes.

Sign-off
--------

* ``signoff run signoff/scx_part.toml --record``: ``SIGNOFF PASS
  scx_part: 28 passed``, every figure equal to release_1_3's, with the
  changed bench.
* ``signoff run signoff/scx_top.toml --record``: ``SIGNOFF PASS scx_top:
  29 passed``. Setup +39.2 ps at SS, hold +11.4 ps at FF, shift +1,084.3 /
  +11.4 ps, 23,706 cells, IR drop 1.03% and power 133.5 mW (both
  estimates), 0 router markers.
* The release runs, each with its own ``--out``: ``SIGNOFF PASS scx_part:
  29 passed`` and ``SIGNOFF PASS scx_top: 30 passed``.
* The own checks passed (``make`` targets ``top-views``, ``check-views``,
  ``check-flat``, ``check-layout``, ``check-scan-final``, ``check-reset``,
  ``check-scan`` and ``handoff``), and each failed on its planted case. The views agree with flat timing within 2.0 ps in every
  group, and the hand-off SDCs equal sign-off's worst slack in all ten
  cases.
* Flat timing, func: setup +14.1 ps at SS (``m2_axi_awready`` into
  ``u_part2``'s clock gate enable), hold +11.4 ps at FF
  (``part_data[78]_reg``). Shift: +1,084.3 / +11.4 ps. Every register is
  clocked and every endpoint constrained.
* Scan shift on the final layouts: 20 top chains (3,454 shifts) and 4
  partition chains, no mismatch.
* ``make -k -j2 correlate correlate-faults``: layer RC 14.4% at the median
  and 44.8% at the 95th percentile (fitted values, global route), top stage
  margins 91.0 ps after the tree and 82.8 ps after global route, partition
  10.3 and 6.2 ps. ``correlate-faults`` failed on the tripled RC at both
  levels, as it should, and stopped as unable to run when the fit was
  replaced by a command that writes nothing.

Compared with release_1_3
-------------------------

============================== =================== ===================
figure                         release_1_3         release_1_4
============================== =================== ===================
top setup / hold, sign-off     +39.3 / +10.6 ps    +39.2 / +11.4 ps
flat func setup / hold         +12.3 / +10.6 ps    +14.1 / +11.4 ps
top cells                      23,700              23,706
top clock skew at SS           142.0 ps            142.1 ps
top hold buffers               2,289               2,294
stage margins, top             92.6 / 79.2 ps      91.0 / 82.8 ps
layer RC, median / p95         14.5% / 44.8%       14.4% / 44.8%
============================== =================== ===================

Hold buffers here are the instances named ``hold`` in each top's
``6_final.odb``, counted the same way for both.

Not run
-------

The partition and the top's stages up to global route were not built
again in this run, so one ``make`` from an empty build folder through the
top's finish has still not run on one machine session. Power and drop
figures rest on the SRAM macros' typical-only views and are estimates.
