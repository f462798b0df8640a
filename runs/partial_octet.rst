Partly carried last octet
=========================

Fault and mend
--------------

When the codewords' data field ended one to seven bits short of 8 x PSDU_LEN bits, the last PSDU
octet was carried only in part and the packet closed as a normal end, without ``tuser[1]`` and
without ERROR_END. The parser decided an error end as ``check_end & (~is_last | uncarried)``,
and ``uncarried`` saw only octets with no carried bit at all, while the gearbox marks an octet
carried when any one of its bits came from a codeword. The reference model made the same
mistake, since it compared the count of kept octets with PSDU_LEN.

The gearbox now also marks a carried octet that the closing beat touches as partial. The mark
travels with the octet through the descrambler, and the parser counts a partial octet inside
PSDU_LEN as not carried when it decides the error end (commit 437e439). The packet's octets and
``tuser[0]`` are unchanged. The model ends the packet in error whenever the data field holds
fewer than 8 x PSDU_LEN PSDU bits. The beat that holds octet PSDU_LEN-1 then carries TLAST and
``tuser[1]``, also when that beat is full.

Tests before and after
----------------------

The new set ``data_partial`` (code 9, N_shrt 29, PSDU_LEN 157, data ending 3 bits into octet
156) runs in the bench's ``addresses`` run. Alone (``+test=set``) in the four-state simulator on
the RTL of 479bc7c it failed::

    beat 19: data 542de7284e790001 keep 00011111 last 1 user 01, expected 000000284e790001 keep 00011111 last 1 user 11
    STATUS is 00000000, expected 00000010
    BENCH FAIL 2 errors

On 437e439 it passed (20 beats and 10 register values checked). The model tests of codes 9, 8
and 2 from the fault report, and one with PSDU_LEN a multiple of 8, fail on the old model and
pass on the new one. A data field that ends exactly at octet PSDU_LEN still ends normally.

Layout
------

Only the top's RTL changed, so the top was laid out again with the flow unchanged and the
engine kept (its DEF has the same SHA-256). The first layout timed well (flow setup +54.6 ps at
SS, hold +10.7 ps at FF), but two own checks failed in the ECO copy:

::

    core_clk_skew             ss       103.47 FAIL     100.0
    check u_engine0_lane_before_last_core ff -2.70 >= 0.0 FAIL
    check u_engine1_lane_before_last_core ff -0.37 >= 0.0 FAIL
    check u_engine2_lane_before_last_core ff -0.91 >= 0.0 FAIL

The skew ran from the macros of engines 2 and 3 (339.0 ps) to the collect unit's skid entries
(442.5 ps). The ``core_clk`` pin lies east of the die's centre, so the trunk to the east split
buffer is shorter and engines 2 and 3 saw the clock 11.8 ps before engines 0 and 1 at SS
(10.5 ps at FF), and the top's gated branches came out 7 ps later than in the layout before.
The tree stage now puts a ``BUFx12f`` ahead of the east split buffer. It overshoots by 8 ps at
SS, which leaves the earliest sink at an engine 0 or 1 macro either way.

In capture, ``scan_clk`` reached the ``core_clk`` mux 21.1 ps earlier at SS and 11.4 ps earlier
at FF than in the layout before (251.9 against 273.0 ps, and 124.5 against 135.9 ps). The net
from the ``scan_clk`` pin at the east end of the north edge to the two clock muxes by the
``core_clk`` pin was a chain of five buffers that timing-driven placement had inserted for the
muxes' places before the tree stage moved them, with a slew buffer from repair ahead of it. The
capture ECO's chains fit a window between the SS and FF spreads, and that shift closed it: with
10 buffers lane 0 stood 5.5 ps short of the centre at SS and 19.0 ps past it at FF, and with 9
it would have left the spread at SS. The placement stage now places the two muxes by the pin,
removes the placement's buffers on that net and drives it through three ``BUFx12f`` buffers of
its own along the edge, the first also feeding the lane branch, all kept out of repair, as the
lane branch already was. Before their chains the lanes now take the edge 136 to 221 ps before
the middle of the core spread at SS and 80 to 139 ps before it at FF, so the ECO's chains fell
from 10, 11, 12 and 13 buffers to 5, 6, 8 and 8.

.. list-table::
   :header-rows: 1

   * - figure (own checks in the ECO copy)
     - main at dded266
     - first layout
     - final layout
   * - core_clk skew across, SS
     - 98.4 ps
     - 103.5 ps
     - 91.5 ps
   * - engine core_clk pins at SS, engines 0 to 3 (flow's finish report)
     - 172.6, 172.1, 159.4, 159.5 ps
     - 173.1, 172.9, 161.2, 161.3 ps
     - 173.9, 173.7, 178.1, 177.7 ps
   * - nearest end of the core spread in capture
     - 2.4 ps
     - -2.7 ps (engine 0, FF)
     - 9.2 ps (engine 2 at SS, engine 3 at FF)
   * - ``scan_clk`` mean at the top's registers in shift, SS / FF
     - 690.0 / 371.3 ps
     - not read
     - 500.1 / 304.9 ps

The engine's capture latency file (``constraints/ldpc_engine_capture_latency.tcl``) was
regenerated from the final layout by ``make check-capture-clocks``: slow 68.1 to 171.9 ps,
typical 46.4 to 127.1 ps, fast 31.3 to 98.9 ps.

Sign-off
--------

``make signoff`` ran at commit 96eeb45 in a new clean clone with ``build/`` empty, on 8
sign-off jobs, in 62 min 56 s. Both levels' DEFs had the same SHA-256 as the working layouts.
Its summary, less the per-check, hand-off and bad-input lines::

    make signoff at commit 96eeb45
    == make gds-engine engine-views gds-top: passed, 168 s
    == make eco-layouts: passed, 43 s
    capture eco: lane 0 chain of 5 BUFx4_ASAP7_75t_L, 0.3/3.0 ps short of the centre at SS/FF
    capture eco: lane 1 chain of 6 BUFx4_ASAP7_75t_L, -5.8/0.7 ps short of the centre at SS/FF
    capture eco: lane 2 chain of 8 BUFx4_ASAP7_75t_L, -17.4/-2.2 ps short of the centre at SS/FF
    capture eco: lane 3 chain of 8 BUFx4_ASAP7_75t_L, -2.2/10.6 ps short of the centre at SS/FF
    == make signoff-eco-engine: passed, 612 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make --no-print-directory -C build/eco/tree handoff: passed, 79 s
    == make signoff-eco-top: FAILED, 1817 s
    FAIL  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL ldpc_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, faults
    == make --no-print-directory -C build/eco/tree equivalence-engine EQUIVALENCE_STAGE=final: passed, 19 s
    == make --no-print-directory -C build/eco/tree equivalence-top: passed, 6 s
    == make --no-print-directory -C build/eco/tree own-checks: passed, 154 s
    16 passed, 0 failed
    == make --no-print-directory -C build/eco/tree own-checks-bad-inputs: passed, 511 s
    every bad input rejected
    == make --no-print-directory -C build/eco/tree gate-duty ...: passed, 3 s
    == make --no-print-directory -C build/eco/tree sleep-power GATED_NAME=main: passed, 363 s
    make signoff: 1 steps failed

The top's run failed only on its record row, because two figures moved beyond their tolerance
from those recorded for the layout before::

    cell_area_um2   2131.3, recorded as 2078.8 (within 41.6)
    setup_slack_ns  0.11771, recorded as 0.019017 (within 0.02)

The sign-off runs were then made again with ``--record`` in the same clone at commit 3d11111,
whose only change after 96eeb45 is the top bench's set ``data_partial_late``, on the same
layouts (``signoff run eco/LEVEL.toml -j 8 --record``). The top ended SIGNOFF OPEN on the
mutant row alone, in 29 min::

    SIGNOFF OPEN ldpc_top (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The engine ended SIGNOFF PASS in 11 min, with the figures of the run at 96eeb45 (setup
+111.0 ps, hold +7.3 ps at FF in shift and capture, 46.79 mW, mutants 28 of 30 and 17 of 20)::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote ``runs/signoff.csv``. Against the figures recorded before, the engine's hold
moved from +8.0 to +7.3 ps with the new capture latency file, and the top's setup, hold,
power, cell count, cell area, timed endpoints and wire length changed as in the table below.

The whole-level draw is the same as before the mend, with the same seven survivors (4, 9, 11,
12, 19, 20 and 25). In the top's control draw of the run at 96eeb45, mutant 96 survived: the
gearbox shifting its partial marks also in cycles without a word out. No TREADY pattern on
``data_partial`` showed it, since with one codeword the closing beat is never taken in a cycle
after which the stream can stop the data path. The set ``data_partial_late`` (two codewords,
the second two codeword lengths late, TREADY high one cycle in four) caught it on a mutated
copy of the RTL (beat 24 with ``tuser`` 01, STATUS 0x00) and in the run at 3d11111, where the
control draw is 18 of 20 caught (17 of 20 at 96eeb45).

All ten hand-off SDCs passed. The own checks gave these figures, which the README and the
integration notes carry:

.. list-table::
   :header-rows: 1

   * - figure
     - main at dded266
     - main now
   * - top setup at SS (sign-off), func
     - +19.0 ps (``u_axis.head[11]``)
     - +117.7 ps (``m_axis_tready`` to ``u_axis.head[27]``)
   * - top hold at FF (sign-off), func / shift and capture
     - +9.8 / +9.8 ps
     - +9.9 / +10.4 ps
   * - engine hold at FF (sign-off), func / shift and capture
     - +8.0 / +8.0 ps
     - +8.0 / +7.3 ps
   * - flat setup at SS, func / shift and capture
     - +10.5 / +568.6 ps
     - +93.1 / +561.0 ps
   * - flat hold at FF, each mode
     - +8.6 ps
     - +8.6 ps
   * - engines' core registers from the top's mean, SS / FF
     - -39.5 to -26.3 / -4.6 to +6.9 ps
     - -34.7 to -30.2 / +0.5 to +1.5 ps
   * - core_clk insertion at SS / FF
     - 435.6 / 256.9 ps
     - 443.9 / 257.8 ps
   * - top cells synthesized, top cell area
     - 9,055, 2,078.8 um2
     - 9,157, 2,131.3 um2
   * - top SLVT share (finish report)
     - 0.07% (11 of 15,468)
     - 1.1% (171 of 15,967)
   * - scan chains, top / engine
     - 741, 741, 741, 739 / 2,057, 2,057, 2,057, 2,055
     - 748 each, not inverting / unchanged
   * - top power, workload
     - 194.16 mW
     - 194.19 mW

Gate duties, the sleep-interval power (95.2 mW against 391.7 mW for 1.0) and the engine's
figures other than its test-mode hold are as at dded266, and the lane capture margins within
0.1 ps. The top's
chains hold 30 flops more (the partial marks), an even count, so with every scan flop inverting
they no longer invert from ``scan_in`` to ``scan_out``; the chain trace and the shift test
(``make check-scan-top``) read the polarity from the netlist and passed.

After the run, the first stages' hold in shift was read flat with their exception taken out,
in the run's ECO copy::

    SHIFT_CROSSINGS=/dev/null make check-flat-timing FLAT_MODES=shift OWN=build/probe_first_stage

It failed, as it must. At FF 34 of the 40 first stages miss (``u_ack_sync`` -32.0 ps,
``u_write_pointer_sync`` -25.7, ``u_hold_sync`` -18.8, ``u_read_pointer_sync`` -5.2); at SS 10
of them (``u_hold_sync`` -38.8 ps, ``u_read_pointer_sync`` -12.0, ``u_ack_sync`` -0.7).

Not checked
-----------

- The old RTL's failure was shown for the code 9 case only; the code 8 and code 2 cases of the
  fault report were run on the model alone.
- No set has a data field ending inside octet PSDU_LEN-1 where that octet's beat is full; the
  model test covers it, and a scratch bench run of that case on the new RTL passed but is not
  part of the bench.
- ``make mutant-proofs`` was not run on this RTL.
