Protocol and pipeline models
============================

Two parts of Kerrville-SCX have order as their main job: the path of an
element from the stream to its write port, and the read-modify-write pipeline
of the bin counter. We check both with Murphi models before their RTL, at the
smallest size at which requests meet on one line, word or bin. The models are
in ``murphi/`` and are checked exhaustively by Rumur. ``make model`` builds and
runs them outside CI.

Each model has build options, written as constants at the top of its file.
Besides the models as designed, ``make model`` runs variants in which one
option removes a mechanism of the design. Every variant must fail with a
stated message, so each run shows that the checks can catch the fault they
are written for. A run that passes when it should fail, fails for another
reason, ends without a state count or runs past 300 s fails ``make model``.

Results
-------

Figures are from one ``make model`` run with Rumur v2025.02.02 and verifiers
built with ``cc -O2 -mcx16 -pthread``. Runs that must pass use 4 threads.
Runs that must fail use one, so that their first error and its trace are the
same every time. Run time is the verifier's own figure, and a failing run
stops at its first error.

================================ ================ ============ ==========
run                              outcome          states       time (s)
================================ ================ ============ ==========
bin_counter                      pass             94,008       0
bin_counter_no_clear             fails as planned 1,746        0
bin_counter_forward_1            fails as planned 1,034        0
bin_counter_forward_2            fails as planned 1,995        0
bin_counter_oldest_first         fails as planned 1,114        0
bin_counter_match_bin            fails as planned 2,015        0
stream_order                     pass             3,842,652    59
stream_order_one_line            pass             3,893,956    58
stream_order_flush_at_crossbar   fails as planned 204,801      3
stream_order_no_close_only       fails as planned 9,454        0
stream_order_hold_last_batch     fails as planned 986,254      36
================================ ================ ============ ==========

The whole target took 6 min 28 s of wall time, most of it in compiling the
generated verifiers.

Neither model found a fault in the design as the plan and the interface
specification describe it, and every counterexample below comes from a
variant. Writing the models did need the decisions listed below, and one of
them narrows the flush rule of the interface specification (Batches).

Bin counter pipeline
--------------------

The model ``bin_counter.m`` runs one bin counter cycle by cycle. Every rule is
one clock edge with the input of that cycle: a gap, or an element of any bin
that the step allows. An element moves through these stages:

======= =============================================================
cycle   action
======= =============================================================
t       read address presented to the counter macro
t+1     macro output valid, captured by the read-data register
t+2     word chosen from the register or an update in flight, its
        field returned, the word with that field plus one loaded into
        the write register
t+3     whole word written with every field enabled, lands at the end
        of t+3
======= =============================================================

A read at t sees every write presented before t, but not those of the three
elements ahead of it, which are presented in t, t+1 and t+2. The macro has no
timing arc between a read and a write of one word on the same edge, and the
clocks of the beat buffer and counter macros may be skewed, so a read in the
cycle of a write to its word returns an undefined word. The model marks such
a sample as unusable, and using it is an error.

Every update therefore writes its whole word and carries that word down the
forwarding pipeline. In t+2 the element takes the whole word of the youngest
update to its word address among the write register (distance 1) and the
writes presented one and two cycles before (distances 2 and 3), and the
register only if none matches. It then increments its own field and writes
the word back. Distance 3 is written in the cycle of the read, so matching on
the word address is what keeps an update of another bin of the word from
exposing the undefined sample.

An earlier version of the model took the wrapper to return old data for such
a read, with field-masked writes and forwarding on the full bin number. A
bench run whose macro model returns random data for a read and write of one
word on one edge failed on that design, and the model now covers the case
(see ``bin_counter_match_bin`` below).

The macro holds three bins in two words of two fields. The model cycles
through the steps of one counter macro: the clear after reset, a count of up
to six elements, the prefix scan, a pointer pass over the same elements in any
order, and the clear before the next count. The macro powers up with any value
in each field.

Checks:

* Every returned value comes from a defined word and equals the count of
  earlier elements of its bin in the step, plus the bin's base pointer in a
  pointer pass.
* When the scan starts, every field holds its bin's count. When the pointer
  pass ends, every field holds its bin's base plus its count.
* Cover points show that each forwarding distance, two updates of one word
  in flight, an update of the other bin of the same word at distance 1, an
  update of the other bin alone at distance 3, and a read of the word being
  written are all reached.

The model leaves out the prefix scan's own reads and writes (the scan is one
step that runs after the last count write has landed), the second counter
macro, which is an independent copy, and field widths.

Stream to write port
--------------------

The model ``stream_order.m`` follows messages from the stream to the channel
controllers. It contains the stream source with TLAST, the flush register,
the beat buffer, the crossbar with its batch counts and lock-step closing,
each channel's queue and link, and in each partition the fill, both scatter
passes, the merge unit with its open lines, the write register and the B
responses. The channel controllers take AW and W as one transfer, apply the
write in order and answer at any later time. The stream, the flush register,
AW and W acceptance and B responses are free to act or wait at any point.

================================ =========================================
item                             size
================================ =========================================
channels (partitions)            2
lanes a beat                     2
batch size                       3
beat buffer                      2 beats
queue and link a channel         2 and 1 entries
lines a channel, words a line    2 and 2
open lines                       2 (1 in ``stream_order_one_line``)
outstanding writes a port        2
one run                          3 beats and 4 elements
================================ =========================================

A run is bounded by its beats and elements. Every rule except the final idle
rule moves an element, close or response on, or uses up part of the run, so
the state graph has no cycle and a state in which no rule is enabled is a
deadlock. We first wrote the deadlock check as a Rumur liveness property on
unbounded runs, and its check did not finish within ten minutes even with
three elements, so the runs were bounded instead. A flush request is allowed
only while a batch is open, because one that closes nothing adds no
behaviour.

With one open line, a batch of three elements on two lines issues one line
twice (A, B, A), which two open lines never do at this size. Three lines a
channel would show eviction with two open lines as well, but took several
times longer, close to the 300 s limit, so the model was cut down to two
lines.

The stable sort is modelled by its effect on the merge. The merge may take
the elements of a batch in any order that keeps the stream order of each
line, which covers every pair of digit positions. The steps whose outcome
does not depend on when they run (link, fill, pass 2, empty-batch retirement
and the issue at batch end) are taken as soon as they can be. Pass 1 waits
for an arbitrary time, so the fill, link, queue and crossbar back up behind
it.

Checks:

* An entry with neither element nor close, a queue overflow, an element past
  the batch size or on the wrong channel, and an element in another batch
  than the batch rules of the interface specification (Batches) give it, are
  errors.
* On each port, no write of batch n follows a write of batch n+1.
* Each element is written once or merged once. A merge replaces only an
  earlier element, and a write to a word never follows a write of a later
  element of that word.
* When no element is held, memory holds the latest element of every line and
  word.
* No deadlock under any backpressure, close or flush.
* Cover points show a flush marker behind a waiting beat, a flush waiting for
  room, a close before a beat, a close-only entry, a dropped close with
  nothing open, an empty batch retired, a later element merged over an
  earlier one, the crossbar waiting for queue room, the fill waiting for a
  free staging buffer, and a write held at the outstanding limit.

The model leaves out data values (an element is known by its position in the
stream), TKEEP format errors and empty beats without TLAST, configuration
writes, resets, separate AW and W handshakes with their outstanding count
taken at AW, error responses, and the timing of the steps. The extra link
stage to ``u_part1`` and ``u_part3`` is left out, because at message level it
only adds room.

Decisions
---------

Writing the models required the following decisions. Each is stated so that
it can go into the specification.

Bin counter:

* The counter macro is read in cycle t, its output is registered at the end
  of t+1, the value is chosen and incremented in t+2, and the write register
  presents the update in t+3, where it lands at the end of the cycle.
* The write register and the two updates presented before it are kept in a
  forwarding pipeline that shifts every cycle, gaps included, so a gap counts
  as one cycle of distance.
* A read and a write of one counter word on the same edge return an
  undefined word, and the wrapper does not change this.
* Every update writes its whole word with every field enabled, and each
  forwarding source holds that whole word.
* A forwarding source matches on the word address, not on the full bin
  number, and the element takes the source's whole word.
* When more than one source matches, the youngest wins.
* Clear writes and scan writes never enter the forwarding pipeline. The
  first read of a step comes in the cycle after the last write of the step
  before it has landed. After reset the clear presents its 64 writes in 64
  cycles, and the first element may be read in the cycle after the last
  one.
* The prefix scan of a digit starts only after the last count write of that
  digit has landed.
* A returned pointer is the bin's base pointer plus the number of earlier
  elements of that bin in the same pass, whatever the order in which the
  pass reads the batch.

Stream and write port:

* The crossbar takes a beat, or sends a close before a beat, only when every
  channel queue has room for four entries (two in the model, one a lane).
* A close before a beat is sent in a crossbar cycle of its own, as a
  close-only entry to every channel queue, because it cannot ride on entries
  already sent and a queue takes at most four writes a cycle. The beat
  follows in a later cycle.
* The flush marker is written in the first cycle in which the beat buffer has
  room. No beat is accepted between the flush write and its marker, so beats
  accepted after the flush write belong to the next batch. A flush that
  bypasses the beat buffer breaks this (see ``stream_order_flush_at_crossbar``
  below).
* A close with every count at 0 is dropped, for TLAST and flush alike.
* Every partition takes every close. A batch with no element in a partition
  is retired there without a write.
* The merge issues its open lines at the end of a batch without waiting for
  the next batch. Lines of one batch are never merged with the next.
* The channel controller applies writes of one port in the order of their
  AW handshakes, since every ID is 0. Later-wins in memory depends on it,
  and the integration notes must state it.
* The memory contents after a batch depend only on the stream order of
  elements on the same line. The order of writes to different lines depends
  on the digit positions, and a bench must not expect one.

Counterexamples
---------------

Each variant removes one mechanism. The trace of its first error and the
bench case that it calls for are given below.

``bin_counter_forward_1`` (forwarding from distance 1 only)
   After the clear, bin 0 gets an element, a gap and a second element. The
   first update lands after the second read and nothing forwards it, so the
   second element is returned 0 instead of 1. Bench case: A, gap, A in fill,
   pass 1 and pass 2, checking the counts and that every slot is written
   once.

``bin_counter_forward_2`` (distances 1 and 2)
   Bin 0 gets an element, two gaps and a second element. The first update is
   written in the cycle of the second read, and the second element takes the
   undefined word that this read returns. Bench case: A, gap, gap, A and A, B,
   C, A, also with B in the same counter word as A. The bench's macro model
   must return random data on a read of the word being written, or it hides
   this fault.

``bin_counter_match_bin`` (forwarding matches the full bin number)
   After the clear, bin 0 gets an element, two gaps, and then an element of
   bin 1, which shares its word. The update of bin 0 is written in the cycle
   of the bin 1 read, no source matches bin 1, and the element takes the
   undefined word. Bench case: A, gap, gap, B with A and B in one counter
   word, with the same random-data macro model.

``bin_counter_oldest_first`` (oldest source wins)
   Bin 0 gets three elements in consecutive cycles. The third sees two
   updates in flight and takes the older one, so it is returned 1 instead of
   2. Bench case: A, A, A back to back in every step.

``bin_counter_no_clear`` (no clear after reset)
   The macro powers up with 1 in bin 2. The first batch is empty, and the
   scan finds 1 where the count is 0, which would shift every later base
   pointer. Bench case: start with random counter macro contents (a model
   that powers up to zero hides this fault), then a first batch that leaves
   a bin empty, checking that every slot is written once.

``stream_order_flush_at_crossbar`` (flush taken by the crossbar at once)
   Beat A, with two elements of channel 1, waits in the beat buffer when the
   flush is written, and beat B follows it. The crossbar takes the flush
   first, finds nothing open and drops the close. A and B are then
   dispatched into one batch, although the flush lies between them. Bench
   case: stall the write ports until beats wait in the beat buffer, write
   ``FLUSH``, and put elements on one line and word just before and just
   after the flush, checking the writes against the batch rules.

``stream_order_no_close_only`` (no close-only entries)
   A TLAST beat carries two elements of channel 1, so only channel 1 gets a
   close. The next beat's channel 0 element falls into channel 0's old batch
   instead of the next one, and the partitions are out of step. Bench case:
   a TLAST beat with all lanes in one channel, followed by elements of
   another channel, checking their batch by the writes. With no input after
   the TLAST beat the other channel's batch is never written, which the
   latency limit catches.

``stream_order_hold_last_batch`` (open lines wait for the next batch)
   One element of channel 1 is closed by an empty TLAST beat. The merge opens
   its line, no later batch arrives, and the line is never issued, so the run
   deadlocks with the element held. Bench case: one TLAST beat then idle, and
   a flush with no TLAST, checking every write and B response within the
   latency limit.
