Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Timing is
setup at SS with 5% OCV and 30 ps of uncertainty; before the clock tree, clocks are ideal and
hold is not judged. Cells count the synthesized netlist. Area is the placed standard cells of the engine (the
layout tool's design area less the 7,196 um2 of macros) and the synthesized area of the top. For
the routed runs the timing, hold and area are the sign-off command's figures (cell_area_um2), except
where a cell says "(flow)"; DRC counts the router's markers and the sign-off deck's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - first engine placement
     - ldpc_engine
     - global placement
     - -11.2
     - -17.5
     - not judged
     - none
     - not routed
     - 32,468 / 5,396
     - engine_placement.rst
   * - engine after the numerics fix
     - ldpc_engine
     - global placement
     - -113.9
     - -221.0
     - not judged
     - none
     - not routed
     - 32,828 / 5,435
     - engine_placement.rst
   * - engine with per-code ROM tables
     - ldpc_engine
     - global placement
     - -92.3
     - -492.9
     - not judged
     - none
     - not routed
     - 32,396 / 5,390
     - engine_placement.rst
   * - engine with registered code settings
     - ldpc_engine
     - global placement
     - +56.6
     - 0
     - not judged
     - none
     - not routed
     - 32,976 / 5,445
     - engine_placement.rst
   * - engine to GDS, first whole sign-off run
     - ldpc_engine
     - GDS, sign-off FAIL (4 checks)
     - +95.5
     - 0
     - +10.7 at FF
     - 22 edges over a reduced capacity, none over real tracks
     - 0
     - 32,964 / 5,617
     - engine_first_signoff.rst
   * - first top placement
     - ldpc_top
     - global placement
     - +75.3
     - 0
     - +23.2 (cfg_clk), ideal clocks
     - none
     - not routed
     - 10,410 / 2,351
     - top_placement.rst
   * - top against the per-code ROM engine
     - ldpc_top
     - global placement
     - +88.0
     - 0
     - not judged
     - none
     - not routed
     - 10,419 / 2,350
     - top_placement.rst
   * - engine outline 103.95
     - ldpc_engine
     - GDS, SIGNOFF PASS
     - +61.8
     - 0
     - +5.6 at FF
     - none
     - 0
     - 32,964 / 5,576
     - engine_signoff.rst
   * - engine outline 104.49, first
     - ldpc_engine
     - GDS, electrical failed (port buffer)
     - +112.9 (flow)
     - 0
     - +7.1 at FF (flow)
     - none
     - 0
     - 32,964 / not measured
     - engine_signoff.rst
   * - engine sign-off run (outline 104.49, final)
     - ldpc_engine
     - GDS, SIGNOFF PASS
     - +71.6
     - 0
     - +6.6 at FF
     - none
     - 0
     - 32,964 / 5,595
     - engine_signoff.rst
   * - first top sign-off run
     - ldpc_top
     - GDS, sign-off FAIL (6 checks)
     - +57.0
     - 0
     - -1.3 in shift at FF
     - none
     - 0
     - 10,412 / 1,901
     - top_signoff.rst
   * - top layout run
     - ldpc_top
     - GDS, layout checks only
     - +107.8
     - 0
     - +4.6 in shift at FF
     - none
     - 0
     - 10,412 / not measured
     - top_signoff.rst
   * - second top sign-off run
     - ldpc_top
     - GDS, sign-off FAIL (levels)
     - +116.0
     - 0
     - +3.3 in shift at FF
     - none
     - 0
     - 10,412 / 1,954
     - top_signoff.rst
   * - top sign-off run
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants, constrained pending)
     - +116.0
     - 0
     - +3.3 in shift at FF
     - none
     - 0
     - 10,412 / 1,954
     - top_signoff.rst
   * - engine sign-off run, clock roots
     - ldpc_engine
     - GDS, SIGNOFF PASS
     - +124.1
     - 0
     - +6.5 at FF
     - none
     - 0
     - 32,648 / 5,615
     - clock_roots.rst
   * - top sign-off run, clock roots
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending)
     - +133.7
     - 0
     - +9.8 at FF
     - none
     - 0
     - 10,404 / 1,963
     - clock_roots.rst
   * - engine tree on the gates' nets, clock gating
     - ldpc_engine
     - clock tree (flow)
     - -182.3 (flow, before repair)
     - -1,720.0
     - skew 222 ps, 4,259 hold buffers
     - none
     - not routed
     - 28,689 / not judged
     - clock_gating.rst
   * - release run of 779b627, clock gating with split copies
     - both
     - GDS, engine PASS, top OPEN; engine equivalence without an answer
     - +80.1 / +72.3
     - 0
     - +6.3 / +10.0 at FF
     - none
     - 0
     - 28,839 / 5,377 (engine)
     - clock_gating.rst, release.rst
   * - engine sign-off run, clock gating (release 1.1)
     - ldpc_engine
     - GDS, SIGNOFF PASS
     - +130.0
     - 0
     - +6.7 at FF
     - none
     - 0
     - 29,119 / 5,517
     - clock_gating.rst, release.rst
   * - top sign-off run, clock gating (release 1.1)
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending)
     - +116.6
     - 0
     - +9.9 at FF
     - none
     - 0
     - 9,046 / 2,091
     - clock_gating.rst, release.rst
   * - capture timing of the 1.1 layouts (before the ECO)
     - both
     - GDS of 1.1, timing only; engine capture hold fails, flat capture fails
     - +130.0 / +116.6
     - 0
     - engine -150.1 and flat -145.0 in capture at FF
     - none
     - not run
     - 29,119 / 9,046 synthesized
     - scan_capture.rst
   * - scan capture ECO on the routed 1.1 top
     - ldpc_top
     - ECO routed, 32 buffers in four chains
     - +116.6
     - 0
     - flat capture +7.2 at FF
     - none
     - 0 (router)
     - 9,046 / 2,094
     - scan_capture.rst
   * - engine sign-off run, scan capture ECO
     - ldpc_engine
     - GDS, SIGNOFF PASS
     - +130.0
     - 0
     - +6.7 at FF (func), +2.1 (shift, capture)
     - none
     - 0
     - 29,119 / 5,517
     - scan_capture.rst
   * - top sign-off run, scan capture ECO
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending)
     - +116.6
     - 0
     - +9.9 at FF in each mode
     - none
     - 0
     - 9,046 / 2,094
     - scan_capture.rst
   * - top mutant group, patience 10 (``--only mutants``, 7 cores), on the 1.2 layouts
     - ldpc_top
     - mutant group only: 23 of 30 and control 18 of 20, the same survivors, proofs stopped at 53 s
       and 20 s as in 1.2 (672 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,046 / 2,094
     - top_mutants.rst
   * - top mutant group, patience 30 (copy of the configuration, 7 cores)
     - ldpc_top
     - mutant group only: the same as at patience 10 (669 s); patience does not reach the proofs
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,046 / 2,094
     - top_mutants.rst
   * - top sign-off run, patience 10 (4 cores), on the 1.2 layouts
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending; 23 of 30, control 18 of 20, group 2,756 s)
     - +116.6
     - 0
     - +9.9 at FF in each mode
     - none
     - 0
     - 9,046 / 2,094
     - top_mutants.rst
   * - engine sign-off run again, on the 1.2 layouts (8 cores, 13 minutes)
     - ldpc_engine
     - GDS, SIGNOFF PASS (mutants 28 of 30 and 17 of 20)
     - +130.0
     - 0
     - +2.1 at FF (shift, capture)
     - none
     - 0
     - 29,119 / 5,517
     - top_mutants.rst
   * - engine sign-off run of main at 6517833, clean clone (``make signoff``, then ``--release``)
     - ldpc_engine
     - GDS, SIGNOFF PASS; with ``--release`` SIGNOFF PASS
     - +130.0
     - 0
     - +6.7 at FF (func), +2.1 (shift, capture)
     - none
     - 0
     - 29,119 / 5,517
     - release.rst
   * - top sign-off run of main at 6517833, clean clone (``make signoff``, then ``--release``)
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending); with ``--release`` SIGNOFF FAIL on mutants alone
     - +116.6
     - 0
     - +9.9 at FF in each mode
     - none
     - 0
     - 9,046 / 2,094
     - release.rst
   * - engine sign-off run of main at dded266, repaired RTL, clean clone (``make signoff``)
     - ldpc_engine
     - GDS, SIGNOFF PASS (mutants 28 of 30 and 17 of 20)
     - +111.0
     - 0
     - +8.0 at FF in each mode
     - none
     - 0
     - 29,028 / 5,482
     - repairs.rst
   * - top sign-off run of main at dded266, repaired RTL, clean clone (``make signoff``)
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending; 23 of 30, control 18 of 20)
     - +19.0
     - 0
     - +9.8 at FF in each mode
     - none
     - 0
     - 9,055 / 2,079
     - repairs.rst
   * - top layout of the partly-carried-octet repair, first (flow, then own checks in the ECO copy)
     - ldpc_top
     - GDS; own checks fail core_clk skew across (103.5 ps) and capture lanes at FF (-2.7 ps)
     - +54.6 (flow)
     - 0
     - +10.7 at FF (flow)
     - none
     - 0
     - 9,157 / not measured
     - partial_octet.rst
   * - top sign-off run of main at 96eeb45, same repair with its own scan clock branch to the clock muxes, clean clone (``make signoff``)
     - ldpc_top
     - GDS, SIGNOFF FAIL on the record row (figures moved past their recorded tolerance), mutants pending; control 17 of 20
     - +117.7
     - 0
     - +9.9 at FF (func), +10.4 (shift, capture)
     - none
     - 0
     - 9,157 / 2,131
     - partial_octet.rst
   * - engine sign-off run of main at 3d11111 with ``--record``, layouts of 96eeb45
     - ldpc_engine
     - GDS, SIGNOFF PASS (mutants 28 of 30 and 17 of 20)
     - +111.0
     - 0
     - +8.0 at FF (func), +7.3 (shift, capture)
     - none
     - 0
     - 29,028 / 5,482
     - partial_octet.rst
   * - top sign-off run of main at 3d11111 with ``--record``, layouts of 96eeb45
     - ldpc_top
     - GDS, SIGNOFF OPEN (mutants pending; 23 of 30, control 18 of 20)
     - +117.7
     - 0
     - +9.9 at FF (func), +10.4 (shift, capture)
     - none
     - 0
     - 9,157 / 2,131
     - partial_octet.rst
