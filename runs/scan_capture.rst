Scan capture runs (release 1.2)
===============================

Release 1.2 times scan capture as a third mode at both levels and delays the scan clock at the
top's four lane clock muxes so that it meets hold there (specification, Test-mode clocks and
Test-mode timing). The change is an ECO on the routed 1.1 top (``make eco-layouts``), and the
engine is left as released. The figures below come from the "engine sign-off run, scan capture
ECO" and the "top sign-off run, scan capture ECO" (``eco/ldpc_engine.toml`` and
``eco/ldpc_top.toml``, output in ``build/signoff/ldpc_engine`` and ``build/signoff/ldpc_top``),
and from the own checks on the ECO's layouts, unless a row says otherwise.

Before
------

The 1.1 layouts were timed unchanged in capture, with the sign-off configurations of ``eco/``
pointed at them (``signoff run ... --only timing -D layout=build/ldpc_engine ...``) and with
our flat check (``make check-flat-timing FLAT_MODES=capture``). At the engine the lane pin's
source latency was the one measured on the 1.1 top (-236.5 to 32.7 ps at SS). The top's own
sign-off met capture, since it sees the engines as their views:

::

    ldpc_top  setup_slack_capture_SS_ns 0.5863   hold_slack_capture_FF_ns 0.0099
    ldpc_engine
      fail hold/capture/SS: -0.24291 ns (at least 0), u_lane.u_fifo.mem[3][21]$_DFFE_PP_/QN to u_loader.queue[1][21]$_DFFE_PP_/D; 59 of 18023 endpoints miss, by 10.54 ns in all
      fail hold/capture/FF: -0.15008 ns (at least 0), u_lane.u_fifo.mem[3][18]$_DFFE_PP_/QN to u_loader.queue[1][18]$_DFFE_PP_/D; 59 of 18023 endpoints miss, by 7.058 ns in all

Flat, every miss is a lane-to-core path inside an engine, in six classes of register:

::

    flat hold misses capture ss: 194 endpoints in 6 classes
    flat hold miss capture ss: engine/u_loader.queue/D             166 endpoints, worst -225.8 ps
    flat hold miss capture ss: engine/u_loader.queue_valid/D         5 endpoints, worst -118.2 ps
    flat hold miss capture ss: engine/u_loader.awake/D               3 endpoints, worst -109.3 ps
    flat hold miss capture ss: engine/u_lane.u_fifo.discard/D        6 endpoints, worst -100.6 ps
    flat hold miss capture ss: engine/u_lane.u_fifo.read_gray/D      7 endpoints, worst -98.5 ps
    flat hold miss capture ss: engine/u_lane.u_fifo.read_bin/D       7 endpoints, worst -96.2 ps
    flat hold misses capture ff: 222 endpoints in 6 classes, worst -145.0 ps (u_loader.queue)

Without the first-stage exception of capture, the synchronizers' first stages come first, at
-309.0 ps (``u_ack_sync``) and -292.3 ps (``u_write_pointer_sync``) at SS, 214 and 242 endpoints
in all. Setup is met at both corners (+419.0 ps at SS, on the reset bound). The flat test-mode
clock measurement gave the cause. Each engine's lane registers took the edge well before its
core registers, the more the nearer the lane is to the ``scan_clk`` pin on the east edge, because
the ``scan_clk`` branch runs west along the south edge to the lane muxes:

.. list-table::
   :header-rows: 1

   * - engine
     - lane mean against core mean, SS (ps)
     - FF (ps)
   * - 0
     - -142.4
     - -91.8
   * - 1
     - -208.9
     - -125.6
   * - 2
     - -260.7
     - -148.1
   * - 3
     - -326.8
     - -183.2

Chain links
-----------

``make check-chain-links-engine`` and ``-top`` list every scan link between the lane and core
domains from the stitched netlists. Each engine has one lane-to-core link, in chain 0, through
its lockup latch (``u_lane.u_fifo.mem[1][15]`` to ``u_decoder.g_lane[0].u_check_node.new_message[0]``
over ``scan_lockup_0``), and none from core to lane, because the stitch puts each chain's lane
flops first. The top's own chains hold no lane flop. Neither the plan's second mux nor an engine
ECO is needed. The check rejects a netlist with the lockup latch bypassed (own bad input) and the
pytest's netlists with a bypassed latch, a core-to-lane link and an untraced clock.

ECO
---

The ECO (``flow/capture_eco.tcl``) reads the released top, takes the fill out of the lane fence
8 um either side of each lane mux, locks every placed cell, and puts ``BUFx4`` buffers one at a
time between the ``scan_clk`` branch and the mux's ``scan_clk`` input, for as long as the last
buffer's delay taken again would lower the larger of the SS and FF misses against the centre of
the core registers' spread (measured flat on the released layouts). Only the chains are placed,
their nets and the four branch nets are routed again, and the finish stage fills, extracts and
writes the netlist as for the flow's own top:

::

    capture eco: lane 0 chain of 5 BUFx4_ASAP7_75t_L, 1.2/12.3 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 7 BUFx4_ASAP7_75t_L, 7.5/11.6 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 9 BUFx4_ASAP7_75t_L, 2.0/1.5 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 11 BUFx4_ASAP7_75t_L, 11.4/4.0 ps short of the centre at SS/FF
    capture eco: 32 buffers added, 36 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

A buffer and its wire add about 28 ps at SS and 16 ps at FF. The core trees scale less than the
chain from FF to SS, so the lanes with short chains (0 and 1) come out about 11 ps early at FF.
On the extracted layout every engine's lane registers lie inside the spread of its core
registers (``make check-capture-clocks``):

.. list-table::
   :header-rows: 1

   * - engine
     - SS: core, lane (ps)
     - lane mean from core mean
     - FF: core, lane (ps)
     - lane mean from core mean
   * - 0
     - 655.1-692.3, 675.7-681.8
     - +1.0
     - 370.1-396.9, 373.1-376.8
     - -10.9
   * - 1
     - 654.7-691.9, 667.6-673.8
     - -6.6
     - 369.7-396.5, 372.7-376.4
     - -10.9
   * - 2
     - 641.5-678.7, 659.8-666.0
     - -1.2
     - 358.4-385.2, 371.8-375.5
     - -0.5
   * - 3
     - 641.2-678.5, 648.9-655.1
     - -11.9
     - 358.2-385.0, 368.9-372.6
     - -3.2

The smallest margin to the ends of the spread is 3.0 ps, at FF for engines 0 and 1.

The top's sign-off run compares the ECO's layout with the released one in its ``[frozen]``
table (ports, logic, placement, pins, pin order and outline kept) and passed all six items:

::

    PASS  frozen       6 of 6 items passed
    cells_added 32, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36

The 7,539 fill cells taken out around the muxes came back with the same names where no chain
buffer stands, so none counts as removed. The engine is unchanged: its ``[frozen]`` table starts
from the released netlist (ports, netlist, clock tree and logic, 4 of 4 passed), because the
sign-off refuses a start layout that is the final layout itself, and ``make check-eco-engine``
finds its DEF, netlist and GDS equal to the released files.

First stages
------------

With the lane clock delayed, flat shift without any first-stage exception misses hold on every
first stage at FF and on 38 of the 40 at SS:

::

    flat hold misses shift ff: 40 endpoints in 4 classes
    flat hold miss shift ff: engine/u_lane.u_fifo.u_hold_sync.meta/D            4 endpoints, worst -31.8 ps
    flat hold miss shift ff: engine/u_lane.u_fifo.u_ack_sync.meta/D             4 endpoints, worst -28.6 ps
    flat hold miss shift ff: engine/u_lane.u_fifo.u_write_pointer_sync.meta/D  16 endpoints, worst -20.5 ps
    flat hold miss shift ff: engine/u_lane.u_fifo.u_read_pointer_sync.meta/D   16 endpoints, worst -19.2 ps
    flat hold misses shift ss: 38 endpoints in 4 classes, worst -47.4 ps (u_hold_sync)

The misses run both ways (lane to core for the write pointer and acknowledge, core to lane for
the read pointer and hold flag), so no placement of the lane registers within the core spread
meets them all. Their sum is the derate of both whole trees. The shift exception for the delayed
lane clock (``constraints/ldpc_engine_shift_balanced_crossings.sdc``) keeps the first stages and
drops the FIFO-word readers, which meet hold at the engine in shift (+2.1 ps at FF on
``u_loader.queue``, the run's worst hold). The integration notes tell pattern generation to
treat the first stages as unknown after a shift. In capture the first stages keep the same
exception, with the reason that the value a capture pulse loads into them is read only at the
next shift edge, as SI.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 layouts
     - ECO layouts
   * - engine capture hold, SS / TT / FF (sign-off)
     - -242.9 / -181.0 / -150.1 ps, 59 endpoints
     - +19.1 / +13.2 / +2.1 ps
   * - flat capture hold, SS / FF (own check)
     - -225.8 / -145.0 ps, 194 / 222 endpoints
     - +20.7 / +7.2 ps
   * - flat shift hold, SS / FF (own check)
     - +20.7 / +7.3 ps
     - +20.7 / +7.3 ps
   * - flat func setup SS, hold FF (own check)
     - +104.1 / +7.3 ps
     - +104.1 / +7.3 ps
   * - engine lane registers against core spread (own check)
     - 142 to 327 ps early at SS
     - inside, 3.0 ps to the nearest end
   * - engine func and shift, setup SS / hold FF (sign-off)
     - +130.0 / +6.7 ps
     - +130.0 / +6.7 ps (func), +914.8 / +2.1 ps (shift)
   * - top func, shift and capture, setup SS / hold FF (sign-off)
     - +116.6 / +9.9 ps
     - +116.6 / +9.9 ps in each mode
   * - top power on its workload
     - 193.96 mW
     - 193.96 mW
   * - top cells placed, cell area
     - 15,919, 2,090.9 um2
     - 15,951, 2,094.2 um2
   * - static IR drop, top
     - 0.81%
     - 0.81%

The engine's shift hold falls from +6.7 to +2.1 ps at FF because its shift constraints for the
delayed lane clock time the FIFO words into their readers, which the released shift
constraints left out, against the earliest lane pin of the four engines. The top's verdict is
SIGNOFF OPEN on the mutant row alone (23 of 30, the same seven survivors as in 1.1), and the
engine's is SIGNOFF PASS (30 checks). Both levels' routed netlists were proved equal to their
RTL (``make equivalence-engine EQUIVALENCE_STAGE=final`` and ``make equivalence-top`` in the
copy), the own checks passed 16 of 16, and every one of 27 bad inputs was rejected. The
sleep-interval power of the ECO's layouts equals that of 1.1 (95.0 mW for the whole top).

Not checked
-----------

- The ECO sized its chains on estimated wires. The extracted result was measured afterwards
  and kept, so a chain that came out outside the spread would have failed the own check and
  not been corrected by the ECO itself.
- The plan's second mux and an engine ECO were not built, since no chain link needs them.