Sleep-interval power
====================

The sleep interval of the top's ``abort`` run was measured with ``make sleep-power`` twice, on
four threads a tool:

- the release 1.0 layouts as both sets (``GATED_NAME=1.0``), at commit e74d317 with the new
  files not yet committed, to show that the script runs end to end and repeats itself,
- the 1.0 layouts against the 1.1 layouts, at commit ff07500 with the same files.

The 1.0 layouts are the release build's, and their DEF files have the SHA-256 that the release
sign-off runs record (b9cb5155... engine, 135d89b0... top). The 1.1 netlists and SPEF were
copied from the build of the "engine sign-off run, clock gating" and the "top sign-off run,
clock gating" (DEF 732e0017... engine, 5bfc86ef... top). The release worktree target
(``make release-layouts``) was not run for these two runs. It was run later, for the run on the
layouts of commit 8e5c031 below and in the release run of release 1.1 (``release.rst``), and
rebuilt the 1.0 layouts from commit 56dce53 with the release's DEF files.

Window
------

The window is the same on both layouts, from the rise of ``rx_abort`` to the fall of
``sleep_req`` with ``rx_abort`` still high::

    1.0: sleep window 1751.510 ns to 12089.510 ns (10338.000 ns), 703835 pins written, 0 on nets
         not dumped, 0 on constants, 9974 held unknown, 966 toggling to or from unknown
    1.1: sleep window 1751.510 ns to 12089.510 ns (10338.000 ns), 639292 pins written, 0 on nets
         not dumped, 0 on constants, 7304 held unknown, 0 toggling to or from unknown

The layout tool annotated every pin of both designs. The pins held unknown through the window
sit on registers that nothing writes after the start (the engines' check-node sign registers,
the top's axis queue words) and on the read data of macro words never written, and they do not
toggle. In 1.0 the 966 pins that toggle to or from unknown (0.14%) are at the top: the axis
queue registers written for the closing beat, the logic behind them and the 64 bits of
``m_axis_tdata``, with 13 pins in ``u_engine3``.

Figures
-------

Typical corner, mW, the average over the window. Every figure with macro power is an
estimate, because it rests on the kit's abstract macro views. The fixed adder is the sign-off's
``power.macro_mw`` for each macro instance: 4.00 mW at the top and 19.50 mW an engine, the same
on both layouts.

.. list-table::
   :header-rows: 1

   * - part
     - cells 1.0
     - cells 1.1
     - Liberty total 1.0 (est.)
     - Liberty total 1.1 (est.)
     - with adder 1.0 (est.)
     - with adder 1.1 (est.)
     - 1.1/1.0 with adder
   * - top, own cells and macros
     - 5.073
     - 1.317
     - 18.910
     - 1.706
     - 22.910
     - 5.706
     - 0.249
   * - ``u_engine0`` to ``u_engine2``, each
     - 14.649
     - 1.270
     - 72.685
     - 2.822
     - 92.185
     - 22.322
     - 0.242
   * - ``u_engine3``
     - 14.653
     - 1.272
     - 72.690
     - 2.825
     - 92.190
     - 22.325
     - 0.242
   * - whole top with its engines
     - 63.672
     - 6.398
     - 309.656
     - 12.996
     - 391.656
     - 94.996
     - 0.243

The macros' Liberty power falls from 245.98 to 6.60 mW, which is now almost all their leakage
(6.57 mW), because the port gates stay closed through the sleep. The standard cells fall from
63.67 to 6.40 mW. Without the fixed adder the whole top sleeps at 4.2% of its 1.0 power. With
it the ratio is 0.243, and 82 of the 95.0 mW left are the adder, which is the same whether a
macro is clocked or not. In 1.0 an engine slept at 92.2 mW, against the 95.0 mW of its own
workload run, so without gates the sleep saved almost nothing.

Both sets of the 1.0 against 1.0 run came out the same to the last digit.

The decoder's shared control was then split into four gates in the RTL (``clock_gating.rst``),
and ``make sleep-power`` was run once more, on the layouts of commit 8e5c031 with the 1.0
layouts rebuilt from commit 56dce53 (``make release-layouts``, whose DEF files have the release's
SHA-256). The window and the 1.0 set are unchanged, and 1.1 gave::

    whole top with its engines       1.1     6.401          6.598        12.999
    u_engine0                        1.1     1.270          1.552         2.823
    top, own cells and macros        1.1     1.311          0.389         1.700
    whole top with its engines         82.00      391.656       82.00       94.999   0.243

Run time and memory
-------------------

The 1.0 against 1.0 run took 348 s for both sets, with a peak of 1.4 GB (the layout tool). One
set takes 80 to 95 s for the gate-level run with the net dump (641 MB of VCD for 1.0, 414 MB
for 1.1), 39 to 91 s for the activity script and 10 to 14 s for the layout tool. The 1.0
against 1.1 run reused the 1.0 set and took 146 s.

Bad inputs
----------

``make sleep-power-bad-inputs`` rejected every case, on the 1.0 layouts and again on the 1.1
layouts (the lines below are the 1.0 run's)::

    rejected sleep_no_abort: sleep power: build/sleep_power/bad_inputs/no_abort/sleep.vcd: no rise of rx_abort, so the run has no abort
    rejected sleep_cut_short: sleep power: build/sleep_power/bad_inputs/cut/sleep.vcd: no NAV end (fall of sleep_req with rx_abort high) after the abort at 1751.510 ns
    rejected sleep_bench_failed: sleep power: build/sleep_power/bad_inputs/bench_failed/simulation.log does not end with BENCH PASS
    rejected sleep_few_annotated: sleep power: 1.0: activity annotated on 0.3% of 703835 pins, at least 95.0% needed
    every sleep power bad input rejected

The unit tests beside the script (``tests/power/test_sleep_power.py``) check the window, the
counted toggles and high time on a small netlist, and the rejection of an ARM that ends the
sleep, a dump cut short, a failed run, a log that does not match the dump, unknown toggles over
the limit, and per-cell reports that are short, unparsed or missing a macro.

Not checked
-----------

- Glitch power, since the activity comes from a run without cell delays.
- Any corner but the typical one, and any run but the top's abort run.
