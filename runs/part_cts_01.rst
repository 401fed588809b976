part_cts_01: clock tree of scx_part
===================================

``make part-cts`` builds the tree on the placed partition of part_place_01
with the clock buffers of the technology set-up (``BUFx4`` to ``BUFx16f``,
LVT), reads the flow's SDC again with the tree built, so that the port
delays count from the mean register arrival, and repairs setup with the
40 ps stage margin and hold with the 15 ps margin and the listed hold
buffers alone. Slack is from wires estimated on placement (clock on M5),
slow corner for setup and fast for hold.

The tree
--------

The tree builder splits the clock into a tree for the clock gates, which it
takes for macro sinks, and one for the 491 ungated registers, and then
delays the register tree to match the gated branches::

    [INFO CTS-0011]  Clock net "clk" for macros has 66 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 491 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 21 delay buffers

The SRAM clock pins are taken off the clock net before the tree is built, so
that they do not join that early tree. Each macro then gets a buffer of the
size of the nearest ungated leaf buffer, driven from the net that feeds that
leaf. The first build also balanced with dummy loads, which were inverters
of every flavour (``INVx3_ASAP7_75t_SL`` among them) and broke the rule that
a clock net carries clock-list cells only. The tree is now built with
``-dont_use_dummy_load``.

Gates on the write port
-----------------------

The first complete run missed setup on the write port's two clock gates::

    Startpoint: m_axi_awready (input port clocked by clk)
    Endpoint: u_axi_write.u_next_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
     2   15.89   71.35   38.47   38.47 ^ clk (in)
    ...
                 10.26    0.51 1360.19 ^ u_axi_write.u_next_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                        -52.12 1268.08   library setup time
                                -27.38   slack (VIOLATED)

Two causes add up. A gate is clocked a whole branch ahead of its registers
(110 ps against a mean of 255 ps at the slow corner), while the input delay
counts from the mean, so the enable loses that difference of the 400 ps port
budget. The gate's own registers were also 10 to 13 ps early. We now put a
``BUFx4`` ahead of every gate whose registers or enable lie on a port path
and whose registers arrive before the mean. The first version did that only
for gates more than 10 ps early, which left ``u_port_gate`` (9.9 ps early)
out.

The second cause was placement. The buffer of ``m_axi_awready`` sat 46 um
from its port, so the port's outside ``BUFx2`` driver drove 10.5 fF. Input
buffers further than 10 um from their port are now moved to it before the
tree is built::

    input buffer: input7 of cfg_digit1[1] moved 10.0 um to its port
    input buffer: input78 of m_axi_awready moved 44.7 um to its port
    input buffer: input81 of m_axi_bvalid moved 40.6 um to its port
    input buffer: input82 of m_axi_wready moved 16.2 um to its port

================================================= ============ =========
change                                            setup slack  setup TNS
                                                  slow (ps)    (ps)
================================================= ============ =========
macro pins on the register tree, no dummy loads   -27.4        -47.3
buffer ahead of ``u_next_gate`` only              -12.6        -17.5
buffer ahead of both write-port gates             -9.7         -11.0
input buffers at their ports                      +10.4        0
================================================= ============ =========

The worst path is still a gate enable from the write port
(``m_axi_wready`` to ``u_next_gate``), with 10.4 ps of slack. Repair does
not reach the 40 ps margin on it (``RSZ-0062``). Between registers the worst
slack is over 370 ps.

Result
------

================================== ===================== =====================
figure                             slow                  fast
================================== ===================== =====================
register latency, min / mean / max 232.9 / 262.4 / 279.8 137.5 / 154.7 / 164.6
skew between registers             46.9 ps               27.1 ps
worst port register from the mean  +13.0 ps              +9.1 ps
SRAM clock pins                    275.1 to 288.7 ps     161.3 to 170.6 ps
================================== ===================== =====================

All 650 port registers lie within 30 ps of the mean at both corners, the
tighter of sign-off's two figures. The SRAM pins arrive 13 to 26 ps after
the mean register, which widens their input hold need a little and leaves
their 218 ps read a little less time.

===================================== =================
figure                                after the stage
===================================== =================
setup WNS / TNS, slow                 0 / 0 (slack +10.4 ps)
hold WNS / TNS, fast                  0 / 0 (slack +14.1 ps)
cells (taps and macros aside)         16,519
cell area                             2,874.5 um2
utilization                           60.3%
SLVT share                            0.2%
clock buffers                         530 ``BUFx16f``, 2 ``BUFx4``
hold buffers                          3,710 ``HB4xp67``
cells off the lists                   0
run time at six threads               84 to 121 s
===================================== =================

Hold repair found 3,225 to 3,638 endpoints under the 15 ps margin, at the
SRAM inputs (192 ``wd_in`` pins at the fast corner, 36 ps short on average
and 57 ps at worst), at scan inputs (683, 6 ps on average) and at data pins
(252), at both corners. It took 7.4% of area.

Cell lists
----------

From this stage on, every stage ends by checking that no cell is barred,
that every delay cell is a listed hold buffer, and that every cell the clock
passes through is a clock cell, and stops on a miss, as it does on an SLVT
share over 32%. On the final database the check finds nothing. On a copy of
it with three cells swapped it failed on each::

    fault: _08631_ is INVxp67_ASAP7_75t_L, which is barred
    fault: hold1860 is HB4xp67_ASAP7_75t_SL, not a listed hold buffer
    fault: clkbuf_3_6__f_u_stage_x.read_clk on a clock net is BUFx16f_ASAP7_75t_SL, not a clock cell

Taps, fill and decap cells are physical only and are not judged by it. The
technology set-up writes no list of them, so the flow takes the kit's decap
and filler cells by name.

Not checked here: whether the hold buffers fit the hold strips beside every
macro pin (legalization moved no cell more than 7 um), and the typical
corner, which only sign-off times.
