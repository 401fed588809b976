Kerrville-SCX plan
==================

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip. It
runs at 800 MHz on ASAP7 and serves the chip's four DDR5 channels. Elements
arrive four per beat on a 256-bit AXI4-Stream. Each is steered to the
partition that owns its channel, sorted within a batch of up to 256 elements
by two 8-bit address digits, merged with its neighbours on the same 64-byte
line, and written on that channel's 512-bit AXI4 write port. The block has two
levels: four copies of one hardened partition (``scx_part``) and the top
(``scx_top``). What is seen at the ports and registers is given in the
interface specification. This note covers how the block is built.

Data flow
---------

Top units, in data-flow order:

=================== =========================================================
unit                job
=================== =========================================================
``stream_ingress``  registers the beat, checks TKEEP, drives TREADY
``beat_buffer``     128-beat FIFO: four ``regfile_128x64`` macros for the data
                    and a 128 x 5 flop array for lane-present bits and TLAST;
                    takes the flush marker behind the accepted beats
``dispatch_xbar``   4x4 crossbar: one beat a cycle into four channel queues,
                    lock-step batch closing
``part_link``       registered valid/ready link with a skid buffer; one more
                    stage to ``u_part1`` and ``u_part3``
``apb_bridge``      APB3 slave in the ``pclk`` domain, four-phase handshake to
                    the core
``csr``             registers, counters and interrupt status in the core
``reset_sync``      one for each reset, in front of every synchronous reset
=================== =========================================================

The crossbar reads a beat only when every channel queue has room for four
entries, so a beat is never split. A queue entry carries the element, a
``keep`` bit and a ``last`` bit. The close of a batch rides on each channel's
last element of the beat, and a channel without an element in that beat gets
a close-only entry. A queue therefore takes at most four writes a cycle.

Batches close in all four partitions at once. Without that, random channel
counts drift apart by about 30 elements a batch, the fullest partition blocks
the crossbar for the other three, and the batch interval rises above 1,000
cycles. A flush is written into the beat buffer as a marker beat, so it closes
the batch only after every beat accepted before it.

Partition units (one element a cycle on the ``in_`` link):

================== ==========================================================
unit               job
================== ==========================================================
``batch_fill``     writes arriving elements to staging buffer X in arrival
                   order and counts digit 0
``bin_counter``    two read-modify-write engines, one on each counter macro;
                   returns a bin's old value and writes it back plus one
``prefix_scan``    turns 256 counts into exclusive base pointers; clears the
                   other counter macro
``scatter``        reads a staging buffer in order and writes each element at
                   its bin's pointer in the next buffer; pass 1 also counts
                   digit 1
``merge``          three open lines, later element wins, oldest line issued
                   when a new line needs room
``axi_write``      AW and W issued together, up to 64 writes outstanding
``part_ctrl``      step sequencing by done flags, configuration snapshot,
                   counter clear after reset
================== ==========================================================

Counter bypass
~~~~~~~~~~~~~~

A bin update reads the counter macro, registers the read data, adds one and
registers the write before it lands. Up to three updates are in flight between
a read and the landed write of an earlier one. Every update writes its whole
word, and each new element takes its word from the youngest in-flight update
to the same word (distance 1, 2 or 3), and only otherwise from the macro. A
read that meets a write to the same word on one edge returns an undefined
word, since the macro's view has no arc between the two ports, and the
distance 3 update always replaces it. Without the full bypass, the pattern
A-B-A reads a stale count, two elements share one slot, and a stale element
from the previous batch reaches memory. With a bypass by bin and masked
writes, a read of one bin that meets the write of another bin in its word
takes the undefined word (the macro collision bench, after RTL freeze).

The pipeline timing, as the bin-counter model checks it:

* cycle t: the macro read of the element's word;
* end of t+1: the read data is registered;
* t+2: the youngest in-flight update to the word replaces the read data,
  and one is added to the element's field;
* t+3: the write is presented, and it lands at the end of t+3.

The forwarding sources shift every cycle, so a gap between two elements
counts as one cycle of distance. A source matches on the word address. Clear
and scan writes never enter the forwarding path, and a step's
first read comes after the previous step's last write has landed.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked by ``make model`` before the RTL they cover.
The message model of stream, crossbar, partitions and write ports checks
per-channel order, later-wins data and freedom from deadlock, and shows
counterexamples when the flush is taken by the crossbar, when close-only
entries are left out, and when open lines wait for the next batch. The
cycle model of the bin counter checks every returned count exactly, and fails
when any forwarding distance is dropped, when the oldest match wins, when a
source matches on the bin rather than the word, or when the clear after reset
is skipped. The models note covers their sizes and
what they leave out.

Batch schedule
--------------

Each staging macro keeps one role. X takes the fill, Y holds the result of
pass 1, and Z the sorted batch. Batch n+1 is filled while batch n makes its
second pass, and batch n+1 makes its first pass while batch n is merged.

======= ======== ===================================== ============== ==============
phase   cycles   staging                               counter 0      counter 1
======= ======== ===================================== ============== ==============
A       256      fill(n+1) writes X, pass 2(n) Y to Z  count digit 0  pointers (n)
A'      64       merge(n) may start on Z               prefix scan    clear
B       256      pass 1(n+1) X to Y, merge(n) reads Z  pointers       count digit 1
B'      64       merge(n) finishes                     clear          prefix scan
======= ======== ===================================== ============== ==============

No global counter drives the phases. Each staging buffer and counter macro
moves to its next step on its own done flag. Merge(n) starts when pass 2(n)
has written Z, the scan of batch n+1 starts when fill(n+1) closes, and pass
2(n+1) waits until merge(n) has read all of Z. The last batch is therefore
written even when no further input arrives.

The counter macros are cleared once after every reset (64 cycles for both,
in parallel), because their contents survive the reset and power up random.
``in_ready`` stays low until the clear is done.

Throughput
~~~~~~~~~~

Counter macro 0 is busy for count (256), scan (64), pointers (256) and clear
(64) in every batch, so a partition retires one batch every 640 cycles plus
the pipeline fill at each step change (about 10 cycles each). Run in sequence
without the overlap, the same steps take about 1,150 cycles, so the overlap is
required to meet the 1,000-cycle limit. With lock-step closing on random
channels a batch holds about 225 elements in each partition, so the four
partitions sustain about 4 x 225 / 660 x 0.8 GHz = 1.1 G elements/s. The
bench measures the longest steady-state interval (``FIGURE batch_cycles``).

Memories
--------

============== ========================= ============= ====================
wrapper        macro                     count         use
============== ========================= ============= ====================
regfile_128x64 fakeregfile_128x64 (1R1W) 4, top        beat buffer data
sram_256x64    fakeram_256x64 (1RW)      3 a partition staging X, Y, Z
regfile_64x64  fakeregfile_64x64 (1R1W)  2 a partition bin counters
============== ========================= ============= ====================

That is 24 macros. The kit ships only typical-corner Liberty for them, which
we time with a 10% derate. Every figure that rests on these views is an
estimate. Each wrapper's model is our own, because the kit's models either OR
the written data into the word or have other ports than the LEF. Every macro
read is registered before any logic uses it. For power we take 1.5 mW for
each 256x64 macro and 1.0 mW for each 1R1W macro.

Clocks, resets and modes
------------------------

========== ============================ =====================================
name       kind                         notes
========== ============================ =====================================
clk        core clock, 1.25 ns          SS 0.63 V 100 C; setup uncertainty
                                        40 ps, hold 8 ps
pclk       APB clock, 10 ns             asynchronous to ``clk``, top only
rst_n      core reset, active low       synchronized, applied synchronously
presetn    APB reset, active low        resets the APB side only
func       functional mode              ``scan_en`` held at 0
shift      scan shift                   every clock at 10 ns, ``scan_en``
                                        held at 1
========== ============================ =====================================

Every flop is a scan flop without asynchronous reset, because the kit has
none with one. The ``clock_gate`` wrapper opens while its domain's reset is
asserted, so a gated register bank takes its reset value even when its enable
is low (a merge stalled on AWREADY, say). Scan chains never mix clock domains,
and no chain ends on a synchronizer's first stage.

The flow's own shift constraints leave ``scan_en`` free. OpenSTA passes no
edge through an ICG whose SE is held at 1, so with ``scan_en`` held the flow
would leave gated registers unclocked in shift and repair no shift hold. The
``shift`` SDCs hold it at 1 at the scan flops' SE pins rather than at the
port, so the clock gates stay open to the timer and every scan link is timed
in sign-off, flat timing and plain sta alike.

The only clock crossings are at the top between ``apb_bridge`` and ``csr``:
two-stage synchronizers on the request, the acknowledge, the core-reset status
and the interrupt level, and held data qualified by the synchronized
handshake. Each is bounded by ``set_max_delay`` of 1.25 ns with
``set_false_path -hold``. The core's read-data holding register is excluded
from the core reset and from the clock gate's opening during reset. A read
that is acknowledged just before a core reset therefore returns the value it
read, never the cleared register.

Floorplan
---------

The outline is an L. The bounding box is W x H with W = 1.8 H. The notch,
x >= 0.65 W and y >= 0.55 H, belongs to the CXL transaction layer and is cut
from rows, placement, routing on every layer, pins and the power grid.

Partition rectangle
~~~~~~~~~~~~~~~~~~~

The partition is sized from its scan-inserted cells and macros at 53%
starting utilization, with the core 1.16 times as wide as it is high and a
2.16 um margin on every side. The first plan took an estimate of 22,000 cells
at about 0.145 um2 (3,200 um2), which gave about 113 x 97 um. The rectangle
was sized instead from the first synthesis and frozen at RTL freeze. The
partition of release_1_2, built in release_1_1, has the same scan netlist:

=========================== ============== ==================================
item                        area (um2)     basis
=========================== ============== ==================================
3 x fakeram_256x64          2,107          16.72 x 42.0 um each
2 x fakeregfile_64x64       468            8.36 x 28.0 um each
standard cells after scan   2,272          11,960 cells, 4,287 scan flops
total                       4,847          ``reports/floorplan.txt``
core at 53%                 9,105          102.816 x 88.560 um (53.2%)
=========================== ============== ==================================

With the margins this is the frozen rectangle of 107.136 x 92.880 um. A cell
averages 0.19 um2 rather than the 0.145 um2 assumed, because flops make up
36% of the synthesized cells. Placement, timing repair and hold fixing add
about 2,750 cells, so the finished partition fills more of the same core
(release_1_2, ``reports/floorplan.txt`` and ``reports/final.txt``):

================= ======== ================= ==================
stage             cells    cell area (um2)   core utilization
================= ======== ================= ==================
after scan        11,960   2,272             53.2%
final             14,717   2,685             58.2%
================= ======== ================= ==================

Core utilization counts the macros and the tap cells.

Outline
~~~~~~~

* H = 2h + 18 um: two partition rows, 4 um edge margins and a 10 um row
  channel. With h = 97 um, H = 212 um.
* W = 1.8 H = 382 um.
* The two west partition columns take 2w + 18 = 244 um, within
  0.65 W = 248 um, so ``u_part3`` fits under the notch in the third column.

======================== ======================= ========================
slot                     content                 orientation
======================== ======================= ========================
NW (x < 0.33 W, upper)   top logic, beat buffer  
SW                       ``u_part0``             R0
S-middle                 ``u_part1``             MY
N-middle                 ``u_part2``             R0
SE, under the notch      ``u_part3``             R0
======================== ======================= ========================

The top logic sits in the north-west slot. The stream and APB pins are on its
west edge, the beat-buffer macros next to them, and the crossbar toward its
south-east corner, near the row channel. The four beat-buffer macros stand in
two columns of two, 6 um from the west edge and 16 um apart, mirrored so that
their M4 pins face east into the slot. The kit's macro pins are 24 nm squares
48 nm apart, which leave no room for a via between them unless they are
reached along M4. Channels between partitions are
10 um and never over 12 um. The links to ``u_part1`` and ``u_part3`` run east
in the row channel, so they carry one more register stage.

The partition LEF has its write port on the south edge, east half, and the
``in_``, ``cfg_``, ``stat_``, clock, reset and scan pins on the north edge near
the west corner. With ``u_part1`` mirrored, the south pins come out in channel
order: channel 0 under ``u_part0``, channel 1 under the west half of
``u_part1``, channel 2 east of channel 1 and channel 3 under ``u_part3``.
Channel 2 reaches its pins on M7 straight down over the east half of
``u_part1``. Its 612 pins take 1.5 free M7 tracks each, about 77 um, which is
more than that half, so they start just east of channel 1's last pin and run
on past ``u_part1`` toward channel 3.

Inside a partition the staging macros sit on the west and east edges with
their pins toward the core, the counter macros beside the ``bin_counter``
logic, and ``merge`` and ``axi_write`` along the south edge under the
write-port pins. Every macro has a halo with room for about five hold buffers
on each input.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and expose their supplies on M6. The top routes
signals on M1 to M7. M8 and M9 carry the top's power from VDD and VSS bumps
on a 50 um pitch for each rail, offset by 25 um. The top's M8 reaches each
partition's M6 straps through via stacks on a fixed column pitch, and the
channel 2 wires use the M7 tracks between those columns.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add: 1.0% inside a partition and 1.5% at the top. For the drop
analysis we take 1.5 mW for each 256x64 macro and 1.0 mW for each 1R1W macro.

Budgets
-------

Cells
~~~~~

The first plan estimated about 22,000 cells a partition and 16,000 of the
top's own, 104,000 for the engine. The engine as built is smaller, although
the top's own logic is larger. Nothing was added or removed to approach the
estimate. The figures are from release_1_2,
whose partition was built in release_1_1:

=============================== ============= ========= =========
level                           synthesized   placed    estimate
=============================== ============= ========= =========
``scx_part``                    11,964        14,717    22,000
``scx_top``, own cells          17,465        23,345    16,000
engine, 4 partitions and top    65,321        82,213    104,000
=============================== ============= ========= =========

The engine therefore has about 82,000 placed cells against the 104,000
planned. Placed counts include the hold buffers (1,927 in a partition and
1,836 at the top) and the buffers of timing and design repair. The sign-off
ceilings stay at 44,000 and 32,000 cells, twice the first estimates.

Flops by unit are counted in the final netlists of release_1_2 and assigned
to the unit that drives them. Flat synthesis keeps unit names only on
registers, and a register that drives a unit's output port takes the name of
the net it drives. For example, the ingress data registers are named
``u_buffer.g_lane[i].u_regfile.write_data``. Cells by unit come from a second
synthesis of the same RTL with the hierarchy kept (the steps of
``flow/synth.tcl`` without ``-flatten``, elaborated with ``read_slang
--keep-hierarchy``), whose ``stat`` reports each unit with its clock gates.
That run is an estimate by unit. Without optimization across unit boundaries
it gives 13,188 partition cells, 1,224 (10.2%) more than the flat flow, and
18,361 top cells, 896 (5.1%) more. The share is of the level's cells in that
run.

======================== ======= ======== =======
partition unit           flops   cells    share
======================== ======= ======== =======
``merge``                1,972   4,797    36.4%
``axi_write``            1,132   3,054    23.2%
``scatter``              298     1,275    9.7%
``batch_fill``           257     910      6.9%
``bin_counter`` (2)      167     796      6.0%
``prefix_scan``          127     779      5.9%
``sram_256x64`` (3)      195     405      3.1%
``part_ctrl``            63      324      2.5%
``regfile_64x64`` (2)    74      268      2.0%
``scx_part`` itself      2       580      4.4%
total                    4,287   13,188   100%
======================== ======= ======== =======

The flops of ``axi_write`` include its 556 write-port registers
(``m_axi_wdata``, ``m_axi_awaddr`` and ``m_axi_wstrb``). The cells of
``scx_part`` itself are the port selects of the five macros.

======================== ======= ======== =======
top unit                 flops   cells    share
======================== ======= ======== =======
``dispatch_xbar``        2,556   10,014   54.5%
``beat_buffer``          927     2,991    16.3%
``part_link`` (4)        808     2,182    11.9%
``csr``                  465     2,118    11.5%
``stream_ingress``       305     743      4.0%
``apb_bridge``           63      235      1.3%
``reset_sync`` (2)       6       12       0.1%
``scx_top`` itself       18      66       0.4%
total                    5,148   18,361   100%
======================== ======= ======== =======

The first estimate gave no figure by unit except the merge's line buffers, so
the build shows only roughly where it was too high. The line buffers came out
as planned. Each open line holds 557 flops (a 28-bit line address, 512 data
bits, 16 word flags and the open flag), and ``merge`` and ``axi_write``
together hold 72% of the partition's flops. The units that carry one 64-bit
element a cycle are small, because every batch and every count stays in the
macros. The partition has about 1.8 other cells for every flop, and comes
to half the estimate.

The top's own logic went the other way, 9% over its estimate at synthesis and
46% over once placed. Most of it is the crossbar. Its four channel queues
hold 8 entries of 67 bits each (2,144 flops), and every entry is written from
any of the four lanes and read through an 8-way select.

``OPEN_LINES`` stays at 3, the top of its accepted range of 2 or 3.

The current RTL differs from release_1_2 in ``bin_counter``, which now writes
whole counter words. Flat synthesis of it with ``flow/synth.tcl`` gives 12,597
partition cells and 4,437 flops, 633 cells and 150 flops more than
release_1_2, and the hierarchical run gives 738 cells for each bin counter
instead of 398. It has not been placed, and the tables above stay those of
release_1_2.

Partition ports
~~~~~~~~~~~~~~~

Partition ports are registered on both sides of the boundary. The ``in_``,
``cfg_`` and ``stat_`` ports give the partition 40% of the period (500 ps)
and the top link the rest.

The write-port outputs leave the top with 1250 - 625 - 40 = 585 ps after the
launching clock edge. That time is shared by three items:

* the clock latency from the top's register reference to the registers inside
  the partition, which the partition's own budget does not count because its
  port budgets start at its own mean register arrival (about 150 ps at SS);
* the partition's own output path, register to pin, driven by BUFx4 or
  stronger;
* the top route, which for channel 2 is about 112 um of unbuffered M7 over
  ``u_part1`` (about 185 ps with the port buffer).

The partition therefore takes at most 400 - 150 = 250 ps on its ``m_axi_``
outputs, measured from its own mean register arrival, and at most 400 ps on
its ``m_axi_`` inputs. The 150 ps reserve is checked against the top's clock
latency once the top's tree is built, and by flat timing across the
hierarchy.

Top ports
~~~~~~~~~

================== ================= ================================
interface          func              shift
================== ================= ================================
stream             0.5 ns in, out    2.5 ns in, out at 10 ns
write ports        0.625 ns in, out  2.5 ns in, out at 10 ns
APB, irq           4 ns in, out      2.5 ns in, out at 10 ns
scan ports         not timed         2.5 ns in, out at 10 ns
================== ================= ================================

Drivers are ``BUFx2_ASAP7_75t_R`` (clocks ``BUFx4_ASAP7_75t_R``) and loads
4 fF.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT is capped at 32% of the cells at each level. LVT is unrestricted.

Clock trees
~~~~~~~~~~~

The partition's tree is built inside the partition and carries 246 ps of
latency at SS to its registers. Its views give the top's tree builder that
insertion delay, so at the top each partition's clock pin is driven about
250 ps before the top's own registers, and the partition's registers land
near the top's register mean. The top's tree then runs to about 575 ps at SS.
Gated branches that the tree builder leaves early are brought to the free
registers' mean by buffers ahead of their gates. The beat-buffer macros' clock
pins are taken off the net while the tree is built and hung on the register
tree after, with a buffer of their own. ``pclk`` gets its own small tree.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``840860a``. The partition rectangle and the top
outline follow from the synthesized and scan-inserted partition at 53%
starting utilization:

========================== =====================================================
item                       frozen value
========================== =====================================================
partition cells and macros 4,847 um2 after scan insertion
partition core             102.816 x 88.560 um (53.2% starting utilization)
partition rectangle        107.136 x 92.880 um, 2.16 um margins
top bounding box           366.768 x 203.760 um (1.8:1)
top notch                  x from 238.356 um, y from 112.068 um
top die area               62,958 um2
channels                   9.954, 10.026 and 10.000 um
========================== =====================================================

After freeze every RTL change names the report, review finding or failing
test that calls for it.

Flow
----

One Tcl script a stage, driven by make, with a database after each:
synthesis, scan, floorplan, power grid, placement, clock tree, global route,
detailed route, ECO, and fill and finish. The top has one more ECO round
before its finish, in which the paths that the partition's views read better
than flat timing carry that difference as extra budget. The partition is built first, and
the top reads its LEF and Liberty, written one corner a session. The
technology set-up scripts write the don't-use, clock, hold-fix and tie-cell
lists from the installed kit at build time. They only remove cells or add
margin, so the kit's decks still apply.
