=================
Integration notes
=================

Headford-LDPC is one hard block (``ldpc_top``) of 461.160 x 230.310 um with
four decoder engines inside. It takes the demapper's LLRs on four
source-synchronous lanes, gives the PSDU to the MAC on a 64-bit AXI4-Stream, is
configured over AXI4-Lite, and drives ``rx_abort`` to the demapper and
``sleep_req`` to the power control. These notes cover what the SoC has to
provide around it. The ports and their behaviour are in the interface
description. Figures name the run that gave them (records in ``runs/``).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relationship
   * - ``core_clk``
     - north edge, middle
     - 1.000 ns
     - from the SoC PLL, the main clock
   * - ``cfg_clk``
     - west edge
     - 2.000 ns
     - ``core_clk`` divided by 2 in the SoC clock controller, in phase
   * - ``lane_clk0`` to ``lane_clk3``
     - south edge, under engine K
     - 2.083 ns
     - forwarded with each lane, asynchronous to ``core_clk`` and to each
       other
   * - ``scan_clk``
     - east edge
     - 10.0 ns
     - shift mode only

``cfg_clk`` is constrained as a clock generated at its own port, divided by 2
from the ``core_clk`` port. Data passes between the two domains over
single-cycle paths, so the block's sign-off assumes that their edges arrive
together at the two pins. Any skew that the SoC adds between the pins must be
closed in the SoC's timing of those paths.

``core_clk`` must keep running while ``sleep_req`` is high, because the NAV
count runs on it. A lane clock must run continuously while its lane reset is
high, and may stop while the lane reset is low.

Insertion and port reference
----------------------------

The insertion below is the latest arrival at any register or macro, from the
pin, on the routed layout read flat (``make check-clocks-top`` and
``make check-flat-timing``, clock and lane report).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - insertion at FF
     - mean at the top's registers, SS and FF
     - limit
   * - ``core_clk``
     - 443.9 ps
     - 257.8 ps
     - 392.7 ps, 226.1 ps
     - 550 ps
   * - ``cfg_clk``
     -
     -
     - 393.5 ps, 246.5 ps
     -
   * - ``lane_clkK``
     - 128.1 ps
     - 72.1 ps
     -
     - 350 ps
   * - ``scan_clk`` (shift)
     -
     -
     - 500.1 ps, 304.9 ps
     -

Every port budget counts from the mean clock arrival at the top's own
registers, in both modes, and not from an ideal edge at the pin. Every
functional port is registered in the top, so these are the registers that the
SoC's logic meets. The SoC builds the MAC's and the demapper's trees to about
the same insertion, and the budgets then hold. The engines' registers arrive
within -35 to -30 ps (SS) and +0.5 to +1.5 ps (FF) of that mean. Skew is at
most 55.6 ps inside an engine and 91.5 ps across the block (limits 80 ps and
100 ps). The figures are those of main's layouts (``make signoff`` at commit
96eeb45), whose trees run through the clock gates.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``m_axis_*``
     - 400 ps input and output delay on ``core_clk``
   * - ``rx_abort``, ``sleep_req``
     - 500 ps output delay on ``core_clk``
   * - ``s_axil_*``
     - 900 ps input and output delay on ``cfg_clk``
   * - every input and output in shift
     - applied 2 ns after the ``scan_clk`` edge, strobed 2 ns before the next

Resets
======

Every reset is active low, asserted asynchronously and released through a
synchronizer inside each level, so the SoC needs no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - shared with
     - what it alone does
   * - ``rst_core_n``
     - the MAC, as ARESETn of the AXI4-Stream
     - every ``core_clk`` register at both levels returns to idle. Codewords
       in flight are lost, TVALID, ``rx_abort`` and ``sleep_req`` are low, and
       the lane FIFOs are emptied on both sides. The configuration registers
       keep their values.
   * - ``rst_cfg_n``
     - the AXI4-Lite master, as its ARESETn
     - the AXI4-Lite slave and the configuration registers return to their
       reset values. The current PPDU decodes with the configuration taken at
       arm.
   * - ``rst_laneK_n``
     - the demapper's lane K
     - lane K's capture and FIFO write side reset, and the read side is
       emptied. During an armed PPDU it ends the PPDU, and an open packet
       closes with TLAST and the error flag and sets ERROR_END. Every lane
       reset, on every lane, must rise at least two ``core_clk`` cycles before
       the edge at which BVALID of the ARM write rises, and stay high until
       the PPDU ends. One that rises at or after that edge ends the PPDU at
       once, and no packet is sent. One that rises in the two cycles before it
       can do the same, or leave the PPDU to run as usual. Between PPDUs it
       has no other effect.

No port accepts a transfer while the logic behind it is in reset. At power-up
we suggest this order:

#. Assert every reset and start ``core_clk``, ``cfg_clk`` and the lane
   clocks.
#. Release ``rst_core_n`` and ``rst_cfg_n``, in either order.
#. Release the lane resets.
#. Write the configuration, and write CTRL.ARM at least 4 ``cfg_clk`` cycles
   after ``rst_core_n`` rises, and so that its BVALID rises at least two
   ``core_clk`` cycles after the last lane reset rises. An earlier ARM may
   answer SLVERR and then has no effect. One whose BVALID rises sooner after a
   lane reset can end its PPDU at once, and then no packet is sent.

A synchronizer needs clock edges to release, so each clock must run for at
least three of its cycles after its reset rises, and ``core_clk`` for five
after ``rst_core_n`` or a lane reset rises. On a lane, the demapper
sends its first marker on the sixth edge of the lane clock (rising or
falling) after the lane reset rises, or later, and sends no marker in the
first 30 ns after ``rst_core_n`` rises.

Lane timing
===========

Each lane is source-synchronous and DDR, with the clock forwarded beside its
data and center-aligned to it. Every data and marker bit must be valid from
320 ps before to 320 ps after each edge of the lane clock at the block's pins,
in a unit interval of 1,042 ps. The SoC routes each lane's clock, data and
marker as a matched group so that this window holds at the pins.

Inside the block each data and marker bit passes one buffer and the lane
clock passes its lane's clock mux, all on the line from the pin to the
engine, with wires matched within 0.04 um. The table gives the worst capture
slack of the four lanes against that window (clock and lane report).

.. list-table::
   :header-rows: 1

   * - corner
     - setup, rising / falling edge
     - hold, rising / falling edge
     - clock arrival spread
     - pin-to-flop data spread
   * - SS
     - 266.6 ps / 259.0 ps
     - 268.1 ps / 247.3 ps
     - 6.3 ps
     - 6.4 ps
   * - FF
     - 284.7 ps / 279.2 ps
     - 276.6 ps / 270.7 ps
     - 2.7 ps
     - 4.9 ps

The first marker of a PPDU must reach the lane pins in the ``core_clk`` cycle
after the one in which BVALID of the ARM write rises, or later. Markers of the
previous PPDU must reach the pins at least 10 ns before that cycle. Within a
PPDU consecutive markers on one lane are at least 2,500 ns apart, and the
lag between lanes and the MAC's stalls of TREADY must stay within the limits
of the interface description (Lane protocol), or codewords are dropped.

Pins
====

Signal pins are on M5 on the north and south edges and on M4 on the west and
east edges, from the routed DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um from the south-west corner)
     - ports
   * - south
     - M5
     - 52
     - 43.4 to 390.3, in four groups under the engines
     - ``lane_clkK``, ``laneK_data[9:0]``, ``laneK_mark``, ``rst_laneK_n``
   * - north
     - M5
     - 81
     - 151.5 to 309.6, at least 1.968 apart
     - ``core_clk`` (at the middle), ``rst_core_n``, ``m_axis_*``,
       ``rx_abort``, ``sleep_req``
   * - west
     - M4
     - 108
     - 180.3 to 229.5, at least 0.432 apart
     - ``cfg_clk``, ``rst_cfg_n``, ``s_axil_*``
   * - east
     - M4
     - 43
     - 180.7 to 229.2, at least 1.152 apart
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``

The block routes its signals on M1 to M7 and keeps M8 and M9 for power, so
the SoC must not route signals over it.

Power
=====

The supply pins are ``VDD`` and ``VSS``, as straps on M9 over the whole die.
The block expects a bump every 50 um for each rail, VDD and VSS offset by
25 um in x and y, each with a 16 um pad, with a VDD bump at the south-west
corner of an array centred on the die. The drop analysis takes the points of
the M9 straps under each pad as its sources.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - static drop, VDD / VSS
     - limit
   * - each engine (engine sign-off run)
     - 46.8 mW (typical, the engine's workload run)
     - 0.26% (worst rail)
     - 0.7%
   * - top, engines counted at their instances (top sign-off run)
     - 194.2 mW (typical, workload run)
     - 0.81% (worst rail)
     - 2.3%

The two levels' drops add, and the specification allows 3% in all. The drop
outside the block is the SoC's. Release 1.0, without clock gates, drew
95.0 mW an engine and 402.9 mW in all on the same workloads.

Both levels gate ``core_clk`` (specification, Clock gating). The engines'
decoders, loaders and output units and every SRAM clock pin run only while
they have work, so the power follows the traffic: in the top bench's workload
the decoders pass 58% of the clock edges and the SRAM ports 2% to 53%, and in
its abort run, sleep included, the decoders pass 10%. During sleep after an
abort only the sequencer with the NAV count, the abort unit, the AXI4-Lite
side, the synchronizers and the port registers are clocked; the power in that
interval is in ``runs/sleep_power.rst``. The macros' clock-pin energy, most
of the remaining power, comes from the kit's abstract macro views and is an
estimate. The current therefore steps with the traffic: an engine draws its
most while it decodes and loads at once, and little between codewords.

Test
====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``, lane clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every register, through a mux at each of the top's
       six clock roots
   * - ``capture``
     - 1
     - 0
     - one ``scan_clk`` pulse at every register, through the same muxes

Every clock gate is an ICG with ``scan_en`` on its test enable, so in shift
all gates are open and every register takes ``scan_clk``. No gate is in a
chain. In capture a gate follows its functional enable. Both test modes are
signed off from release 1.2 (specification, Test-mode timing).

A pattern is shifted in, given exactly one capture pulse on ``scan_clk`` with
``scan_en`` at 0, and shifted out. ``scan_en`` must change while ``scan_clk``
is low, and ``test_mode`` stays at 1 throughout. Pattern generation must treat
the first stage of every lane FIFO synchronizer as unknown after a shift, so that
the second stage is unknown after the capture pulse and is masked in the
unloaded pattern. These are the 10 second stages of each engine's lane FIFO
(``u_lane.u_fifo.u_write_pointer_sync``, ``u_read_pointer_sync``,
``u_ack_sync`` and ``u_hold_sync``, register ``sync_out``). Their first stages
miss hold in shift by up to 32 ps at FF and 39 ps at SS, flat, because they
are fed straight from registers of the other clock tree.

The block has 20 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's
(748 flops each), and bits 4K+7 to 4K+4 are engine K's (2,057, 2,057, 2,057
and 2,055 flops). Every scan flop inverts, so the engines' chains invert from
``scan_in`` to ``scan_out`` and the top's do not (chain trace of main's
layouts, ``make check-scan-top``).
Reset synchronizers and the first stage of each data synchronizer are not in
the chains. A lockup latch sits where a chain passes from a lane clock
domain to ``core_clk``, and no chain passes from ``core_clk`` to a lane clock.
In both test modes the tester applies every input 2 ns after the ``scan_clk``
edge and strobes every output 2 ns before the next one, with the functional
inputs held still in shift.

An engine alone is timed in the test modes with the ``lane_clk`` pin as a clock
of its own (``scan_lane_clk``), whose source latency is the pin difference that
the top delivers (specification, Test-mode clocks). That latency differs by
corner, so the hand-off carries the engine's shift and capture constraints
once per corner, and an SoC that times the engine on its own reads the file of
the corner it times.

Views
=====

``make handoff`` builds the hand-off into ``build/handoff`` with a manifest
that names each file, its corner or mode, its checksum and the commit.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
   * - GDS of the top
     - the routed top streamed out with the engine's GDS merged at its four
       instances
   * - LEF of the top and the engine
     - abstracts of the routed layouts, with the pins and blockages of each
   * - Liberty at slow, typical and fast
     - a timing model of each routed level, written in one session per corner
       from the functional constraints without the ports' driving cell, so
       that no arc counts it. The engine's view keeps ``scan_en`` free and the
       scan ports' arcs, so one view serves every mode.
   * - netlists
     - the routed netlist with the scan chains, and the synthesized netlist
       before scan insertion, of each level
   * - SPEF
     - one extraction of each routed level; the kit has one set of RC rules,
       so it serves all three corners
   * - SDC of ``func``, ``shift`` and ``capture``, each level
     - each level's constraints read on its routed layout and written back by
       the timer, with the reference registers resolved and the engine's lane
       clock latency filled in, so that they read without the sign-off's
       helper or any environment variable. The top's files and the engine's
       ``func`` file serve all three corners. The engine's ``shift`` and
       ``capture`` files come once per corner
       (``ldpc_engine_capture_slow.sdc`` and so on). The engine's files also
       carry the lane FIFO crossing bounds and the lane ports' DDR exceptions.

Our own check compares each view with its layout before the manifest is
written: pin names, directions and bus widths of the LEF, every Liberty and
both netlists against the DEF, the LEF pins' layers and sides, every master of
the netlist in each corner's libraries, and the engines merged in the GDS.

Each handed-off SDC is read again on the hand-off's netlist, SPEF and views.
The worst and total negative slack at each of its corners, and the setup and
hold slack of every port and every timing endpoint, must equal those of the
project's constraints on the routed layout. ``make own-checks-bad-inputs``
gives this check two engine files that it must reject: the functional file
without the bound on the lane-to-core synchronizers, and the fast capture file
with the lane clock's late latency 10 ps longer. Note that an exception which
removes only a check that another one dominates changes no slack, so this
comparison does not see it dropped. A copy of the engine's functional file
without one of the lane ports' same-edge false paths times the same and
passes.

The ``fakeregfile_128x64``, ``fakeram7_64x256`` and ``fakeram7_256x32``
macros have no layout, so the GDS leaves them as black boxes to be filled
from the SoC's memory library.

Estimates
=========

The kit's macro views are typical only. Every figure that rests on them is an
estimate:

- timing of every path into and out of a macro, which the constraints derate
  by 10% on cells and checks in place of the missing corners,
- power and static drop, where each macro is counted at 1.5 mW
  (``fakeregfile_128x64``), 2 mW (``fakeram7_64x256``) or 1 mW
  (``fakeram7_256x32``),
- the engines' clock insertion into the macros' clock pins.
