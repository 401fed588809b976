top_cts_03: the partitions' clock against the top's, and the fitted wire values at the top
==========================================================================================

Two findings on the release_1_0 build led here.

* The tree builder left the partitions' registers (the clock pin's arrival
  plus the slow view's insertion delay, ``partition_clock_ps_slow`` in the
  clock report) 49 to 84 ps before the top's register mean at SS. The top's
  worst setup paths at sign-off were the inputs into the partitions
  (``m2_axi_awready`` into ``u_part2``, +25.1 ps), while paths out of the
  partitions had 77 ps or more in flat timing (``scan_out[17]``) and 263 ps
  or more to the write ports.
* Flat timing counts the port budgets from the register nearest the mean of
  all registers, which the partitions' outnumber. At FF that register,
  ``u_part2/m_axi_wdata[48]_reg``, was clocked at 321.4 ps against 354.0 ps
  at the top's own reference, ``u_buffer.g_side[52].stored[4]_reg``, so the
  stream and scan inputs that reach the top's registers missed hold by up
  to 17.0 ps there (``scan_in[1]``, ``scan_in[0]``, ``s_axis_tdata[18]``).

Changes
-------

* The tree stage (PARTITION CLOCK PINS in ``flow/top_cts.tcl``) gives a
  partition whose registers arrive more than ``partition_window`` before the
  top's register mean at SS a clock buffer ahead of its clock pin, in up to
  six rounds.
* The flow SDC repairs the stream and scan inputs for 20 ps more hold than
  sign-off asks (INPUT HOLD BUDGETS in ``constraints/scx_top_flow.sdc``).
* The flow estimates wires with the fitted layer values at every stage of
  both levels (part_correlate_06).

Trials
------

Each trial ran the top's tree stage and global route at four threads with
the partition views of release_1_0. T5 started from the release's placement;
the others from one placement under the fitted values and an input hold
budget of 40 ps (T1). Slack is each stage's own figure under the flow's SDC.

===== ====== ====== ======= ============== ============== ====== =========
trial wires  window input   tree stage     global route   extra  cells at
                    budget  setup / hold   setup / hold   GR     global
                                                          iter.  route
===== ====== ====== ======= ============== ============== ====== =========
rel.  kit    none   0       -7.1 / +1.6    -5.1 / +7.6    5      23,611
T5    kit    10 ps  20 ps   +40.0 / +2.4   +22.9 / +10.0  5      23,746
T1    fitted none   40 ps   +5.5 / +13.2   -6.7 / -51.7   26     24,316
T3    fitted 25 ps  40 ps   +6.1 / +12.0   +15.6 / +8.0   11     24,022
T4    fitted 10 ps  20 ps   +6.1 / +11.9   +5.8 / -49.9   27     24,188
T6    fitted 25 ps  20 ps   +6.1 / +12.0   +14.3 / +8.9   29     23,867
===== ====== ====== ======= ============== ============== ====== =========

"extra iter." counts the global router's congestion iterations before its
first route came out without overflow; every trial ended global route with
no overflow, including channel 2's port wires over ``u_part1``, which had
overflowed under the fitted values in part_correlate_05.

The partitions' registers at SS after the tree stage, against the top's
register mean (604.1 ps under the fitted values, 640.2 ps in T5):

======= ============================== ==============================
trial   partition registers, tree      partition clock pins, global
        stage (ps)                     route (ps)
======= ============================== ==============================
T1      565.3 549.5 565.4 553.0        340.7 338.4 459.5 435.6
T3, T6  598.8 582.8 580.9 602.9        373.5 366.9 389.4 407.7 (T3)
T4      598.8 607.1 606.0 602.9        373.5 395.5 499.0 492.7
T5      647.1 639.4 632.8 645.6        411.7 407.2 387.7 398.9
======= ============================== ==============================

(u_part0 to u_part3 in order; the clock pins at the tree stage of T3 and T6
were 349.1, 333.2, 331.3 and 353.3 ps.)

Diagnosis
---------

* One BUFx4 added 25 to 33 ps at a partition's clock pin at SS, and brought
  every partition within the 25 ps window in one round.
* Under the fitted values, global route read the clock pins of ``u_part2``
  and ``u_part3`` far later than the tree stage in T1 and T4 (up to 143 ps).
  ``u_part2``'s clock pin lies on its north edge, 4 um below the die's edge,
  and its branch leaves the tree at ``clkbuf_leaf_43_clk`` east of the
  partition (229.5, 124.2 um), so the net runs up the channel beside the
  notch and west along the top strip, about 143 um. The hold repair at
  global route then met misses of about 50 ps at ``m2_axi_wready`` into
  ``u_part2``, which are the estimate's, not the layout's: on the release
  build, global route had read those pins 35 to 68 ps over the routed
  extraction.
* With the kit's values (T5) the pins at global route stayed within 16 ps
  of the tree stage.
* At FF after the T3 tree, the partitions' registers (clock pin plus the
  partition's mean latency at FF, 142.0 ps) averaged about 361 ps against
  the top's mean of 374.1 ps: 13 ps early, which the 20 ps input hold
  budget covers.

Decision
--------

The flow takes the fitted values, a window of 25 ps and an input hold
budget of 20 ps (T6). With a window of 10 ps, a second buffer at
``u_part1`` and ``u_part2`` coincided with the late global-route reading of
T4. T5 is the fall-back if the fitted values do not close.

Not run
-------

No trial went past global route or through flat timing.
