Kerrville-SCX integration notes
===============================

Kerrville-SCX is delivered as one hard block, ``scx_top``, with four copies of
the hardened partition ``scx_part`` inside it. Chip integration sees the
ports of ``scx_top`` only. What happens at those ports is given in the
interface specification. These notes cover what the chip around the block
must provide.

Fixed AXI attributes
--------------------

The four write ports carry only the signals that change. The chip ties the
rest at the channel controller:

============== ==========================
signal         value
============== ==========================
AWLEN          0 (single beat)
AWSIZE         3'b110 (64 bytes)
AWBURST        INCR
AWID, BID      0
WLAST          1
AWPROT, AWQOS  chip default
============== ==========================

Every write carries the same ID, so the channel controller must apply writes
in the order of their AW handshakes. Two writes to one line in one batch rely
on that order for the later element to win in memory.

Clocks and resets
-----------------

* ``clk`` is 800 MHz and ``pclk`` 100 MHz. They are asynchronous, and both
  must run during either reset.
* ``rst_n`` is also the AXI reset of the stream source and of the four
  channel controllers. They must reset with it, because the block drops any
  half-done transfer.
* ``rst_n`` must stay low for at least four ``pclk`` periods, and
  ``presetn`` for at least four ``pclk`` periods.
* After ``rst_n`` rises, the block clears its counter memories for about 70
  ``clk`` cycles. Beats are accepted during that time and wait in the beat
  buffer.
* ``irq`` is a level in the ``pclk`` domain.

Test
----

``scan_en`` is 0 in functional use. Shift runs every clock at 10 ns with
``scan_en`` at 1. There are 20 chains. Chains 0 to 3 are the top's own and
chains 4k+4 to 4k+7 belong to ``u_partk``. The kit's scan flop has only an
inverted output, so data inverts along a chain. The shift simulation gives
the inversion of each chain.

Floorplan
---------

The block is an L. The north-east notch (35% of the width by 45% of the
height) belongs to the CXL transaction layer and is kept free of rows, cells,
routing on every layer, pins and the power grid of this block. The stream,
APB, clock, reset and test pins are on the west edge. The write ports are on
the south edge, channel 0 in the west to channel 3 in the east.

Power
-----

The top's grid is on M8 and M9, fed by VDD and VSS bumps on a 50 um pitch for
each rail, offset by 25 um. The chip's bump map must place a bump of each
rail at those points. The block is designed for at most 1.5% static drop at
the top and 1.0% inside each partition.

Port timing
-----------

================== ======================== =================================
interface          budget left to the chip  notes
================== ======================== =================================
stream             0.5 ns in and out        referenced to ``clk``
write ports        0.625 ns in and out      B responses included
APB and ``irq``    4 ns in and out          referenced to ``pclk``
================== ======================== =================================

Hand-off views
--------------

``make signoff`` builds the views from a clean checkout. For the partition
they are the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners, the final netlist and the SPEF, whose one extraction serves every
corner. For the top they are the GDS, with the partitions' layouts merged,
the final netlist, the SPEF, the LEF abstract and Liberty at the slow and
fast corners (``make top-views``, under ``build/scx_top/views``). The SDC of
each mode is in ``constraints/``. Each Liberty view is written one corner a
session, since a session with several corners gives the fast view the slow
clock-to-output, and with ideal port drivers, since the model would count a
driver into every arc. The top's models are timed through the partition's
views; flat timing of the two netlists (``tests/flat_timing.sh``) is the
reference across the boundary. Figures that rest on the SRAM views are
estimates, because the kit gives them at the typical corner only.
