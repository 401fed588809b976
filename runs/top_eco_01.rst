top_eco_01: the top's ECO stage on slew
=======================================

top_signoff_02 left two pins over the 320 ps slew limit at SS, in func and
shift: ``output5146/Y`` (326.4 ps, an output port buffer) and
``u_link3.g_stage[0].u_skid_gate.u_icg/ENA`` (320.4 ps). The flow's own
timing of the same layout counted the same two
(``sta::max_slew_violation_count``), but the ECO stage judged only timing and
its round was clean.

First try: repair_design
------------------------
With ``ECO_REPAIR_DESIGN`` set by the top's rule, the stage counts slew and
capacitance misses and runs ``repair_design -slew_margin 5 -cap_margin 5``
ahead of the timing repair. From its report::

    round 1 before setup_slow 50.8 hold_slow 28.7 setup_fast 258.3 hold_fast 2.3 electrical 2
    round 1 nets_rerouted 7
    round 1 overflow 0
    round 1 after setup_slow 50.8 hold_slow 28.7 setup_fast 258.3 hold_fast 5.7 electrical 1
    round 1 router_violations 0
    round 2 before setup_slow 50.8 hold_slow 28.7 setup_fast 258.3 hold_fast 5.7 electrical 1
    round 2 nets_rerouted 0

The first round inserted 3 buffers in 9 nets and one hold buffer, and fixed
the clock gate's enable. The port buffer stayed 6.4 ps over. In the second
round ``repair_design`` warned ``EST-0027 no estimated parasitics. Using
wire load models.`` and changed nothing: it judges the wires by estimates,
while the miss is in the extracted wire to the port. The run was stopped.

Fix
---
After ``repair_design``, each pin that the extracted timing still holds over
its limit gets its net's driver, a buffer or inverter, one allowed size up.
Tried on the first round's database, that made ``output5146`` a BUFx3 and
left no slew miss. The partition's ECO stage does not set
``ECO_REPAIR_DESIGN``; its round stays clean and its database byte-identical.
