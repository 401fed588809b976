part_eco_02: hold margin on the routed partition
================================================

Flat timing of the release_1_0 build read hold inside ``u_part2`` at
-4.2 ps (``u_batch_fill.hold_digit0[0]_reg`` to ``batch_digit0[0]_reg``),
where the partition alone had +4.6 ps: 8.8 ps worse inside the whole engine.
The ECO stage took a round as clean once no slack was negative, so it left
the routed partition as it was.

The stage now takes a round as clean only when no setup slack is negative
and no hold slack is under the level's margin: ``hold_margin(partition_route)``
of 13 ps for the partition, ``hold_margin(route)`` of 5 ps for the top
(``tech/margins.tcl``). Its hold repair works to the same margin.

Trial
-----

``flow/eco.tcl`` at four threads on the routed partition of release_1_0
(``5_4_route.odb`` and its extraction), rounds as ``make`` runs them:

::

    round 1 before setup_slow 33.1 hold_slow 32.1 setup_fast 109.0 hold_fast 4.6
    round 1 nets_rerouted 44
    round 1 overflow 0
    round 1 after setup_slow 33.5 hold_slow 32.6 setup_fast 109.2 hold_fast 13.0
    round 1 router_violations 0
    round 2 before setup_slow 33.5 hold_slow 32.6 setup_fast 109.2 hold_fast 13.0
    round 2 clean

Flat timing at FF in the functional mode, with this partition's netlist and
extraction and the release's routed top, then read the partition class at
+4.5 ps (``u_part2/dest_data[49]_reg`` to ``u_part2/u_stage_y.u_macro/wd_in[49]``,
an estimate, since it ends at an SRAM macro pin on the typical-only view).
The top class still missed there (-17.0 ps at ``scan_in[1]``), which
top_cts_03 addresses.

Not run
-------

The trial partition was not finished, signed off or given views.
