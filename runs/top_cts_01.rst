top_cts_01: the top's clock trees
=================================

The first tree over the placed top failed in three ways, each seen in the
stage's own clock report (slow corner unless noted):

* The repair of long clock wires put ``BUFx12f_ASAP7_75t_SL``, which is not
  on the clock list, on the port net of ``clk``.
* Registers behind clock gates arrived 504 to 586 ps, the free registers 566
  to 609 ps: a skew of 105 ps (68 ps at FF), with 12 port registers outside
  the 30 ps window.
* The beat-buffer macros hung on the parent of their nearest leaf buffer
  arrived 624 to 639 ps, 65 ps after the register mean, and hold repair
  stopped at its buffer limit (RSZ-0060) with the macros' write data 135 ps
  short.

The partition's views carry a ``max_clock_tree_path`` of 249 ps at SS. In
top_place_01 the placed views' clock tree path (1,325 ps, from the unbuffered
clock net) made OpenSTA start partition outputs 1,156 ps early under ideal
clocks. With the routed views and propagated clocks OpenSTA starts the
output arc at the pin's own arrival (``u_part2/clk`` at 1,265.6 ps, the
output 391.7 ps later), so the group distorts nothing once the tree is
built, and the tree builder reads it as the partitions' insertion delay. The
views are left as written.

Fixes in the stage, in order:

* Every buffer and inverter off the clock list is barred while the trees are
  built.
* A gate whose registers arrive more than 15 ps before the free registers'
  mean gets a ``BUFx4`` ahead of its clock pin, in up to four rounds (30, 9,
  2 and 1 gates).
* Each macro clock pin gets its own ``BUFx4`` on the ancestor net, below the
  pin's own net (never behind a gate), whose arrival comes closest to 50 ps
  before the register mean.

=============================== ============== ==============
figure                          first tree     top_cts_01
=============================== ============== ==============
register latency, SS            504 to 609 ps  524 to 571 ps
register skew, SS / FF          105 / 68 ps    47 / 28 ps
port registers outside 30 ps    12             0
beat-buffer macro pins, SS      624 to 639 ps  548 to 560 ps
partition registers, SS         535 to 542 ps  503 to 523 ps
hold buffers at the stage       stopped        5,280
setup / hold slack at the stage n/a            +32.5 / +12.6 ps
=============================== ============== ==============

The partitions' registers arrive 25 to 45 ps before the top's register mean
of 546 ps, so the write-port budget's 150 ps reserve for that latency is not
used. The macro pins come 2 to 14 ps after the mean instead of 50 ps before
it, because the only ungated ancestor early enough is the register tree's
root, far from the macros. 4,560 endpoints needed hold buffers. We did not
sort them by kind, so how many are scan inputs between neighbouring flops of
different branches is not known.
