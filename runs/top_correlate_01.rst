top_correlate_01: stage margins at the top
==========================================

The stage margin check was run on the top's stage databases of the last full
top run (CTS, global route, and the routed and extracted layout after its
ECO) and on the partition's. No stage was rebuilt.

Check lines
-----------

Before, with the top's set-up reading both corners in every session::

   margins FAIL scx_top cts p95 71.3 ps (at most 40 ps), mean offset +14.1 ps, margin 14.1 ps
   margins FAIL scx_top grt p95 71.8 ps (at most 25 ps), mean offset +1.5 ps, margin 1.5 ps
   margins PASS scx_part cts p95 13.4 ps (at most 40 ps), mean offset +7.1 ps, margin 7.1 ps
   margins PASS scx_part grt p95 7.7 ps (at most 25 ps), mean offset +2.5 ps, margin 2.5 ps

After, with every session at the slow corner alone::

   margins FAIL scx_top cts p95 70.6 ps (at most 40 ps), mean offset +1.1 ps, margin 1.1 ps
   margins FAIL scx_top grt p95 74.9 ps (at most 25 ps), mean offset -9.4 ps, margin 0.0 ps
   margins PASS scx_part cts p95 13.4 ps (at most 40 ps), mean offset +7.1 ps, margin 7.1 ps
   margins PASS scx_part grt p95 7.7 ps (at most 25 ps), mean offset +2.5 ps, margin 2.5 ps

The earlier figures for the top (67.1 ps and 94.7 ps) were made with the
kit's wire values. In this run ``set_wire_estimates`` already overlays the
fitted layer values, as the check must read it, while the stage databases
were built and repaired under the kit's values. With the kit's values the
check's sessions give exactly the flow's own clock means (549.1 ps at CTS,
567.4 ps at global route). With the fitted values they give 528.9 ps and
557.5 ps, against 522.4 ps routed.

Set-up fix
----------

The top's set-up defines both corners whatever CORNERS asks for, so each
stage session held slow and fast. Setup slack was the slow corner's at every
one of the 500 endpoints, but the port budgets were not. With both corners
loaded, the SDC's mean-arrival reference is the register nearest the mean at
either corner. The routed session took ``u_buffer.g_side[62].stored[1]_reg``,
which is 20.7 ps ahead of the slow mean (501.8 ps against 522.4 ps). At the
slow corner alone it takes ``beat_data[15]_reg``, 6.9 ps behind the mean.
Every port budget of the core clock moves by about 28 ps, so the routed
worst slack drops from 50.8 ps to 28.5 ps and a different set of worst 500
endpoints is read.

The check now narrows the set-up's corner list and views to CORNERS while
the set-up is read, and stops unless the session holds the slow corner
alone. The stage's wire estimates still come from the set-up's own
``set_wire_estimates``. The reference register moves by about the same
amount at every stage, so the fix changes the top's p95 by only a few
picoseconds. The partition's figures are unchanged.

Diagnosis
---------

The worst 500 routed endpoints were split by kind, and the slack difference
of each was split into launch, capture and data parts. The endpoints are
those of the before run's routed session, and every stage was read at the
slow corner alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Count
     - Mean offset (ps)
     - p95 (ps)
     - Clock part
     - Data part
   * - CTS
     - output ports
     - 204
     - +46.0
     - 73.8
     - +3.3
     - -42.7
   * - CTS
     - from input ports
     - 106
     - -13.6
     - 39.6
     - -7.4
     - +6.0
   * - CTS
     - register to register
     - 190
     - -5.0
     - 29.6
     - -2.0
     - +3.3
   * - GR
     - output ports
     - 204
     - +26.3
     - 52.7
     - +6.6
     - -19.7
   * - GR
     - from input ports
     - 106
     - -30.4
     - 83.0
     - -15.7
     - +14.6
   * - GR
     - register to register
     - 190
     - -5.6
     - 43.2
     - +0.2
     - +6.7

The clock part is capture minus launch, and the data part is positive where
the stage's data path is slower than routed. Over all 500 endpoints the data
part alone has a p95 of 67.5 ps at CTS and 45.7 ps at global route, and the
clock and setup terms alone 10.1 ps and 35.9 ps.

* Output ports. The partitions' write outputs reach the ``m*_axi_*`` ports
  through one ``BUFx2`` and a long wire. On ``m2_axi_wdata[374]`` the wire
  from ``output5316`` to the port takes 38.3 ps at CTS, 112.6 ps at global
  route and 144.3 ps routed, with a slew at the port of 187 ps, 372 ps and
  469 ps. The placement estimate misses these wires by about 100 ps.
* Clock latency at global route. The core clock's register mean is 557.5 ps
  at global route and 522.4 ps routed, and ``u_part2/clk`` 301.2 ps against
  268.7 ps. The 34 ps cancels between register pairs. It does not cancel
  where a core clock budget meets a ``pclk`` capture (``scan_en`` to
  ``u_bridge.read_reg[*]_reg/SE``, up to -85 ps) or the partitions' branch.
* Later repair. ``u_csr.counter[250]`` to ``counter[255]`` are up to 209 ps
  slower at CTS than routed, from ``u_csr.g_counter[7].u_count_gate.enable_reg``.
  Their paths were changed by the later stages.

Both large terms are in the flow, not in the check's set-up. The following
changes to the flow are proposed and have not been tried:

* Place the top's output buffers next to their ports, or size them for the
  routed wire, so that the CTS stage sees the long port wires.
* Rebuild the top from placement with the fitted layer values in
  ``set_wire_estimates``, so that the stages are repaired under the
  estimates that the check reads, and run the check again. Even with the
  fitted values the global-route clock latency is 6.7% over the extraction.

Faults
------

With every fitted resistance and capacitance tripled, as ``make
correlate-faults`` does, both levels fail at both stages::

   margins FAIL scx_top cts p95 970.7 ps (at most 40 ps), mean offset -334.0 ps, margin 0.0 ps
   margins FAIL scx_top grt p95 1126.4 ps (at most 25 ps), mean offset -418.4 ps, margin 0.0 ps
   margins FAIL scx_part cts p95 57.5 ps (at most 40 ps), mean offset -25.6 ps, margin 0.0 ps
   margins FAIL scx_part grt p95 112.7 ps (at most 25 ps), mean offset -39.0 ps, margin 0.0 ps

A stage session started with both corners stops with "the session holds the
corners slow fast, not slow alone".

Not run
-------

* ``make correlate`` and ``make correlate-faults`` were not run as a whole.
  The margin check was run alone at both levels, and the tripled values were
  made from the committed layer RC, not from a fresh fit.
* The layer RC fit and its fault were not run.
* No stage was rebuilt, so neither proposed flow change is checked.
* The endpoint split was also read with the kit's values alone, at the
  slow corner. The p95 was then 72.0 ps at CTS and 100.4 ps at global route,
  against 70.7 ps and 74.9 ps with the fitted values. The full check was not
  run that way.
* The top still fails requirement 8 at both stages.
