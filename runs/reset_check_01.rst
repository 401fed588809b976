reset_check_01: lost-reset campaign on the four-state reset check
=================================================================

The RTL holds exactly 100 register assignments in reset branches of
``always_ff`` blocks, over both levels. ``tests/reset_campaign.py`` finds them,
draws 100 with seed 7 (so the draw is every one of them), removes one per case
in a copy of the RTL under the build folder and runs ``tests/reset_xcheck.sh``
on it, four cases at a time. Exit 1 counts as caught, exit 0 as missed and any
other exit as unable to run. ``make reset-campaign`` runs it.

Cause
-----

Before this change the check missed 28 of the 100. Two effects hid them:

* At power-up the outputs of the reset synchronizers are X for their first
  edges. Icarus takes the ``else`` branch of ``if (!rst_n)`` on X, so most
  registers that have lost their reset are loaded from known inputs before
  the reset is ever seen low.
* A register that is X only during the reset is refilled from known inputs
  on the first edges after release. With one batch of traffic, no stale
  value was left anywhere to be seen.

Fix
---

The top-level bench now runs two bursts of traffic after the first batch.
Every control output must be known at every edge from the power-up latency
on. The first burst runs small batches (``BATCH.size`` 4) with every
interrupt enabled, stalls on AWREADY and WREADY, error responses on port 1
and a held BVALID with no write outstanding on port 3. The core reset is
asserted again after 48 beats, while beats are still taken back to back, and
held for 8 ``pclk`` periods. In that reset TREADY, the write valids, BREADY
and ``irq`` must reach their reset values within their latencies, and a read
must complete with PSLVERR. After release every register must read its reset
value and a flush with no open batch must send no close. A second burst with
other ``DIGIT``, ``CHANNEL`` and ``BATCH`` values follows. Every write of both
bursts is compared with a reference engine in the bench (a reduced copy of the
project's reference, which Icarus does not compile), and every counter and
``IRQ_STATUS`` is read back. Last, ``presetn`` alone is pulsed, after which
PRDATA must return to 0 and the core registers must keep their values. PRDATA
is checked at every ``pclk`` edge against the data of the last completed read.

The partition-level bench is unchanged.

Results
-------

Both runs use seed 7 and the same 100 faults.

============================== ======= ======= =========== ==============
check                          caught  missed  cannot run  campaign time
============================== ======= ======= =========== ==============
before (commit 04306d0)        72      28      0           175 s
after (commit 041b1cc)         81      19      0           406 s
============================== ======= ======= =========== ==============

``tests/reset_xcheck.sh`` on the RTL::

    reset_xcheck: PASS (rtl) scx_top 16 outputs over 13406 cycles, 105 register reads, 145 writes, 0 unknown, 0 wrong, 0 counter words unknown; scx_part 8 outputs over 4000 cycles, 1 write, 0 unknown, 0 wrong, 0 counter words unknown, 8 s

The reference comparison was seen to fail on a fault (``hold_valid`` in
``batch_fill``)::

    scx_top: VALUE_FAIL m3_axi_awaddr is a5c000b, expected a5c020e, at 10730625 ps

Misses
------

The 19 faults still missed fall into five classes. They stay listed here.

* Pipeline valids that the known inputs refill within a few edges of
  release: ``bin_counter`` ``read_valid``, ``data_valid``, ``update_valid``,
  ``landed_valid``, ``older_valid``, ``scatter`` ``read_valid``,
  ``data_valid``, ``request_valid``, ``wait_valid`` and ``prefix_scan``
  ``pointer_valid``. A stale counter update or staging write lands before
  the clear of the counter memories, or before the next batch rewrites that
  word, so no value that is read later changes.
* Read registers loaded once more: ``sram_256x64`` and ``regfile_64x64``
  ``read_pending``. The data is used only under the reader's own valid, so
  it has no control effect.
* Rewritten before use: ``csr`` ``queued`` on the first edge after release
  (reads in reset end with PSLVERR), and ``part_ctrl`` ``running_pass2`` at
  every scatter start.
* Guards for a request held across the core reset: ``csr`` ``armed`` and
  ``acknowledge``. The APB bridge withdraws its request while the core is
  seen in reset, so the guard never acts in these runs.
* State the stimulus does not reach: ``dispatch_xbar`` ``lead_sent`` and
  ``merge`` ``queue_read`` and ``queue_write`` show only if the flag or ring
  pointer is off its reset value when the reset takes effect and the path is
  used after release.

Not run
-------

* The partition-level bench has no traffic burst and no reset during
  traffic, so faults inside ``scx_part`` are reached through the top only.
* The power-up X of the reset synchronizers still hides a lost reset from
  Icarus, because ``if`` on X is optimistic. No X-pessimistic simulation or
  formal reset check was run.
* The bench's reference is not the project's own model file, and only its
  agreement with the RTL on these runs was seen.
* ``make signoff`` was not run. ``make check-reset`` was run on its own.
