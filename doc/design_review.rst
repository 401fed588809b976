Kerrville-SCX design review
===========================

The plan was worked through with concrete cases before design work began:
area and pin counts against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards. Each row below is a case that broke the plan as first written, the
fix that went into the plan, and the test or run that covers it. Rows R1 to
R10 come from the first pass over the plan. Rows S1 to S5 come from a second
pass over the plan and the requirements alone, in which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The counter bypass was one element deep. With two or three updates in
       flight, the bin sequences A, B, A and A, gap, A read the old count, so
       a bin ends one short, two elements share a slot and a stale element of
       the previous batch reaches memory. Pass 2 meets A, B, A in normal
       traffic.
     - serious
     - Forward from every update between the macro read and the landed
       write, youngest first. The wrapper returns old data on a read of the
       address being written.
     - Bench run ``bypass`` (A-A, A-B-A, A-gap-A, A-A-A in fill, pass 1 and pass 2, bins 0 and 255, a full bin). The bin-counter model passes, and fails with any distance dropped.
   * - R2
     - The last batch was never written. Merge(n) waited for fill(n+1) to
       close, so after a final TLAST with no more input batch n stayed in Z.
     - serious
     - Steps move on by their own done flags. Merge(n) starts when pass 2(n)
       ends, and pass 2(n+1) waits for merge(n). A flush register closes
       the open batch.
     - Bench run ``closing`` (one element then idle, counts 1, 44, 255, 256, 257, a flush without TLAST, the latency bound). The message model deadlocks when open lines wait for the next batch.
   * - R3
     - Partitions drifted out of step. Each closed at its own 256th element,
       counts spread by about 30, the fullest partition blocked the crossbar
       and the batch interval rose to between 1,014 and 1,240 cycles.
     - serious
     - Batches close in all four partitions at once: at TLAST, at a flush,
       or before a beat that would take any channel past the batch size.
     - Bench runs ``skew`` (5/4/4/3 at 661 cycles, channel 0 twenty beats ahead at 663) and ``workload`` (``FIGURE batch_cycles 865``).
   * - R4
     - A digit position changed between the scan and pass 1 scattered
       elements to slots that were never counted.
     - serious
     - Each batch takes a snapshot of its configuration when it opens and
       carries it through every step.
     - Bench run ``config`` (writes during fill and 235 to 1,284 cycles after the closing beat).
   * - R5
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock
       gates, so the flow left gated registers unclocked in shift and
       repaired no shift hold.
     - serious
     - The flow's shift constraints leave ``scan_en`` free. The ``shift``
       SDCs hold it at 1 at the scan flops' SE pins, not at the port, so
       flat timing and plain sta also time the gated registers. Chains
       never mix clock domains or end on a synchronizer's first stage.
     - Scan shift simulation through all 20 chains on the final layouts, which the tree stage stitches again along the clock tree. Sign-off timing in ``shift`` passes at both levels (release_1_3: top setup +1,084.3 ps, hold +10.6 ps), and so does flat timing, which times every scan link.
   * - R6
     - A register bank whose clock gate is closed (merge stalled on AWREADY)
       kept its contents through the synchronous reset, and pre-reset lines
       were issued after it.
     - serious
     - The ``clock_gate`` wrapper opens while its domain's reset is
       asserted.
     - Bench run ``core_reset`` (reset during a merge stall on AWREADY) and the four-state reset check at both levels.
   * - R7
     - The synchronized reset acts some edges after ``rst_n`` falls. An AW/W
       pair split by a reset, stale B responses, and an APB write held
       across a core reset broke the ports.
     - serious
     - ``rst_n`` is the AXI reset of every stream and write port. The
       interface specification gives the latency and minimum length of each
       reset. The core ignores an APB request until it has seen it low
       once, and PSLVERR is judged on the synchronized reset status.
     - Bench runs ``core_reset`` and ``apb_reset`` (each reset alone in traffic, both at minimum length, every cycle of the handshake, the first access after release), with valid and payload stability checked on every port.
   * - R8
     - Four 64-bit macros held only the beat's data, so absent lanes were
       sent as elements and TLAST was lost.
     - serious
     - A 128 x 5 flop array on the beat buffer's pointers holds the four
       lane-present bits and TLAST.
     - Bench run ``format`` (TKEEP holes, partly kept lanes, TLAST on partial beats).
   * - R9
     - A TLAST beat with all four lanes in one channel needed five queue
       writes.
     - minor
     - Queue entries carry ``keep`` and ``last``, and the close rides on
       the channel's last element of the beat.
     - Bench run ``format`` (a four-lane TLAST beat while its queue is nearly full, back-to-back TLAST). The message model fails without close-only entries.
   * - R10
     - The 40% partition share left the channel 2 write port no margin for
       112 um of unbuffered M7 and its port buffer.
     - minor
     - The ``m_axi_`` ports get their own budget: at most 400 ps in the
       partition, BUFx4 or stronger drivers, about 185 ps for the top.
     - Partition sign-off runs part_signoff_01 and part_signoff_03 hold the ``m_axi_`` budgets. Channel 2 routes on M7 over ``u_part1`` with no overflow (top_groute_01) and no router marker (top_route_01). With channel 2's input buffers at their ports, sign-off meets every write port (release_1_3, SIGNOFF PASS), and flat timing of the release top meets them with +12.3 ps setup at SS and +23.6 ps hold at FF (release_1_3), after the top's flat-margin ECO round. Before that round flat timing missed setup by 0.1 ps behind ``m2_axi_wready`` in ``u_part2``. The earlier 12.7 ps miss came from the port's outside driver on the whole wire (top_signoff_01); the earlier flat figures annotated one copy only (top_flat_02).
   * - S1
     - A flush closed the batch in the crossbar, after the beat buffer, so
       it overtook up to 100 accepted beats. Those beats then waited in a
       batch that nothing closed.
     - serious
     - The flush is written into the beat buffer as a marker beat (no lane
       present, TLAST set) behind every accepted beat. It waits while the
       buffer is full.
     - Bench run ``flush`` (100 beats waiting in the beat buffer, then a full buffer with FLUSH reading 1). The message model fails when the crossbar takes the flush.
   * - S2
     - Nothing cleared the counter macros after a reset. A reset in mid-fill
       left old counts that the next batch added to, and silicon powers up
       with random contents.
     - serious
     - After every core reset both counter macros of each partition are
       cleared (64 cycles) while ``in_ready`` is low.
     - Bench run ``core_reset`` (reset in mid-fill, then a full batch) and sign-off gate simulation from random memory contents. The bin-counter model fails without the clear.
   * - S3
     - The write-port output budget had no room for the clock latency from
       the top's reference to the partition's registers, which the
       partition's own budget does not count.
     - serious
     - About 150 ps of the 585 ps is reserved for that latency, and the
       partition takes at most 250 ps on its ``m_axi_`` outputs.
     - The partition's SDC takes 250 ps on its ``m_axi_`` outputs, held in runs part_signoff_01 and part_signoff_03. The top's tree of release_1_2 clocks the four partitions' registers 3 to 19 ps before the top's register mean at SS (routed, before the ECO), so the write ports launch early and use none of the 150 ps reserve. Flat timing of the release top meets setup on every write port with +12.3 ps at SS (release_1_3).
   * - S4
     - A batch size below four could hang the crossbar, since one close did
       not make room for a four-element beat of one channel.
     - serious
     - ``BATCH.size`` accepts 4 to 256. Any other value is refused with
       PSLVERR and the old value is kept.
     - Bench runs ``closing`` (size 4 with four elements of one channel) and ``registers`` (sizes 0, 3, 257 and 0x200 refused with PSLVERR).
   * - S5
     - An APB read acknowledged just before a core reset could return the
       cleared read-data register as valid data.
     - serious
     - The core's read-data holding register is excluded from the core
       reset and from the clock gate's opening during reset, and changes
       only when the core accepts a new request.
     - Bench run ``core_reset`` (reads of a known non-zero register with the core reset at each of 49 offsets across the handshake).

Review of release 1.2
---------------------

Release 1.2 was read again as the chip team and the next block's team would
read it, with its run records, hand-off package and layouts. Rows V1 to V7
are the cases that this found. V1 changed the RTL after freeze, and it
replaces R1's rule that the wrapper returns old data.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The beat buffer macros' read and write clocks are 25 ps apart (read
       lead 95 ps, write lead 120 ps), and no macro view has an arc between
       a read and a write of one word on one edge, so such a read returns an
       undefined word. Nothing checked that the beat buffer never does it.
       The counter bypass did: a read of one bin that met the write of
       another bin of its word took the unwritten fields from the macro.
       With a macro model that returns random data then, all 12 bench runs
       failed (seed 1 of ``workload``: 163 same-word collisions, 31 of them
       on another bin).
     - serious
     - Every counter update writes its whole word, the bypass keeps the
       whole word of each update in flight and matches on the word address,
       so the distance 3 update always replaces the undefined read. The
       integration notes state the macros' clock pins and what the design
       assumes of them.
     - ``make bench-collide`` in CI: the whole bench with unknown data on a
       same-edge read and write in every 1R1W model (12 of 12 pass), and a
       row check at each beat buffer macro (never fires, and fires on a
       planted slot overrun). The bin-counter model marks that read
       undefined and fails with the old bypass (``bin_counter_match_bin``).
   * - V2
     - The hand-off SDCs source the sign-off installation for their
       reference registers, which the chip team does not have.
     - serious
     - Each level, mode and corner gets a generated SDC with the reference
       registers resolved in plain sta on the level's own results, and the
       hand-off check refuses an SDC that sources a missing file or one
       outside the package.
     - ``make handoff``: ``handoff-sdc-compare`` (each generated SDC reads
       without a warning and gives the sign-off SDC's worst slacks within
       0.05 ps, and fails on another corner's SDC) and the check's planted
       faults.
   * - V3
     - Release_1_1's fast view of the top gave ``clk`` a maximum tree path
       of 267.8 ps under its minimum of 281.4 ps. ``write_timing_model``
       picks the earliest and latest sink by their whole latency, a
       partition view's own tree included, and writes only the path to the
       sink's pin, so the maximum stopped at ``u_part2/clk``. The views also
       kept the SDC's driving cells (``set_drive 0`` leaves them), 15 ps on
       the tree paths at FF, and through the partition's views the write
       ports were checked at an ideal input slew (``m2_axi_bvalid`` 43 ps
       optimistic in setup at SS).
     - serious
     - The views are written in sta through both netlists with each copy's
       extraction, with the SDC's driving cells and loads taken out, and the
       generator refuses a view whose maximum tree path lies under its
       minimum.
     - ``make check-views`` in ``make signoff``: each view's port arcs and
       tree paths against flat timing of the routed top, within 2 ps at
       both corners. It fails on a hold check shifted by 5 ps, and on
       release_1_1's fast view in seven groups (``clk`` tree path 158.8 ps).
   * - V4
     - The top's flow SDC launched the scan enable on ``clk`` into the
       ``pclk`` registers' scan enable pins, a relation that neither
       sign-off mode has. These pins were 64 of the 500 endpoints of the
       stage margin check, each read 60 to 89 ps worse at global route than
       routed, and they set requirement 8's figure there.
     - moderate
     - The scan enable gets a budget against ``pclk`` at the APB registers,
       and its ``clk`` launch into them is cut, with the reason written.
       The clock gates' and ``clk`` registers' scan enable pins stay timed
       for setup and hold.
     - The routed release_1_2 top under the new SDC (those pins at 9.38 ns
       of setup slack against ``pclk``, the clock gates' scan enables still
       timed), top_correlate_02. No routed build has the change yet, so its
       effect on the stage margins is not measured.
   * - V5
     - The plan still sized the design at 22,000 cells a partition and
       16,000 of the top's own, about 104,000 for the engine, against about
       82,000 placed.
     - minor
     - The plan gives the size by unit from release_1_2 and says where the
       estimate was high (the partition's logic outside the merge) and low
       (the crossbar). Nothing was padded or cut.
     - The plan's tables, from the final netlists of release_1_2 and a
       synthesis with the hierarchy kept.
   * - V6
     - The open rows for requirement 8 gave the latest figures only, which
       hid that an earlier release had come closer.
     - minor
     - Every open row gives the best figure of record with its run, and the
       latest.
     - ``signoff/pending`` and the README.
   * - V7
     - The partition's layout picture outlined and named no macro.
     - minor
     - The partition's picture outlines and names its five macros, as the
       top's does. Its LEF reader had taken a property definition for the
       first macro.
     - ``runs/scx_part_layout.png`` from ``make part-picture``.
