Kerrville-SCX interface specification
=====================================

Kerrville-SCX takes 64-bit elements from a 256-bit AXI4-Stream, steers each
element to the partition that owns its DDR5 channel, sorts every batch by two
8-bit address digits, merges elements that fall on one 64-byte line, and issues
the lines as masked single-beat writes on four 512-bit AXI4 write ports. This
note gives what is seen at the ports and registers of ``scx_top`` and of the
hardened partition ``scx_part``. A bench written from it must be able to
predict every write, every register value and every response.

All core-domain times are in rising edges of ``clk`` (1.25 ns). APB times are
in rising edges of ``pclk`` (10 ns). The two clocks are asynchronous.

Elements
--------

An element is 64 bits.

========== ============ =======================================
bits       field        use
========== ============ =======================================
[63:36]    line         line address, bits [33:6] of the byte address
[35:32]    word         32-bit word within the 64-byte line
[31:0]     data         value to be written
========== ============ =======================================

Lane ``k`` of a beat is ``s_axis_tdata[64k+63:64k]`` with keep bits
``s_axis_tkeep[8k+7:8k]``. Lane 0 is the oldest. Stream order is beat order,
then lane order.

* An element is present when all eight of its keep bits are set.
* A lane with no keep bit set is empty and is ignored.
* A lane with some but not all keep bits set is a format error. The element is
  dropped, ``FORMAT_ERRORS`` counts it and ``IRQ_STATUS.format`` is set. The
  other lanes of the beat are processed normally.

The channel of an element is ``line[p+1:p]``, where ``p`` is
``CHANNEL.position`` (0 to 26, reset value 0). Channel ``k`` is served by
partition ``u_partk`` and write port ``mk_axi``.

Batches
-------

The engine keeps one open batch, shared by all four channels. For each channel
it counts the elements dispatched since the batch opened (``c0`` to ``c3``).
Beats are taken from the beat buffer one at a time, in the order in which they
were accepted. For each beat, with ``n_k`` the number of present elements of
channel ``k`` in the beat and ``S`` the value of ``BATCH.size`` at that time:

1. If ``c_k + n_k > S`` for any channel, the open batch is closed first in all
   four partitions and every count returns to 0.
2. The beat's present elements are appended to their channels, in lane order.
3. If the beat carries TLAST, the batch is closed in all four partitions after
   the beat's own elements.

These rules apply to a beat that carries a present element or TLAST. Any other
beat is ignored once its format errors are counted, and never shows in
``STATUS.busy`` or ``STATUS.queued``.

A close when every count is 0 is not sent, so the engine never makes a batch
that is empty in all four partitions. A batch can be empty in some
partitions. Such a partition retires it without any write.

A write of 1 to ``FLUSH.request`` places a flush marker in the beat buffer
behind every beat accepted up to and including the ``clk`` cycle in which the
write is applied. The marker is a beat with no present element and TLAST set,
so it closes the open batch exactly as TLAST does. The marker takes the first
free slot of the beat buffer, so no beat is accepted between the write and its
marker. While the buffer is full the marker waits and ``FLUSH.request`` reads
1. In the cycle in which the marker is written, TREADY is low.

``BATCH.size`` accepts 4 to 256 (reset value 256). Because a beat holds at most
four elements, one close always makes room for the beat that caused it, so a
batch never holds more than ``S`` elements of one channel.

Configuration and batches in flight
-----------------------------------

Each partition takes ``DIGIT.digit0`` and ``DIGIT.digit1`` when the first
element or close of a batch reaches it, and uses that pair for every step of
the batch. A write to ``DIGIT`` therefore never changes a batch that has
reached the partitions. ``BATCH.size`` and ``CHANNEL.position`` are read by the
crossbar when it takes a beat from the beat buffer.

A configuration write can reach beats that were accepted before it but are
still held ahead of the partitions. ``STATUS.queued`` is 1 while the beat
buffer, the crossbar queues or the partition links hold anything. When a
configuration write is made while ``STATUS.queued`` is 0, every beat accepted
before the write is dispatched under the old ``BATCH`` and ``CHANNEL`` values,
every beat accepted after its completion under the new ones, and each
partition uses for a batch the ``DIGIT`` value in effect when its first entry
of that batch was accepted on the stream. A write made while ``STATUS.queued``
is 1 takes effect at one point among the queued beats, and that point is free.
Beats before it use the old value and beats after it the new one. For
``DIGIT`` the point is a batch boundary, which can differ between partitions.

Sorting
-------

Each partition sorts its part of a batch by the key ``(digit1, digit0)``,
where ``digit0 = line[d0+7:d0]`` and ``digit1 = line[d1+7:d1]`` with ``d0`` and
``d1`` the batch's digit positions (0 to 20). The sort is stable: elements with
equal keys keep their stream order. ``d0`` may equal ``d1``.

Merging
-------

The merge unit walks the sorted batch in order and holds up to three open
lines (``OPEN_LINES = 3``) in the order in which they were opened. For each
element:

* If its line address equals that of an open line, its data replaces that
  line's word ``word`` and the word's four strobe bits are set. A later
  element therefore wins over an earlier one on the same word.
* Otherwise, if three lines are open, the oldest is issued and removed. A new
  line is opened with this element's word and strobes. Every other word of the
  new line is 0 with its strobes clear.

At the end of the batch every open line is issued, oldest first. Two elements
on one line that are not merged (because the line was issued in between) give
two writes to that line, in sorted order.

Write order
-----------

* On one write port, every write of batch ``n`` is issued before any write of
  batch ``n+1``.
* Within a batch, writes are issued in the order given by the merge rule.
* Between write ports the order is free.

Write ports
-----------

Each port ``mk_axi`` (``k`` = 0 to 3) issues single-beat writes. AWLEN is 0,
AWSIZE is 64 bytes, AWBURST is INCR, WLAST is 1 and every ID is 0. These are
fixed and are not ports.

================== ====== =============================================
port               dir    description
================== ====== =============================================
mk_axi_awvalid     out    write address valid
mk_axi_awready     in     write address ready
mk_axi_awaddr      out    [33:6] line address of the write
mk_axi_wvalid      out    write data valid
mk_axi_wready      in     write data ready
mk_axi_wdata       out    [511:0] word ``w`` in bits [32w+31:32w]
mk_axi_wstrb       out    [63:0] four bits a word, set for written words
mk_axi_bvalid      in     write response valid
mk_axi_bready      out    write response ready
mk_axi_bresp       in     [1:0] write response
================== ====== =============================================

* AWVALID and WVALID rise together. Each stays high until its own handshake.
  The next write is presented only after both handshakes of the previous one.
* AWADDR, WDATA and WSTRB hold their value while the valid is high, and keep
  the last write's value while it is low. Before the first write after a
  reset their value is undefined.
* A write is outstanding from its AW handshake until a B handshake. At most
  64 writes are outstanding on a port. No new write is presented while 64 are
  outstanding.
* BREADY is high whenever the core is out of reset. A response other than
  OKAY (``bresp`` not ``2'b00``) counts in ``RESP_ERRORS_k`` and sets
  ``IRQ_STATUS.response``. A response that arrives with no write outstanding
  is accepted, counts in ``RESP_ERRORS_k``, sets ``IRQ_STATUS.response`` and
  does not change the outstanding count.

Latency
-------

With every AWREADY and WREADY held high and each B response returned within
16 cycles, the last write of a batch is issued within 4,000 cycles of its
close. The close is the acceptance on the stream of the beat that closes the
batch, or the completion of the ``FLUSH`` write for a batch closed by a flush.
The bound holds when at most four earlier batches are still unwritten at the
close. Small batches can arrive faster than the engine retires them, so a run
of them queues and the bound does not apply behind more than four of them.

Under the same conditions, and with each element's channel drawn at random,
each partition retires a batch every 1,000 cycles or less at steady state.
The bench measures this as the longest interval between the last writes of
consecutive batches on any port, and prints it as ``FIGURE batch_cycles N``.
The limit also holds when every beat goes whole to one channel and that
channel changes with every beat or never changes.

Beats leave the beat buffer in order, and the crossbar takes a beat only when
every channel queue has room for four entries. A run of beats whose elements
all go to one channel therefore holds the whole block to that partition's
rate. With ``BATCH.size`` 256, every lane present and the channel changing
every 2 to 64 beats, the interval is 1,041 to 1,499 cycles. No bound is given
for such input.

Stream input
------------

=============== ====== =============================================
port            dir    description
=============== ====== =============================================
s_axis_tvalid   in     beat valid
s_axis_tready   out    beat ready
s_axis_tdata    in     [255:0] four elements
s_axis_tkeep    in     [31:0] eight bits an element
s_axis_tlast    in     closes the open batch after this beat
=============== ====== =============================================

The beat buffer holds 128 beats. TREADY is low while it is full, while the
flush marker is written, and while the core is in reset. A beat with no
present element is accepted. It has no effect unless it carries TLAST.

APB and registers
-----------------

The APB port is APB3: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``. Every register is
32 bits at a word address. An access takes several ``pclk`` cycles, because
it is carried to the core domain and back. PREADY is high for exactly the
cycle that completes an access, and PSLVERR only in that cycle.

PRDATA changes only when a read completes. It then carries the read's data
(0 when the read completes with PSLVERR) and holds it until the next read
completes. It is 0 after ``presetn``.

========= =============== ====== =========== ===============================
offset    register        access reset       fields
========= =============== ====== =========== ===============================
0x000     DIGIT           RW     0x0000_0800 [4:0] digit0, [12:8] digit1
0x004     CHANNEL         RW     0x0000_0000 [4:0] position
0x008     BATCH           RW     0x0000_0100 [8:0] size
0x00C     FLUSH           RW     0x0000_0000 [0] request
0x010     STATUS          RO     0x0000_0000 [0] busy, [1] queued
0x014     IRQ_STATUS      RW1C   0x0000_0000 [0] response, [1] format, [2] idle
0x018     IRQ_ENABLE      RW     0x0000_0000 [0] response, [1] format, [2] idle
0x020     ELEMENTS        RO     0           present elements accepted
0x024     FORMAT_ERRORS   RO     0           partly kept elements dropped
0x028     BATCHES         RO     0           closes sent to the partitions
0x030+4k  WRITES_k        RO     0           AW handshakes on port k
0x040+4k  RESP_ERRORS_k   RO     0           error responses on port k
========= =============== ====== =========== ===============================

* A write to ``DIGIT`` with either field above 20, to ``CHANNEL`` with a
  position above 26, or to ``BATCH`` with a size below 4 or above 256
  completes with PSLVERR and leaves the register unchanged. Bits outside the
  fields are ignored on write and read as 0.
* ``FLUSH``: writing 1 to bit 0 requests a flush. Writing 0 has no effect. A
  request while one is pending is merged with it. The bit reads 1 until the
  marker is in the beat buffer.
* ``STATUS.busy`` is 1 while any element, close or flush marker is held
  anywhere in the engine or a write is outstanding on any port. A beat with
  TLAST is a close until the crossbar takes it, even when the open batch is
  empty. On an idle engine it therefore raises ``busy``, and ``idle`` is set
  when it leaves.
  ``STATUS.queued`` is 1 while the beat buffer, a crossbar queue or a
  partition link holds a beat, a marker or an entry.
* ``IRQ_STATUS`` bits are set by their event and cleared by writing 1. An
  event sets its bit within 4 ``clk`` cycles of the handshake that carries
  it, and ``idle`` is set at the ``clk`` edge at which ``STATUS.busy`` falls.
  A clearing write is applied in one ``clk`` cycle during the access, and an
  event in that cycle or later leaves the bit set.
* Counters are 32 bits, wrap, and are cleared only by the core reset.
  ``BATCHES`` counts the closes sent (one for each close, not four). A
  counter takes an event within 4 ``clk`` cycles of the handshake that
  carries it, and a read returns the value held in one ``clk`` cycle during
  the access.
* A read or write of any other offset, including one that is not a multiple
  of four, and a write to a read-only register, completes with PSLVERR and
  has no effect. A read of such an offset returns
  0 on PRDATA.
* ``irq`` is a level in the ``pclk`` domain: ``|(IRQ_STATUS & IRQ_ENABLE)``,
  synchronized into ``pclk``. It follows the core value within 3 ``pclk``
  edges and is 0 during ``presetn``.

Resets
------

``rst_n`` is the reset of the core domain and the AXI reset of the stream and
of all four write ports. ``presetn`` is the reset of the APB side. Both are
asynchronous inputs, active low, and reach the logic only through their own
synchronizers. ``clk`` and ``pclk`` run during both resets. An edge count in
the table below is taken from the change of the reset input and names the
edge that samples the value.

================ ================================= ============================
                 ``rst_n``                         ``presetn``
================ ================================= ============================
minimum length   4 ``pclk`` periods (32 ``clk``)   4 ``pclk`` periods
takes effect     TREADY low from the 5th ``clk``   PREADY low, and ``irq`` and
                 edge, and AWVALID, WVALID and     PRDATA 0, from the 4th
                 BREADY low from the 7th           ``pclk`` edge
release          TREADY low through the 4th        the first access after
                 ``clk`` edge after ``rst_n``      release completes normally
                 rises and high from the 5th.      once the core is out of
                 BREADY low through the 6th and    reset
                 high from the 7th
resets           every core register, counter,     the APB bridge, ``irq``,
                 queue and batch; the counter      PRDATA
                 memories are cleared after it
keeps            memory contents except the        every core register
                 counters, the read-data holding
                 register of the APB crossing
================ ================================= ============================

Core reset alone
  From the time it takes effect until release, TREADY, every AWVALID, WVALID
  and BREADY are low, and nothing held in the engine survives: beats, queue
  entries, open lines, outstanding writes and counts are dropped. The stream
  source and the channel controllers reset with ``rst_n``, so no half-done
  transfer is resumed. After release the core clears both counter memories of
  every partition (64 cycles). The beat buffer accepts beats from the 5th
  ``clk`` edge after ``rst_n`` rises, and the partitions take elements once
  their clear is done. TREADY may therefore be high in the first cycle after
  the reset ends, and a beat accepted then is processed normally.

  APB accesses to any register complete with PSLVERR while the core reset, as
  seen through its synchronizer in ``pclk``, is asserted. An access that
  starts 6 or more ``pclk`` edges after ``rst_n`` falls, and before it
  rises, always completes with PSLVERR. An access that starts 12 ``pclk``
  edges or more after ``rst_n`` rises completes normally. A write that is
  answered with PSLVERR is never applied. An access that is in flight when the
  core reset takes effect completes either normally, with the value read
  before the reset, or with PSLVERR, and is applied at most once. After its
  reset the core does not act on a request until it has seen the request
  line low once, so a request held across the reset is never applied late.

APB reset alone
  The core keeps running, and every core register keeps its value. An access
  in flight is abandoned on both sides. A write in flight may have been
  applied once or not at all, never twice. After ``presetn`` is released, the
  first access completes normally.

Both together
  Each acts as above. The first access after both are released completes
  with PSLVERR until the core reset is seen released in ``pclk``, and
  normally afterwards. An access that starts 12 ``pclk`` edges or more after
  both are released completes normally.

Partition ports
---------------

``scx_part`` is hardened once and placed four times. Its ports, all in the
``clk`` domain, are registered on both sides of the boundary.

=============== ====== ======================================================
port            dir    description
=============== ====== ======================================================
clk             in     core clock
rst_n           in     synchronous reset, active low, from the top
in_valid        in     entry valid
in_ready        out    entry ready
in_data         in     [63:0] element
in_keep         in     1: the entry carries an element
in_last         in     1: the batch closes after this entry
cfg_digit0      in     [4:0] digit 0 position
cfg_digit1      in     [4:0] digit 1 position
stat_write      out    one-cycle pulse for each AW handshake
stat_error      out    one-cycle pulse for each error or unexpected response
stat_retired    out    one-cycle pulse when a batch's last write is issued
                       or an empty batch is retired
stat_busy       out    1 while any entry, batch, open line or outstanding
                       write is held (not during the counter clear)
m_axi_*         both   write port, as ``mk_axi_*`` above
scan_en         in     scan shift enable
scan_in         in     [3:0] scan chain inputs
scan_out        out    [3:0] scan chain outputs
=============== ====== ======================================================

An entry is an element (``in_keep`` 1), an element that closes the batch
(``in_keep`` 1, ``in_last`` 1) or a close alone (``in_keep`` 0, ``in_last``
1). An entry with both bits 0 is never sent. ``in_ready`` is low during reset,
during the counter clear after it, and while the staging memory for the next
batch is not yet free.

Test ports
----------

``scan_en`` is held at 0 in functional mode. ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's own chains, and ``scan_in[4k+7:4k+4]`` and
``scan_out[4k+7:4k+4]`` are the chains of ``u_partk``. Chains do not mix
clock domains. Shift runs every clock at 10 ns.
