Clock gating runs (release 1.1)
===============================

Release 1.1 adds the clock gates of the plan to both levels (specification, Clock gating). These
runs took the gated RTL to GDS and through both sign-off runs on the 1.0 outlines. The figures
below come from the "engine sign-off run, clock gating" and the "top sign-off run, clock gating"
(``build/signoff/ldpc_engine`` and ``build/signoff/ldpc_top``), the own checks on the same
layouts and ``make gate-duty``, unless a row says otherwise. The 1.0 figures are those of the
clock-roots runs (``clock_roots.rst``).

Tree
----

The first engine tree was built as in 1.0, on the gates' output nets listed for the tree builder
beside the trunk. The builder then does not balance the branches behind the gates against the
ungated registers:

::

    network latency u_output.dec_data[37]$_SDFFE_PP0P_/CLK                183.62
    network latency u_decoder.g_lane[15].u_check_node.signs_high[0]/CLK    405.80
    skew                                                                   222.18
    Inserted 4259 hold buffers.

Built from the ports through the gates instead, the builder balanced every gated branch and
replaced the engine's three-buffer trunk with its own tree:

::

    [INFO CTS-0901]  Latency 252.5 - 290.6 ps, skew 38.1 ps, largest slew at a register 66.4 ps
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 124.6 ps before its last register.

The builder also sizes the gates by their load (73 of the engine's 78 became ICGx5p33DC to
ICGx8DC) and first picked an RVT gate, which the slow corner does not load (STA-1112). RVT and
SLVT gates are now kept out, as the plan's LVT gates require. The decoder's shared gate had
1,860 registers and was split by our script into four copies of at most 465.

The first release run then failed one step: the equivalence of the routed engine with its RTL
ended without an answer after its whole budget, with the copies as registers without partner::

    diagnosis: registers without partner (clock gates): candidate u_decoder.u_shared_gate.g_x4.u_icg_region1, ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted

The same engine built with the split turned off was proved equal at the tree stage, and the
checker's options for cloned gates and for gates as enables did not help. The shared control
now has four gates in the RTL on the same enable, one for each group of at most about 600
registers (layer pipeline, forward path, reverse path, FIFOs), so no gate needs a copy, and
the routed engine was proved equal in 12 s. The script's split stays for any larger group.
The figures below are those of the release run of release 1.1 (``release.rst``).

At the top the trunk to the engines stays, so the gates' nets are listed for the builder and
balanced by our script: every branch (a gate, or a buffer for up to 120 ungated registers) is
delayed by buffers ahead of it to the latest branch's arrival before any delay. A first version
aimed at the latest arrival of each round and crept upward (382 to 463 ps in twelve rounds, 361
buffers); with a fixed target it settled in four rounds within 18 ps. The top's registers then
came out later than the engines', so the engine trunk got a buffer of its own. The first routed
top failed our clock check:

::

    check core_clk_skew ss 112.83 <= 100.0 FAIL
    late sink u_reorder1.u_macro/rclk 472.7 ps

The reorder macros' gates hung behind the data path gate. They now take the ungated clock, their
accesses coming only while the data path gate is open, and the check passed. One more rebuild
gave the balance buffers plain names, because names taken from gates inside a generate loop
carried escaped brackets into the SPEF, which the sign-off timer could not read (STA-1670).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - limit
   * - core_clk insertion from the top pin, SS / FF
     - 431.9 / 274.2 ps
     - 433.5 / 256.0 ps
     - 550 ps
   * - core_clk skew in an engine, SS / FF
     - 29.0 ps (FF)
     - 37.2 / 26.8 ps
     - 80 ps
   * - core_clk skew across the hierarchy, SS / FF
     - 47.1 ps (FF)
     - 80.9 / 38.7 ps
     - 100 ps
   * - lane_clk insertion, SS
     - 141.0 ps
     - 127.8 ps
     - 350 ps
   * - lane capture, worst margin; clock and data spread
     - +222.2 ps; 8.4 and 3.0 ps
     - +240.2 ps; 6.0 and 8.2 ps
     - met; 25 and 40 ps

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - engine setup at SS / hold at FF (sign-off)
     - +124.1 / +6.5 ps
     - +130.0 / +6.7 ps
   * - top setup at SS / hold at FF (sign-off)
     - +133.7 / +9.8 ps
     - +116.6 / +9.9 ps
   * - flat check, func: setup at SS / hold at FF
     - +114.5 / +6.6 ps
     - +104.1 / +7.3 ps
   * - flat check, shift: setup at SS / hold at FF
     - +357.3 / +6.6 ps
     - +419.0 / +7.3 ps
   * - engine cells synthesized / placed
     - 32,648 / 39,272
     - 29,119 / 38,239
   * - engine cell area, own check
     - 5,716 um2, 53.00%
     - 5,618 um2, 52.09%
   * - top cells synthesized
     - 10,404
     - 9,046
   * - SLVT share, engine
     - 0.56%
     - 0.42%
   * - static drop, engine / top (worst rail)
     - 0.264% / 1.65%
     - 0.246% / 0.81%

With the shared gate split into four in the RTL the engine's setup came out above 1.0's
(+130.0 ps); the top lost 17 ps (+116.6 ps), where its gated branches are delayed to the latest
one and the gates' enables are timed at the gate's own clock. With the copies of the first run
the two levels had kept only +80.1 and +72.3 ps.

Power
-----

Power is the sign-off command's, at TT on the same workloads as in 1.0 (the engine's ``codes``
run, the top's ``workload`` run). The macros' share rests on the kit's abstract macro views and
is an estimate. Almost all of it is the macros' clock-pin energy, which the port gates now spend
only on an access; the fixed adders of the requirements (1.5 mW a register file, 2 mW a 64x256
RAM, 1 mW the 256x32 RAM) are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - goal
   * - engine power_mw
     - 95.01
     - 46.75 (-50.8%)
     - at most 80.75
   * - engine macro_power_mw (estimate)
     - 77.62
     - 37.04
     -
   * - engine logic part (power less macros)
     - 17.39
     - 9.71
     - below 17.39
   * - of which sequential / clock / combinational
     - 11.23 / 3.95 / 2.21
     - 5.41 / 2.14 / 2.16
     -
   * - top power_mw, engines at 46.75 each
     - 402.94
     - 193.96 (-51.9%)
     - at most 342.46
   * - top's own part (power less four engines)
     - 22.90
     - 6.96
     -

The power in the sleep interval of the top's ``abort`` run is in ``sleep_power.rst``.

Gates
-----

Every gate of the plan's table is in the final netlists: in the engine the four gates of the
decoder's shared control, three row gates, the loader and output gates, 21 macro port gates and 48
register-level gates (78 instances); at the top the data path, stream and record RAM gates, four
reorder port gates and 34 register-level gates (41 instances). The duties (``make gate-duty``):

.. list-table::
   :header-rows: 1

   * - gate
     - engine workload
     - top workload
     - top abort run
   * - decoder shared and row gates
     - 61.1%
     - 57.7%
     - 11.3%
   * - running minimum (register level)
     - 45.5%
     - 53.3%
     - 10.4%
   * - loader
     - 51.2%
     - 38.3%
     - 29.9%
   * - output unit
     - 3.3%
     - 2.7%
     - 1.7%
   * - posterior bank port
     - 24.0 to 24.5%
     - 27.8 to 28.0%
     - 2.9 to 9.1%
   * - message FIFO port
     - 45.2 to 45.5%
     - 53.4%
     - 10.1 to 10.4%
   * - check record RAM
     - 9.3%
     - 10.0%
     - 1.6%
   * - top data path
     -
     - 95.5%
     - 35.0%
   * - top stream
     -
     - 7.7%
     - 2.5%
   * - top record RAM
     -
     - 0.1%
     - 0.2%

The engine workload's figures come from the sign-off activity on the final netlist, the top
runs' from an RTL simulation with the edge-counting probe; engine gates in the top runs are the
mean of the four engines. The whole list is in ``build/gate_duty``.

Sign-off
--------

::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ldpc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The engine's draw caught 93.3% of 30 and 85% of the control draw. The top's whole-level draw
moved with the new RTL text and again caught 23 of 30 (survivors 4, 9, 11, 12, 20, 21 and 25),
and its control draw 18 of 20. Six survivors repeat 1.0's reasons; 25 holds the stream gate open,
which only adds edges to registers that load under their own conditions (verification document).
The own checks passed 12 of 12 on these layouts.

Not run here: the sign-off command's proof that replaces a gate enable stuck at 1 did not finish
for mutant 25 at the top, which therefore stays a survivor.
