Clock roots at the top: both levels again through the flow and sign-off
=========================================================================

The top's sign-off run of the first pass reported "constrained clock/shift: 4 register clock
pins have no clock: u_engine0/core_clk to u_engine3/core_clk". Each engine selected
``scan_clk`` with its own muxes from its own ``scan_clk`` pin, and a hardened block is timed
through one view in every mode. The scan clock is now selected at the top's clock roots
(commit 8eba39d): one mux for ``core_clk`` in front of the trunk to the engines and the top's
own tree, one for ``cfg_clk``, and one per lane in the south fence in front of the engine's
``lane_clk`` pin. Both levels were rebuilt from synthesis (make gds-engine engine-views
gds-top, about three minutes in all) and run through the sign-off command.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - what it decided
   * - engine flow, first-stage exception only
     - own utilization check 53.03% against 53%
     - The engine's shift hold repair, to the new target of 6 ps, added 45 hold cells on the
       lane FIFO's words into the loader's queue, whose scan flops take SI in shift. They are
       about 4 um2; most of the growth since the first pass (5,696 to 5,716 um2) is the engine's
       new clock buffers at its pins, which replace the two muxes.
   * - engine sign-off run on that layout
     - FAIL on record only (figures moved), 28 passed
     - One run before it had failed hold in shift at FF by 1.0 ps (u_lane.u_fifo.mem[5][18] to
       u_loader.queue[1][18]/D) where the flow's extraction gave +1.5 ps: the extraction gap that
       sets the repair target.
   * - engine flow with the FIFO-word exception
     - 53.00% in the own check (the flow's own count, without taps, says 51.8%), no shift miss
       left to repair
     - The FIFO words' hold into the loader's queue is removed in shift, proved by the
       structural check.
   * - engine sign-off run (clock roots), ``--record``
     - SIGNOFF PASS, 28 passed
     - setup +124.1 ps at SS, hold +6.5 ps at FF, 95.0 mW, die 18,282 um2 (goal at most 18,300)
   * - top flow, tree balanced at the clock tree stage only
     - flat: the engines' registers +29 to +35 ps (SS) and +37 to +43 ps (FF) after the top's
     - The view's shortest and longest clock paths put the engines' mean 10 to 14 ps early, and
       the estimated wires put the top's registers about 20 to 35 ps late.
   * - top flow, balanced on the engine's measured insertion and again after extraction
     - flat: +4 to +11 ps (SS), +23 to +28 ps (FF)
     - One more chain buffer on each of the core_clk and cfg_clk chains, chosen for the smaller
       worse corner.
   * - top sign-off run on the same layout, bench during its rework
     - FAIL on record only (the layout changed since the recorded run), mutants open, 28 passed
     - constrained passes in shift: every register clock pin has a clock, the engines' pins
       included.
   * - top sign-off run (clock roots), ``--record``, bench of commit 906710b
     - SIGNOFF OPEN, 28 passed, open only on the pending mutant row
     - whole-level draw 23 of 30, control draw 17 of 20, coverage 93.5% and 93.5%

Flat timing of the hierarchy
----------------------------

The port budgets now count from the mean arrival at the top's own registers in both modes, as
the top's constraints and sign-off do (specification, Port reference). make check-flat-timing on
the layout of the top sign-off run (clock roots), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before: setup / hold
     - after: setup / hold
   * - func, SS
     - +61.6 / +17.5
     - +114.5 / +26.4
   * - func, FF
     - passed setup / -20.2 at ``m_axis_*``
     - +293.7 / +6.6
   * - shift, SS
     - +80.8 / passed
     - +357.3 / +26.4
   * - shift, FF
     - passed setup / -120.4 at ``scan_out[17]`` to ``scan_out[19]``
     - +648.1 / +6.6

Read against the flat mean of every register instead (a one-off copy of the check, not part of
the flow), the same layout gives -1.8 ps at ``m_axis_tdata[8]`` at FF in func and +1.4 ps in
shift, against -13.9 ps and -10.7 ps before the balance after extraction. The remaining gap is
the tree's: a buffer chain scales less from FF to SS than the engine's tree, so the engines stay
about 25 ps later than the top's registers at FF when SS is balanced.

In shift, the lane pins take ``scan_clk`` several hundred picoseconds before the core pins at
SS (lane FIFO word clocked at 299 ps against the loader's queue at 705 ps on the first layout).
Hold into the synchronizer first stages and from the FIFO words into the loader's queue is
removed in shift, and make check-sync-stages-engine proves on the routed netlist that each
first stage is out of the chains and read only at a scan flop's D pin (10 stages) and that
every FIFO-word reader is such a D pin (46 pins). The flat check leaves out hold at scan flops'
D pins in shift, as before.

Sign-off excerpts
-----------------

Engine sign-off run (clock roots)::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=32648 die_area_um2=18282 cell_area_um2=5615.1 power_mw=95.012
             setup_slack_ns=0.12414 hold_slack_ns=0.006539 exceptions=24 excepted_endpoints=248
    exceptions  note: not proved here, and so in need of the project's proof or assertion:
                constraints/ldpc_engine_shift_crossings.sdc:12, :17

Top sign-off run (clock roots)::

    constrained  clock/shift: 0 register clock pins have no clock
    slack        setup/func/SS: 0.13369 ns, u_parser.first_duration[0] to u_abort.nav_end[15]
                 output_hold/func/SS: 0.1093 ns, u_axis.queue[19] to m_axis_tdata[8]
    ir           drop/VDD: 1.5667 % (at most 2.3), 11 mV at u_engine3
                 drop/VSS: 1.646 % (at most 2.3), 11.5 mV at u_engine3
    electrical   slew/func/FF: worst g_lane_clock[1].u_lane_clock_mux.u_mux/A1 0.1372 ns (at most 0.32)
    levels       ldpc_engine: its own run says PASS on this GDS
    goals        die_area_um2 106210 (at most 106300)
    figures      power_mw=402.94 setup_slack_ns=0.13369 hold_slack_ns=0.009799 wire_length_um=1.2636e+05

The release figures come from the runs of the release record, on layouts rebuilt from one
commit.
