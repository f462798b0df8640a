Main at commit 6517833 (not a release)
======================================

This is a run of main after release 1.2, not a release: no release 1.3 is named. Commit 6517833
moves the mutant proofs out of the own checks into ``make mutant-proofs`` (``top_mutants.rst``),
so the own checks are those of the specification again; it changes no RTL, constraint, layout
script, bench, draw, seed or limit. A fresh clone of that commit (``/work/main13``), beside the
locked limits and with ``build/`` empty, ran ``make signoff`` once, on 8 sign-off jobs, in
2 h 1 min (7,279 s): both levels from the RTL to GDS as released in 1.1, the ECO in a copy of the
clone (``make eco-layouts``), each level's whole sign-off run with its configuration in ``eco/``
(the lock check included), and in the copy the hand-off, the routed netlists' equivalence with
the RTL, the own checks (16) with their bad inputs (27), the clock gates' duty, and the
sleep-interval power against release 1.0, whose layouts the copy rebuilt from commit 56dce53.
Every step passed. ``make mutant-proofs`` ran in the working checkout beside it for the first
76 minutes, on four more cores, which is why the steps took longer than in 1.2 (the top's
sign-off run 3,106 s against 1,658 s, most of it in its DRC check).

All three releases' layouts came out as released: the clone's 1.1 layouts have the DEF SHA-256
f4aaf178... (engine) and fdd7f9bb... (top), the ECO's top (release 1.2) the DEF 3f46c63f... and
GDS 1e61daa1..., and the 1.0 layouts rebuilt from commit 56dce53 the DEF b9cb5155... (engine)
and 135d89b0... (top), the same files as in the 1.2 record above. The engine is SIGNOFF PASS.
The top is SIGNOFF OPEN on one pending row, ``ldpc_top:mutants:all`` (23 of 30 caught, 26
needed), so **the design is not signed off**. Every figure of the two sign-off runs, the own
checks and the sleep-interval power is the one that the README gives (setup +130.0 and
+116.6 ps, hold +2.1 and +9.9 ps, power 46.75 and 193.96 mW, coverage 97.6/97.2% and
93.7/93.4%, mutants 28 of 30 and 17 of 20 in the engine, 23 of 30 and 18 of 20 at the top; flat
setup +104.1 ps and hold +7.3/+7.2 ps; sleep power 391.7 and 95.0 mW).

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``), less the sign-off
command's per-check lines::

    make signoff at commit 6517833
    == make gds-engine engine-views gds-top: passed, 426 s
    == make eco-layouts: passed, 95 s
    capture eco: lane 0 chain of 5 BUFx4_ASAP7_75t_L, 1.2/12.3 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 7 BUFx4_ASAP7_75t_L, 7.5/11.6 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 9 BUFx4_ASAP7_75t_L, 2.0/1.5 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 11 BUFx4_ASAP7_75t_L, 11.4/4.0 ps short of the centre at SS/FF
    == make signoff-eco-engine: passed, 1295 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make --no-print-directory -C build/eco/tree handoff: passed, 83 s
    handoff sdc func: 370 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc shift: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc capture: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    views ldpc_top: 286 pins compared, PASS
    masters ldpc_top: 196 masters of 15958 instances at slow typical fast, PASS
    views ldpc_engine: 109 pins compared, PASS
    masters ldpc_engine: 229 masters of 38251 instances at slow typical fast, PASS
    gds ldpc_top: 4 blocks merged, PASS
    == make signoff-eco-top: passed, 3106 s
    SIGNOFF OPEN ldpc_top (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    == make --no-print-directory -C build/eco/tree equivalence-engine EQUIVALENCE_STAGE=final: passed, 28 s
    == make --no-print-directory -C build/eco/tree equivalence-top: passed, 10 s
    == make --no-print-directory -C build/eco/tree own-checks: passed, 269 s
    PASS check-scan-engine
    PASS check-reset-engine
    PASS check-sync-stages-engine
    PASS check-chain-links-engine
    PASS check-clocks-engine
    PASS check-flat-timing-engine
    PASS check-scan-top
    PASS check-reset-top
    PASS check-sync-stages-top
    PASS check-chain-links-top
    PASS check-channels
    PASS check-clocks-top
    PASS check-capture-clocks
    PASS check-flat-timing
    PASS check-views
    PASS check-eco-engine
    16 passed, 0 failed
    == make --no-print-directory -C build/eco/tree own-checks-bad-inputs: passed, 1177 s
    rejected scan_link_cut: FAIL chain 1: ldpc_engine: 1'b0 has no driver, tracing scan_out[1] back
    rejected scan_enable_off: FATAL: tests/netlist/scan_shift_tb.sv:142: scan shift: FAIL, 98 errors in 392 bits checked
    rejected reset_removed: ERROR: tests/netlist/reset_tb.sv:103: reset: dec_valid is x at 2.0 ns
    rejected slow_lane_leaf:   over the limit: lane_clock_spread at ss: 85.68 against <= 25.0
    rejected all_slvt:   over the limit: slvt_share at routed: 74.78 against <= 35.0
    rejected no_spef:   core_clk_insertion at ss missing
    rejected wide_channel: check engine_channel placed 13.37 <= 12.0 FAIL
    rejected short_period: check setup_slack_func ss -186.37 >= 0.0 FAIL
    rejected top_not_routed: missing: build/ownchecks/bad_inputs/no_top/final.v build/ownchecks/bad_inputs/no_top/final.spef
    rejected view_direction: mismatch ldpc_engine: ctl_arm: direction input in final.def, output in ldpc_engine_slow.lib
    rejected view_side: mismatch ldpc_top: s_axil_awvalid: side west in final.def, east in ldpc_top.lef
    rejected view_narrow_bus: mismatch ldpc_top: m_axis_tkeep: bits [7:0] in final.def, [6:0] in ldpc_top_typical.lib
    rejected view_no_slvt: no Liberty ldpc_engine: slow: AND3x1_ASAP7_75t_SL (1 instances)
    rejected view_unmerged_gds: mismatch ldpc_top: ldpc_engine: no layout merged into ldpc_top.gds
    rejected sync_meta_read: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_hold_sync.meta$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is not a scan flop
    rejected sync_second_stage_tied: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_ack_sync.sync_out$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected word_reader_tied: FAIL word reader D of u_loader.queue[0][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected chain_lockup_bypassed: FAIL ldpc_engine chain 0: u_lane.u_fifo.mem[1][15]$_DFFE_PP_ (lane_clk) feeds u_decoder.g_lane[0].u_check_node.new_message[0]$_DFF_P_ (core_clk) without a lockup latch clocked by lane_clk, no lockup latch
    rejected engine_changed: engine final.def differs from build/ownchecks/bad_inputs/engine_changed/ldpc_engine or is missing, FAIL
    rejected capture_clocks_released: check u_engine0_lane_after_first_core ss -122.87 >= 0.0 FAIL
    rejected flat_capture_released: check hold_slack_capture ss -225.84 >= 0.0 FAIL
    rejected duty_failed_run: FAIL gate duty: build/ownchecks/bad_inputs/duty_failed_run.log: the run did not end with BENCH PASS
    rejected duty_no_gate_activity: FAIL gate duty: no activity on the output of 78 gates, such as u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.g_x4.u_icg
    rejected sleep_no_abort: sleep power: build/sleep_power/bad_inputs/no_abort/sleep.vcd: no rise of rx_abort, so the run has no abort
    rejected sleep_cut_short: sleep power: build/sleep_power/bad_inputs/cut/sleep.vcd: no NAV end (fall of sleep_req with rx_abort high) after the abort at 1751.510 ns
    rejected sleep_bench_failed: sleep power: build/sleep_power/bad_inputs/bench_failed/simulation.log does not end with BENCH PASS
    rejected sleep_few_annotated: sleep power: 1.0: activity annotated on 1.0% of 656695 pins, at least 95.0% needed
    every bad input rejected
    == make --no-print-directory -C build/eco/tree gate-duty ENGINE_SIGNOFF_RUN=/work/main13/build/signoff/ldpc_engine: passed, 5 s
    == make --no-print-directory -C build/eco/tree sleep-power GATED_NAME=1.2: passed, 785 s
    make signoff: 0 steps failed

Release runs of main
--------------------

The ``--release`` runs of both levels' ``eco/`` configurations were made in the same clone after
``make signoff``, on the ECO's layouts that it made, one after the other:

::

    signoff run eco/ldpc_engine.toml --release -j 8 --out build/signoff/release_engine
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    (1,190 s)

    signoff run eco/ldpc_top.toml --release -j 8 --out build/signoff/release_top
    FAIL  mutants      1 of 2 items passed, 3530 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ldpc_top (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    (3,545 s)

The engine passes the release bars. The top fails them on the mutant row alone, as expected,
since a release run takes no pending row; its 30 other checks passed, the control draw among
them (18 of 20). The top's release run took longer than in 1.2 because the test command ran on a
clean clone beside it for 29 of its 59 minutes (9 of 9 passed, in 1,709 s).

Open after this run
-------------------

- ``ldpc_top:mutants:all``: 23 of 30 caught in the whole-level draw, against 26, as in 1.2.
  The sign-off command's verdict on each of the seven survivors is the one that counts; the
  project's own proofs of four of them are an analysis outside ``make signoff``
  (``top_mutants.rst``).
- The synchronizer first stages' exceptions in both test modes, as at release 1.2.

Release 1.2
===========

Release 1.2 is built from commit a87d1e9. It changes no RTL. It times scan capture as a third
mode at both levels and delays the scan clock at the top's four lane clock muxes by an ECO on the
routed 1.1 top (``scan_capture.rst``). A fresh clone of that commit, beside the locked limits,
ran ``make signoff`` once, on 8 sign-off jobs, in 59 min 35 s: both levels from the RTL to GDS as
released in 1.1, the ECO in a copy of the clone (``make eco-layouts``), each level's whole
sign-off run with its configuration in ``eco/`` (the lock check included), and in the copy the
hand-off with the capture constraints, the routed netlists' equivalence with the RTL, the own
checks with their bad inputs, the clock gates' duty, and the sleep-interval power against
release 1.0, whose layouts the copy rebuilt from commit 56dce53 (the same DEF as the 1.0
release, SHA-256 b9cb5155... engine and 135d89b0... top). Every step passed. The clone's 1.1
layouts are the released ones (DEF SHA-256 f4aaf178... engine, fdd7f9bb... top), and its ECO
top is the same file as the working checkout's (DEF 3f46c63f..., GDS 1e61daa1...). The engine is
SIGNOFF PASS. The top is SIGNOFF OPEN on one pending row, the all-modules mutant bar of its bench
(23 of 30 caught, 26 needed), so **the design is not signed off**.

An earlier ``make signoff`` of commit eb67927 passed its first three steps (the 1.1 layouts, the
ECO and the engine's sign-off run, SIGNOFF PASS) and failed the fourth, the hand-off in the
copy, in 0 s, because the steps in the copy ran with an empty folder name. It was stopped there. Commit a87d1e9 defines the folder ahead of the
step list and changes nothing else.

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``), less the sign-off
command's per-check lines::

    make signoff at commit a87d1e9
    == make gds-engine engine-views gds-top: passed, 219 s
    == make eco-layouts: passed, 42 s
    capture eco: lane 0 chain of 5 BUFx4_ASAP7_75t_L, 1.2/12.3 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 7 BUFx4_ASAP7_75t_L, 7.5/11.6 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 9 BUFx4_ASAP7_75t_L, 2.0/1.5 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 11 BUFx4_ASAP7_75t_L, 11.4/4.0 ps short of the centre at SS/FF
    == make signoff-eco-engine: passed, 711 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make --no-print-directory -C build/eco/tree handoff: passed, 44 s
    handoff sdc func: 370 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc shift: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc capture: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    views ldpc_top: 286 pins compared, PASS
    masters ldpc_top: 196 masters of 15958 instances at slow typical fast, PASS
    views ldpc_engine: 109 pins compared, PASS
    masters ldpc_engine: 229 masters of 38251 instances at slow typical fast, PASS
    gds ldpc_top: 4 blocks merged, PASS
    == make signoff-eco-top: passed, 1658 s
    SIGNOFF OPEN ldpc_top (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    == make --no-print-directory -C build/eco/tree equivalence-engine EQUIVALENCE_STAGE=final: passed, 16 s
    == make --no-print-directory -C build/eco/tree equivalence-top: passed, 6 s
    == make --no-print-directory -C build/eco/tree own-checks: passed, 132 s
    PASS check-scan-engine
    PASS check-reset-engine
    PASS check-sync-stages-engine
    PASS check-chain-links-engine
    PASS check-clocks-engine
    PASS check-flat-timing-engine
    PASS check-scan-top
    PASS check-reset-top
    PASS check-sync-stages-top
    PASS check-chain-links-top
    PASS check-channels
    PASS check-clocks-top
    PASS check-capture-clocks
    PASS check-flat-timing
    PASS check-views
    PASS check-eco-engine
    16 passed, 0 failed
    == make --no-print-directory -C build/eco/tree own-checks-bad-inputs: passed, 429 s
    rejected scan_link_cut: FAIL chain 1: ldpc_engine: 1'b0 has no driver, tracing scan_out[1] back
    rejected scan_enable_off: FATAL: tests/netlist/scan_shift_tb.sv:142: scan shift: FAIL, 98 errors in 392 bits checked
    rejected reset_removed: ERROR: tests/netlist/reset_tb.sv:103: reset: dec_valid is x at 2.0 ns
    rejected slow_lane_leaf:   over the limit: lane_clock_spread at ss: 85.68 against <= 25.0
    rejected all_slvt:   over the limit: slvt_share at routed: 74.78 against <= 35.0
    rejected no_spef:   core_clk_insertion at ss missing
    rejected wide_channel: check engine_channel placed 13.37 <= 12.0 FAIL
    rejected short_period: check setup_slack_func ss -186.37 >= 0.0 FAIL
    rejected top_not_routed: missing: build/ownchecks/bad_inputs/no_top/final.v build/ownchecks/bad_inputs/no_top/final.spef
    rejected view_direction: mismatch ldpc_engine: ctl_arm: direction input in final.def, output in ldpc_engine_slow.lib
    rejected view_side: mismatch ldpc_top: s_axil_awvalid: side west in final.def, east in ldpc_top.lef
    rejected view_narrow_bus: mismatch ldpc_top: m_axis_tkeep: bits [7:0] in final.def, [6:0] in ldpc_top_typical.lib
    rejected view_no_slvt: no Liberty ldpc_engine: slow: AND3x1_ASAP7_75t_SL (1 instances)
    rejected view_unmerged_gds: mismatch ldpc_top: ldpc_engine: no layout merged into ldpc_top.gds
    rejected sync_meta_read: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_hold_sync.meta$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is not a scan flop
    rejected sync_second_stage_tied: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_ack_sync.sync_out$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected word_reader_tied: FAIL word reader D of u_loader.queue[0][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected chain_lockup_bypassed: FAIL ldpc_engine chain 0: u_lane.u_fifo.mem[1][15]$_DFFE_PP_ (lane_clk) feeds u_decoder.g_lane[0].u_check_node.new_message[0]$_DFF_P_ (core_clk) without a lockup latch clocked by lane_clk, no lockup latch
    rejected engine_changed: engine final.def differs from build/ownchecks/bad_inputs/engine_changed/ldpc_engine or is missing, FAIL
    rejected capture_clocks_released: check u_engine0_lane_after_first_core ss -122.87 >= 0.0 FAIL
    rejected flat_capture_released: check hold_slack_capture ss -225.84 >= 0.0 FAIL
    rejected duty_failed_run: FAIL gate duty: build/ownchecks/bad_inputs/duty_failed_run.log: the run did not end with BENCH PASS
    rejected duty_no_gate_activity: FAIL gate duty: no activity on the output of 78 gates, such as u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.g_x4.u_icg
    rejected sleep_no_abort: sleep power: build/sleep_power/bad_inputs/no_abort/sleep.vcd: no rise of rx_abort, so the run has no abort
    rejected sleep_cut_short: sleep power: build/sleep_power/bad_inputs/cut/sleep.vcd: no NAV end (fall of sleep_req with rx_abort high) after the abort at 1751.510 ns
    rejected sleep_bench_failed: sleep power: build/sleep_power/bad_inputs/bench_failed/simulation.log does not end with BENCH PASS
    rejected sleep_few_annotated: sleep power: 1.0: activity annotated on 1.0% of 656695 pins, at least 95.0% needed
    every bad input rejected
    == make --no-print-directory -C build/eco/tree gate-duty ENGINE_SIGNOFF_RUN=/work/rel12/build/signoff/ldpc_engine: passed, 3 s
    == make --no-print-directory -C build/eco/tree sleep-power GATED_NAME=1.2: passed, 315 s
    make signoff: 0 steps failed

The ``--release`` runs of both levels' ``eco/`` configurations were made from the working
checkout at the same commit, on the ECO's layouts of ``make eco-layouts`` there (the same chains
and figures as the clone's):

::

    signoff run eco/ldpc_engine.toml --release -j 4 --out build/signoff/release_engine_1.2
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run eco/ldpc_top.toml --release -j 8 --out build/signoff/release_top_1.2
    FAIL  mutants      1 of 2 items passed, 1595 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ldpc_top (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The engine passes the release bars. The top fails them on the mutant row alone, as expected,
since a release run takes no pending row.

Open at release 1.2
-------------------

- ``ldpc_top:mutants:all``: 23 of 30 caught in the whole-level draw, against 26, the same draw
  and survivors as in 1.1, since the RTL is the same; the bench is locked. The control draw
  passes at 18 of 20.
- Every synchronizer first stage misses hold in shift at FF, by up to 32 ps flat, and keeps its
  exception in both test modes; pattern generation masks the second stages
  (``scan_capture.rst``).

Not checked in this release: the power and timing figures that rest on the macros' typical-only
views, which are estimates.

Release 1.1
===========

Release 1.1 is built from commit 8e5c031. It adds the clock gates of the plan to both levels
(specification, Clock gating; run records in ``clock_gating.rst`` and ``sleep_power.rst``). A
fresh clone of that commit, beside the locked limits, ran ``make signoff`` once, on 8 sign-off
jobs, in 52 min 6 s: both levels from the RTL to GDS, each level's whole sign-off run (the lock
check included), the routed netlists' equivalence with the RTL, the hand-off with its checks,
the own checks with their bad inputs, the clock gates' duty, and the sleep-interval power
against release 1.0, whose layouts the run rebuilt from commit 56dce53 in a worktree (the same
DEF as the 1.0 release, SHA-256 b9cb5155... for the engine). Every step passed. The engine is
SIGNOFF PASS. The top is SIGNOFF OPEN on one pending row, the all-modules mutant bar of its bench
(23 of 30 caught, 26 needed), so **the design is not signed off**. The clone's layouts are the
same files as the working build's (equal SHA-256 of both levels' DEF and the engine's GDS).

An earlier ``make signoff`` of commit 779b627 failed one step, the equivalence of the routed
engine, which ended without an answer because the layout had split one clock gate into copies;
the RTL now has four gates there (``clock_gating.rst``).

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``), less the sign-off
command's per-check lines::

    make signoff at commit 8e5c031
    == make gds-engine engine-views: passed, 100 s
    == signoff run signoff/ldpc_engine.toml -j 8 --out build/signoff/ldpc_engine: passed, 523 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make gds-top handoff: passed, 106 s
    handoff sdc func: 370 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc shift: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    views ldpc_top: 286 pins compared, PASS
    masters ldpc_top: 196 masters of 15926 instances at slow typical fast, PASS
    views ldpc_engine: 109 pins compared, PASS
    masters ldpc_engine: 229 masters of 38251 instances at slow typical fast, PASS
    gds ldpc_top: 4 blocks merged, PASS
    == signoff run signoff/ldpc_top.toml -j 8 --out build/signoff/ldpc_top: passed, 1612 s
    SIGNOFF OPEN ldpc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    == make equivalence-engine EQUIVALENCE_STAGE=final: passed, 16 s
    == make equivalence-top: passed, 6 s
    == make own-checks: passed, 78 s
    PASS check-scan-engine
    PASS check-reset-engine
    PASS check-sync-stages-engine
    PASS check-clocks-engine
    PASS check-flat-timing-engine
    PASS check-scan-top
    PASS check-reset-top
    PASS check-sync-stages-top
    PASS check-channels
    PASS check-clocks-top
    PASS check-flat-timing
    PASS check-views
    12 passed, 0 failed
    == make own-checks-bad-inputs: passed, 370 s
    rejected scan_link_cut: FAIL chain 1: ldpc_engine: 1'b0 has no driver, tracing scan_out[1] back
    rejected scan_enable_off: FATAL: tests/netlist/scan_shift_tb.sv:142: scan shift: FAIL, 98 errors in 392 bits checked
    rejected reset_removed: ERROR: tests/netlist/reset_tb.sv:103: reset: dec_valid is x at 2.0 ns
    rejected slow_lane_leaf:   over the limit: lane_clock_spread at ss: 85.68 against <= 25.0
    rejected all_slvt:   over the limit: slvt_share at routed: 74.78 against <= 35.0
    rejected no_spef:   core_clk_insertion at ss missing
    rejected wide_channel: check engine_channel placed 13.37 <= 12.0 FAIL
    rejected short_period: check setup_slack_func ss -186.37 >= 0.0 FAIL
    rejected top_not_routed: missing: build/ownchecks/bad_inputs/no_top/final.v build/ownchecks/bad_inputs/no_top/final.spef
    rejected view_direction: mismatch ldpc_engine: ctl_arm: direction input in final.def, output in ldpc_engine_slow.lib
    rejected view_side: mismatch ldpc_top: s_axil_awvalid: side west in final.def, east in ldpc_top.lef
    rejected view_narrow_bus: mismatch ldpc_top: m_axis_tkeep: bits [7:0] in final.def, [6:0] in ldpc_top_typical.lib
    rejected view_no_slvt: no Liberty ldpc_engine: slow: AND3x1_ASAP7_75t_SL (1 instances)
    rejected view_unmerged_gds: mismatch ldpc_top: ldpc_engine: no layout merged into ldpc_top.gds
    rejected sync_meta_read: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_hold_sync.meta$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is not a scan flop
    rejected sync_second_stage_tied: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_ack_sync.sync_out$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected word_reader_tied: FAIL word reader D of u_loader.queue[0][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected duty_failed_run: FAIL gate duty: build/ownchecks/bad_inputs/duty_failed_run.log: the run did not end with BENCH PASS
    rejected duty_no_gate_activity: FAIL gate duty: no activity on the output of 78 gates, such as u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.g_x4.u_icg
    rejected sleep_no_abort: sleep power: build/sleep_power/bad_inputs/no_abort/sleep.vcd: no rise of rx_abort, so the run has no abort
    rejected sleep_cut_short: sleep power: build/sleep_power/bad_inputs/cut/sleep.vcd: no NAV end (fall of sleep_req with rx_abort high) after the abort at 1751.510 ns
    rejected sleep_bench_failed: sleep power: build/sleep_power/bad_inputs/bench_failed/simulation.log does not end with BENCH PASS
    rejected sleep_few_annotated: sleep power: 1.0: activity annotated on 1.0% of 656631 pins, at least 95.0% needed
    every bad input rejected
    == make gate-duty: passed, 3 s
    == make sleep-power: passed, 312 s
    make signoff: 0 steps failed

Open at release 1.1
-------------------

- ``ldpc_top:mutants:all``: 23 of 30 caught in the whole-level draw, against 26. The draw moved
  with the 1.1 RTL and the bench is locked for this release; the survivors and their reasons are
  in the verification document. The control draw passes at 18 of 20.

Not checked in this release: capture mode (not a signed-off mode), and the power and timing
figures that rest on the macros' typical-only views, which are estimates. The ``--release`` runs
of 1.0 were not repeated for 1.1.

Release 1.0
===========

Release 1.0 is built from commit 56dce53. A fresh clone of that commit ran ``make signoff``
once, on 8 sign-off jobs, in 39 min 42 s: both levels from the RTL to GDS, each level's whole
sign-off run, the routed netlists' equivalence with the RTL, the hand-off with its checks, and
the own checks with their bad inputs. Every step passed. The engine is SIGNOFF PASS. The top is
SIGNOFF OPEN on one pending row, the all-modules mutant bar of its bench (23 of 30 caught, 26
needed), so **the design is not signed off**. The layouts of the clone and of the working build
are the same files (equal SHA-256 of both levels' DEF and GDS). The lock check had nothing to
compare in the clone, which has no locked limits beside it; it passes in the release runs below.

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``), less the sign-off
command's per-check lines::

    make signoff at commit 56dce53
    == make gds-engine engine-views: passed, 100 s
    == signoff run signoff/ldpc_engine.toml -j 8 --out build/signoff/ldpc_engine: passed, 501 s
    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make gds-top handoff: passed, 110 s
    handoff sdc func: 370 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    handoff sdc shift: 408 delays with a reference pin, 284 ports at 3 corners time the same on the handed-off netlist, PASS
    views ldpc_top: 286 pins compared, PASS
    masters ldpc_top: 213 masters of 13858 instances at slow typical fast, PASS
    views ldpc_engine: 109 pins compared, PASS
    masters ldpc_engine: 239 masters of 39284 instances at slow typical fast, PASS
    gds ldpc_top: 4 blocks merged, PASS
    == signoff run signoff/ldpc_top.toml -j 8 --out build/signoff/ldpc_top: passed, 1523 s
    SIGNOFF OPEN ldpc_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    == make equivalence-engine EQUIVALENCE_STAGE=final: passed, 12 s
    == make equivalence-top: passed, 5 s
    == make own-checks: passed, 71 s
    PASS check-scan-engine
    PASS check-reset-engine
    PASS check-sync-stages-engine
    PASS check-clocks-engine
    PASS check-flat-timing-engine
    PASS check-scan-top
    PASS check-reset-top
    PASS check-sync-stages-top
    PASS check-channels
    PASS check-clocks-top
    PASS check-flat-timing
    PASS check-views
    12 passed, 0 failed
    == make own-checks-bad-inputs: passed, 60 s
    rejected scan_link_cut: FAIL chain 1: ldpc_engine: 1'b0 has no driver, tracing scan_out[1] back
    rejected scan_enable_off: FATAL: tests/netlist/scan_shift_tb.sv:142: scan shift: FAIL, 98 errors in 392 bits checked
    rejected reset_removed: ERROR: tests/netlist/reset_tb.sv:103: reset: dec_valid is x at 2.0 ns
    rejected slow_lane_leaf:   over the limit: lane_clock_spread at ss: 98.22 against <= 25.0
    rejected all_slvt:   over the limit: slvt_share at routed: 74.88 against <= 35.0
    rejected no_spef:   core_clk_insertion at ss missing
    rejected wide_channel: check engine_channel placed 13.37 <= 12.0 FAIL
    rejected short_period: check setup_slack_func ss -185.51 >= 0.0 FAIL
    rejected top_not_routed: missing: build/ownchecks/bad_inputs/no_top/final.v build/ownchecks/bad_inputs/no_top/final.spef
    rejected view_direction: mismatch ldpc_engine: ctl_arm: direction input in final.def, output in ldpc_engine_slow.lib
    rejected view_side: mismatch ldpc_top: s_axil_awvalid: side west in final.def, east in ldpc_top.lef
    rejected view_narrow_bus: mismatch ldpc_top: m_axis_tkeep: bits [7:0] in final.def, [6:0] in ldpc_top_typical.lib
    rejected view_no_slvt: no Liberty ldpc_engine: slow: A2O1A1Ixp33_ASAP7_75t_SL (2 instances)
    rejected view_unmerged_gds: mismatch ldpc_top: ldpc_engine: no layout merged into ldpc_top.gds
    rejected sync_meta_read: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_hold_sync.meta$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is not a scan flop
    rejected sync_second_stage_tied: u_lane.u_fifo.u_ack_sync.meta$_SDFF_PP0_: FAIL unexpected reader D of u_lane.u_fifo.u_ack_sync.sync_out$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    rejected word_reader_tied: FAIL word reader D of u_loader.queue[0][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) has its SE tied to 1'b0
    every bad input rejected
    make signoff: 0 steps failed

Release runs
------------

Each level was then run once more with ``--release``, which admits no open row, on the same
layouts.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what was not passed
   * - ldpc_engine
     - SIGNOFF PASS, 29 checks passed (lock included)
     - nothing
   * - ldpc_top
     - SIGNOFF FAIL, 29 checks passed (lock included)
     - mutants: the whole-level draw, 23 of 30 against 26; with --release the pending row does not count

Open at release
---------------

- ``ldpc_top:mutants:all``: 23 of 30 caught in the whole-level draw, against 26. Three rounds of
  better tests did not close it; the survivors and their reasons are in the verification
  document. The control draw passes at 17 of 20.

Not checked in this release: capture mode (not a signed-off mode), and the power and timing
figures that rest on the macros' typical-only views, which are estimates.
