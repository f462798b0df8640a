====================
Sleep-interval power
====================

After an abort the top requests sleep until the NAV end, and ``core_clk`` keeps running through
it. Release 1.0 has no clock gate, so every register and macro of the top and of the four engines
is clocked through the whole sleep. Release 1.1 adds clock gates. The sign-off's power figures
come from the workload runs of each level, which have no sleep, and the top counts each engine
at the figure of the engine's own run. We therefore measure the sleep interval on its own, on
the 1.0 and 1.1 layouts, with the same script.

Window
======

The window is taken from the top bench's ``abort`` run (``+test=abort``) and is defined by two
events at the pins of ``ldpc_top``.

.. list-table::
   :header-rows: 1

   * - edge
     - event
     - condition
   * - start
     - first rise of ``rx_abort``
     - ``sleep_req`` is high after the same time step
   * - end
     - first fall of ``sleep_req`` after the start
     - ``rx_abort`` stays high, so the fall is the NAV end

A fall of ``sleep_req`` together with ``rx_abort`` is an ARM or a core reset, as the
specification's section on abort and sleep gives it, and is refused as an end. In the abort
run the window covers the first PPDU (set ``abort_other``, whose NAV ends 12 us after its ARM).
The run's second abort is ended by the next ARM and is not measured. Toggles in the time step
of the start are the starting state, and toggles in the time step of the end are counted.

Method
======

- The bench runs unchanged on the routed netlists of both levels, with the kit's cell models
  without specify blocks and the macro models, four-state from an unknown start with seed 1. A
  probe module beside the bench prints every edge of ``rx_abort`` and ``sleep_req`` and dumps
  the nets of the top and of each engine instance, but not the cells' own ports.
- ``flow/sleep_power.py activity`` finds the window in the dump, checks it against the probe's
  lines in the simulation log, and gives every cell pin and every port of the top the activity
  of its net over the window, as SAIF.
- ``flow/sleep_power.tcl`` links both netlists flat at the top, as the flat timing does, with
  each engine's SPEF under its instance and the top's functional constraints. It reads the
  typical libraries (LVT, RVT and the SLVT that repair uses) and the macros' Liberty, reads the
  SAIF under ``ldpc_top_tb/dut`` and reports the power of every leaf cell.
- ``flow/sleep_power.py report`` adds the cells up for the top's own cells and for each engine
  instance, each split into macros and other cells, and sets both layout sets side by side.

The macros' Liberty power is almost all internal power of their clock pins (1.345 pJ for each
edge on each clock pin of ``fakeregfile_128x64``), and the sign-off adds a fixed
``power.macro_mw`` for each macro instance from each level's limits. Both rest on the kit's
abstract macro views, so every figure that contains macro power is an estimate and is marked
(est.). The report gives the totals with and without the fixed adder.

Result
======

In the run of 1.0 against 1.1 (run record Sleep-interval power), the whole top sleeps at
13.0 mW of Liberty power on the 1.1 layouts against 309.7 mW on the 1.0 layouts, both
estimates. With the fixed adder it is 95.0 mW against 391.7 mW, of which 82 mW is the adder in
both.

Failures
========

The script stops with a message and a non-zero exit on any of these:

- a missing netlist, SPEF, dump, simulation log or power report,
- a simulation log that does not end with ``BENCH PASS``,
- no rise of ``rx_abort``, ``sleep_req`` low at the rise, no NAV end, a fall of ``sleep_req``
  together with ``rx_abort``, or an empty window,
- a window that is not among the probe's port events in the log,
- more than 1% of the pins on nets that toggle to or from an unknown value in the window,
- activity annotated on less than 95% of the pins,
- a line of the per-cell power report that it can't read, a missing power group, a macro
  without a row, or per-cell rows that differ from the design total by more than 0.5%.

``make sleep-power-bad-inputs`` runs four bad inputs on the layouts of this checkout, each of
which must be rejected for its own reason: a run with no abort (``+test=finish_together``), the
abort run's dump cut just before the NAV end, a simulation log whose ``BENCH PASS`` is replaced
by a failure, and activity read under the wrong scope. The unit tests beside the script check
the window and the counting on a small netlist and dump of their own.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target or variable
     - meaning
   * - ``make sleep-power``
     - both sets, then ``build/sleep_power/report.rst``
   * - ``BASELINE_LAYOUTS``
     - folder of the 1.0 layouts (``ldpc_engine/`` and ``ldpc_top/``, each with
       ``final.v`` and ``final.spef``); by default the release worktree below
   * - ``GATED_LAYOUTS``
     - folder of the layouts to compare, ``build`` by default
   * - ``make release-layouts``
     - a worktree of commit 56dce53 in ``build/release_1.0``, routed there with
       ``make route-top``
   * - ``make sleep-power-bad-inputs``
     - the bad inputs above

Limits
======

- The activity comes from a run without cell delays, so glitch power is left out, as in the
  sign-off.
- Registers that nothing writes after the start hold an unknown value through the window. They
  do not toggle, and their duty is taken as zero.
- Only the typical corner is measured, and only the top's abort run. The engines are measured
  inside the top, not in a run of their own.
