Repairs after release 1.2
=========================

Main after release 1.2 changes the RTL for five faults, lays both levels out again and signs them
off again. No release is named for it. The faults, their mends and the tests that show them are
in the commit messages; this record gives the runs.

Faults and mends
----------------

- The abort was decided on PSDU octets 12 to 15, so it waited for the codeword holding octets 14
  and 15. With that codeword on a later lane, ``rx_abort`` rose 3,073 cycles after the last LLR of
  the codeword holding octet 13, against the bound of 2,700. The parser now decides on PSDU word
  2 with octets 12 and 13 taken from the descrambler's held half, and an aborted packet holds
  octets 0 to 11.
- A data field that ended before PSDU_LEN closed on a full word, with octets that no codeword
  carried kept and unflagged. Each octet now carries a mark from the drain through the gearbox
  and descrambler, only carried octets are kept, and a partly carried one is flagged.
- A failed or lost codeword holding SERVICE octet 0 spoiled the descrambler state, but only its
  own octets were flagged. Every PSDU octet now carries that octet's flag.
- Three reset synchronizer outputs, asserted through the flops' asynchronous clear, were read as
  data by logic that they do not reset: the core reset on the configuration side, each lane
  reset in the sequencer, and the lane reset in the engine's loader and lane FIFO read side.
  Each now goes through a two-flop synchronizer on the reading clock. Zero-delay simulation
  cannot fail on these, because every register sees the reset at the same instant, so no test
  shows them before the mend.
- The hand-off carried no engine constraints. ``make handoff`` now writes each engine mode's
  SDC from the routed engine, the test modes once per corner, and checks it as the top's.

Tests before and after
----------------------

Each new vector set was run alone in the four-state simulator on the RTL before the data-path
mends and after them (verification document, "Results"):

.. list-table::
   :header-rows: 1

   * - set
     - before the mends
     - after
   * - ``abort_lanes``, ``abort_lanes_4us``, ``abort_lanes_12us``
     - ``rx_abort`` 3,073, 4,411 and 12,414 cycles after codeword 0's last LLR; second beat TKEEP 0xFF
     - 2,063, 414 and 415 cycles; octets 0 to 11, second beat TKEEP 0x0F
   * - ``data_short``
     - last beat TKEEP 0xFF, ``tuser`` 10
     - last beat TKEEP 0x7F, ``tuser`` 11
   * - ``service_fail``
     - ``tuser[0]`` clear from beat 20 on
     - set on all 81 beats
   * - ``service_fail_short``
     - ``tuser[0]`` clear on the one beat
     - set

On the old RTL the sign-off command's bench group gave ``FAIL bench 17 of 21 items passed``
(``abort``, ``addresses``, ``fail_first`` and ``sleep_hold``); on the mended RTL 21 of 21.

Layout
------

Both levels were laid out from the mended RTL with the flow unchanged (``make gds-engine
engine-views gds-top``, 168 s). The engine passed its whole sign-off run, but the scan capture
ECO found the top's lane registers far later than before against their engine's core
registers. The delays that would centre them were, at SS:

::

    u_engine0 -109.5
    u_engine1 -34.6
    u_engine2 31.4
    u_engine3 31.3

against 142 to 327 ps of needed delay on the 1.1 layout. The ECO can only add delay, so
engines 0 and 1 stayed after the last core register. The branch from the ``scan_clk`` pin to
the four lane muxes had been left to the placement's slew repair, and on this layout it became a
chain of 15 buffers (``load_slew*``, ten of them in one cluster, one an SLVT ``HB1xp67``), where
the 1.1 layout had 3 to 6. We gave the branch four ``BUFx12f`` buffers of our own at placement,
kept out of repair (``flow/top_place.tcl``). The lanes then needed 150 to 198 ps at FF and 306
to 374 ps at SS.

The ECO's first chains (10, 12, 13 and 13 buffers) left engines 1 and 2 after their last core
register by 11.2 and 5.6 ps at FF. The ECO had counted SS and FF misses alike, where the room
is 24.2 ps at SS and 18.5 ps at FF, and predicted the next buffer from the last one, whose delay
alternates between about 25 and 30 ps at SS with its side of the mux. With each miss counted
against its corner's room and the chain's mean buffer delay, the chains are 10, 11, 12 and 13
buffers:

::

    capture eco: lane 0 chain of 10 BUFx4_ASAP7_75t_L, 24.6/-11.2 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 11 BUFx4_ASAP7_75t_L, 27.1/-6.8 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 12 BUFx4_ASAP7_75t_L, 25.8/-5.4 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 13 BUFx4_ASAP7_75t_L, 8.2/-12.2 ps short of the centre at SS/FF

and every lane lies inside its core registers' spread (``make check-capture-clocks``):

.. list-table::
   :header-rows: 1

   * - engine
     - SS: core, lane (ps)
     - FF: core, lane (ps)
   * - 0
     - 675.7-731.4, 678.6-685.8
     - 376.4-416.6, 408.2-411.5
   * - 1
     - 675.3-730.9, 678.9-686.1
     - 376.0-416.1, 406.1-409.4
   * - 2
     - 661.7-717.3, 664.0-671.2
     - 364.3-404.4, 391.2-394.4
   * - 3
     - 661.7-717.3, 683.3-690.5
     - 364.3-404.4, 397.8-401.0

The margins are small: engine 2's lane registers come 2.3 ps after its first core register at
SS, and engine 0's 5.1 ps before its last at FF. The engine's capture latency file was
generated again from this layout (26.6 to 171.7 ps at SS, 41.7 to 116.8 ps at FF).

The top's worst functional setup path in the flow's own report is now ``u_axis.head[11]``, at
+8.1 ps at SS, against +107.2 ps on the 1.1 layout; the unit is unchanged, so this is the
placement's doing. The sign-off figure is in the table below.

Sign-off
--------

``make signoff`` ran once at commit 33487c8 in a clean clone (``/work/rel``) with ``build/``
empty, on 8 sign-off jobs. The layouts came out byte for byte as in the working checkout (same
DEF SHA-256 for both levels). Its summary, less the per-check lines::

    make signoff at commit 33487c8
    == make gds-engine engine-views gds-top: passed, 176 s
    == make eco-layouts: passed, 40 s
    == make signoff-eco-engine: passed, 655 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make --no-print-directory -C build/eco/tree handoff: passed, 59 s
    handoff sdc ldpc_engine_func: 166 delays with a reference pin, 107 ports and 18075 endpoints at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc ldpc_engine_capture_fast: 178 delays with a reference pin, 107 ports and 18075 endpoints at 1 corner time the same on the handed-off netlist, PASS
    == make signoff-eco-top: passed, 1985 s
    SIGNOFF OPEN ldpc_top (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    == make --no-print-directory -C build/eco/tree equivalence-engine EQUIVALENCE_STAGE=final: passed, 17 s
    == make --no-print-directory -C build/eco/tree equivalence-top: passed, 6 s
    == make --no-print-directory -C build/eco/tree own-checks: passed, 133 s
    16 passed, 0 failed
    == make --no-print-directory -C build/eco/tree own-checks-bad-inputs: FAILED, 496 s
    ACCEPTED handoff_sdc_late_lane_clock (build/ownchecks/bad_inputs/handoff_sdc_late_lane_clock.log)
    == make --no-print-directory -C build/eco/tree gate-duty ...: passed, 3 s
    == make --no-print-directory -C build/eco/tree sleep-power GATED_NAME=main: FAILED, 266 s
    sleep power: build/sleep_power/baseline/simulation.log does not end with BENCH PASS
    make signoff: 2 steps failed

All ten hand-off SDCs passed, every other bad input (35) was rejected, and the 16 own checks
passed. The two failures were stale inputs, not faults of the layouts:

- The bad input ``handoff_sdc_late_lane_clock`` edited ``-late 103.5000``, the 1.2 capture
  latency, by its text, so on the new latency (116.8 ps at FF) it changed nothing and was
  accepted. It now adds 10 ps to whatever latency the file holds, and fails if it finds none.
- The sleep-interval power simulated release 1.0's netlist with main's bench, whose ``abort``
  run checks the new aborted packet, which 1.0 does not give. Each layout set now runs the bench
  and vectors of the checkout that built it.

Both mended targets were run again in the clone's ECO copy with the mended make files (the
committed ones of 19b6bb2). ``make own-checks-bad-inputs`` rejected ``handoff_sdc_late_lane_clock``
("times differently, 14 lines differ, FAIL") and ``handoff_sdc_no_lane_bound``. ``make
sleep-power GATED_NAME=main`` passed, the 1.0 netlist on its own bench:

::

    part                           1.0 adder   1.0 (est.)  main adder  main (est.) main/1.0
    whole top with its engines         82.00      391.656       82.00       95.222    0.243

(13.222 mW for main and 309.656 mW for 1.0 without the fixed macro adders). A whole ``make
signoff`` at the final commit was not run.

Main figures of the sign-off runs (the same in the runs with ``--record`` on the working
checkout's identical layouts, which wrote ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - main
   * - engine setup at SS, hold at FF (func / test modes)
     - +130.0, +6.7 / +2.1 ps
     - +111.0, +8.0 / +8.0 ps
   * - top setup at SS, hold at FF
     - +116.6, +9.9 ps
     - +19.0, +9.8 ps
   * - engine power, logic part
     - 46.75, 9.71 mW
     - 46.79, 9.75 mW
   * - top power
     - 193.96 mW
     - 194.16 mW
   * - synthesized cells, engine and top
     - 29,119 and 9,046
     - 29,028 and 9,055
   * - top bench coverage, lines and branches
     - 93.7, 93.4%
     - 94.6, 93.7%
   * - mutants caught, engine (all, control) and top (all, control)
     - 28/30, 17/20; 23/30, 18/20
     - 28/30, 17/20; 23/30, 18/20
   * - abort after the address codeword's last LLR
     - 626 cycles
     - 625 (``abort_other``), 2,063 (``abort_lanes``)

Sign-off at the final layout commit
-----------------------------------

``make signoff`` ran again at commit dded266, in a new clean clone (``/work/rel``) with
``build/`` empty, on 8 sign-off jobs, in 63 min 19 s. Every input of both sign-off runs (41
files for the engine, 57 for the top, GDS, DEF, views and sources) had the same SHA-256 as in
the runs with ``--record`` on the working checkout, so these are the layouts of 33487c8 and
``runs/signoff.csv`` stands. Its summary, less the per-check, hand-off and bad-input lines::

    make signoff at commit dded266
    == make gds-engine engine-views gds-top: passed, 176 s
    == make eco-layouts: passed, 40 s
    capture eco: lane 0 chain of 10 BUFx4_ASAP7_75t_L, 24.6/-11.2 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 11 BUFx4_ASAP7_75t_L, 27.1/-6.8 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 12 BUFx4_ASAP7_75t_L, 25.8/-5.4 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 13 BUFx4_ASAP7_75t_L, 8.2/-12.2 ps short of the centre at SS/FF
    == make signoff-eco-engine: passed, 679 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make --no-print-directory -C build/eco/tree handoff: passed, 79 s
    == make signoff-eco-top: passed, 1753 s
    SIGNOFF OPEN ldpc_top (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    == make --no-print-directory -C build/eco/tree equivalence-engine EQUIVALENCE_STAGE=final: passed, 16 s
    == make --no-print-directory -C build/eco/tree equivalence-top: passed, 6 s
    == make --no-print-directory -C build/eco/tree own-checks: passed, 157 s
    16 passed, 0 failed
    == make --no-print-directory -C build/eco/tree own-checks-bad-inputs: passed, 501 s
    every bad input rejected
    == make --no-print-directory -C build/eco/tree gate-duty ...: passed, 3 s
    == make --no-print-directory -C build/eco/tree sleep-power GATED_NAME=main: passed, 390 s
    make signoff: 0 steps failed

All ten hand-off SDCs passed. The sign-off figures are those of the table above. The own checks
gave these figures, which the README and the integration notes carry; the clock and lane report
(``clock_lane_report.rst``) was written by ``make clock-lane-report`` in the run's ECO copy
afterwards, and its figures equal the own-check step's.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (1.1 or 1.2 layouts)
     - main
   * - flat setup at SS, func / shift and capture
     - +104.1 / +419.0 ps
     - +10.5 / +568.6 ps
   * - flat hold at FF, each mode
     - +7.2 to +7.3 ps
     - +8.6 ps
   * - engines' core registers from the top's mean, SS / FF
     - -33 to -20 / -4 to +7 ps
     - -39.5 to -26.3 / -4.6 to +6.9 ps
   * - lane mean from core mean in capture, engines 0 to 3, SS
     - +1.0, -6.6, -1.2, -11.9 ps
     - -26.7, -25.9, -27.2, -7.9 ps
   * - same at FF
     - -10.9, -10.9, -0.5, -3.2 ps
     - +5.9, +4.2, +1.0, +7.6 ps
   * - nearest end of the core spread (any corner)
     - 3.0 ps
     - 2.4 ps (engine 2, SS)
   * - core_clk insertion at SS / FF
     - 433.5 / 256.0 ps
     - 435.6 / 256.9 ps
   * - core_clk skew in an engine / across, SS
     - 37.2 / 80.9 ps
     - 55.6 / 98.4 ps
   * - lane_clk insertion at SS / FF, worst lane
     - 127.9 / 73.6 ps
     - 128.3 / 72.1 ps
   * - worst lane capture margin; clock and data spread
     - +240.2 ps; 6.0 and 8.2 ps
     - +247.3 ps; 6.3 and 6.4 ps
   * - engine utilization, SLVT share
     - 52.09%, 0.42%
     - 51.76%, 0.32%
   * - top SLVT share (finish report)
     - 2.0%
     - 0.07% (11 of 15,468)
   * - clock gates, engine / top
     - 78 / 41
     - 78 / 40 (the parser's address gate went with its register)
   * - scan chains, top / engine
     - 735 each / 2,057 to 2,054
     - 741, 741, 741, 739 / 2,057, 2,057, 2,057, 2,055
   * - sleep-interval power, whole top (with fixed macro adders)
     - 95.0 mW
     - 95.2 mW (391.7 mW in 1.0)

The across-hierarchy skew rose with the engine's own tree (55.6 ps against 37.2 ps inside the
engine), and stays 1.6 ps inside its 100 ps limit. In the top's abort run, which now also
holds the three ``abort_lanes`` sets (30,306 cycles), the loader's duty is 21.8% (29.9% in
1.1) and the data path's 40.4% (35.0%); the cause was not analysed. The workload duties are as
in 1.1.

The duties and the chain lengths come from ``make gate-duty`` and ``make check-scan-top`` in
this run; the top's SLVT share from the routed top's finish report in its ECO copy.

After the run, the first stages' hold in shift was read flat with their exception taken out,
in the run's ECO copy::

    SHIFT_CROSSINGS=/dev/null make check-flat-timing FLAT_MODES=shift OWN=build/probe_first_stage

It failed, as it must. At FF all 40 first stages miss (``u_hold_sync`` -35.0 ps,
``u_read_pointer_sync`` -21.3, ``u_ack_sync`` -19.6, ``u_write_pointer_sync`` -13.4); at SS 27
of them (``u_ack_sync`` -37.2 ps, ``u_hold_sync`` -33.9, ``u_write_pointer_sync`` -24.3,
``u_read_pointer_sync`` -7.1). Capture was not read this way.

Not checked
-----------

- No simulation shows the reset crossings fail before their mend, for the reason above.
- ``make mutant-proofs`` failed on this RTL: 12, 19 and 20 proved, 25 undecided after 7,200 s
  (``top_mutants.rst``).
- CI passed 9 of 9 in 1,064 s on a clean clone of 33487c8; the later commits change the
  ``own-checks-bad-inputs`` and ``sleep-power`` recipes and documents, which CI does not run.
- No layout run was made for the figures of the final section; the layouts were rebuilt by
  ``make signoff`` and came out the same.
