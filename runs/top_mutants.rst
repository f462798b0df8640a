Top mutant survivors and the proofs' time
=========================================

Release 1.2 leaves the top open on one row, ``ldpc_top:mutants:all``: the top bench catches 23
of the 30 mutants of the whole-level draw, and 26 are needed. The survivors are 4, 9, 11, 12, 20,
21 and 25. The verification document gave reasons for them that were worked out from the RTL and
not proved. This record gives what the sign-off command's own proofs did with them, with more
time allowed, and what proofs of the project's own, with far more time, show. No RTL, bench,
constraint or layout changed, and the draw is the same (no seed, no kept module).

The 1.2 run's logs
------------------

Read from the mutant group of the 1.2 top run (``mutants/mutants.csv``, ``mutants/runs/`` and
``mutants/proofs/``). For each survivor, after its bench runs passed, the command ran two analyses,
one after the other:

- a first analysis (files ``spreadN``: ABC's property-directed reachability on a model of the
  change; its logs hold the answers for mutants 17, proved, and 22, set aside), under a limit of
  53 s of processor time;
- the equivalence proof (signal correspondence, then ABC's ``dprove``) against the whole top, with
  macros cut out, under a limit of 20 s of processor time.

A log that ends empty was cut off by its limit: the prover writes its log only as it goes or at its
end, and an analysis that ended by itself (those of mutants 11, 17 and 22) left its verdict in the
log. The times are between the analyses' command files.

.. list-table::
   :header-rows: 1

   * - survivor
     - change (sign-off command's text, shortened)
     - first analysis
     - equivalence proof
   * - 4
     - engine 3, scoreboard: pending bit of posterior word 50 never set
     - 58 s, log empty: stopped at its limit
     - log empty: stopped at its limit
   * - 9
     - engine 1, output unit: last-beat flag of a beat that the last chunk fills exactly, stuck at 0
     - 54 s, log empty: stopped at its limit
     - log empty: stopped at its limit
   * - 11
     - engine 1, posterior bank 1, slice 0: read enable pin of the macro stuck at 1
     - 32 s to the next step; a difference found in frame 0 after 0.48 s, so not set aside
     - log empty: stopped at its limit
   * - 12
     - engine 2, layer control: the guard ``count != 0`` of the edge queue's pop stuck at 1
     - 55 s, log empty: stopped at its limit
     - log empty: stopped at its limit
   * - 20
     - engine 0, record queue: the counts left out of the core reset
     - 81 s, log empty: stopped at its limit
     - log empty: stopped at its limit
   * - 21
     - engine 1, bank manager: reset term of the older-bank flag's clear inverted
     - 76 s, log empty: stopped at its limit
     - log empty: stopped at its limit
   * - 25
     - top: the stream clock gate's enable stuck at 1
     - 55 s, log empty: stopped at its limit
     - log empty: stopped at its limit

The control draw's survivors 90 and 91 ended the same way (91's first analysis was still
working, at frame 8 after 38 s, when its limit came). Mutant 17 was proved by the first analysis in
under a second and replaced; mutant 22 was set aside by rule.

Patience
--------

The command's help gives ``patience = N`` for a large design, to multiply every tool's time-out.
The top's two configurations now set it to 10. The mutant group was run with it
(``signoff run eco/ldpc_top.toml --only mutants -j 7``), and once more with 30 from a copy of the
configuration, side by side:

.. list-table::
   :header-rows: 1

   * - patience
     - group time
     - whole-level draw
     - control draw
     - proof limits in the command files
   * - none (1.2 run)
     - 1,820 s (with the whole run)
     - 23 of 30, survivors 4, 9, 11, 12, 20, 21, 25
     - 18 of 20, survivors 90, 91
     - 53 s and 20 s
   * - 10
     - 672 s
     - 23 of 30, the same survivors
     - 18 of 20, the same
     - 53 s and 20 s
   * - 30
     - 669 s
     - 23 of 30, the same survivors
     - 18 of 20, the same
     - 53 s and 20 s

So in the sign-off command of this machine (version 1.6d) patience does not reach the mutant
proofs: each survivor's analyses again ran 53 s and stopped, and its proof stopped at 20 s, with
empty logs, as in 1.2. The help also says that a proof still undecided after about a minute is a
survivor, and that on a large design the set-aside analysis may not finish. The command's verdict
for each of the seven is therefore **survivor, proof undecided at its limit** (53 s first
analysis, 20 s equivalence proof, 73 s in all), and for 11 the first analysis found that the
change shows outside the macro's pins in its model.

Hung mutants. The four mutants that hang a run (10, 29, 101 and 107) are ended by the command's
limit on each run's processor time, not by the bench's watchdog. The command writes that limit
into each run's script from the run's own clean time (14 to 174 s at patience 10, the same at 30,
19 to 210 s in the 1.2 run). The watchdog fires at 1 ms of simulated time, which takes about
100 s at the bench's 10 us/s. Run by hand from its command file, mutant 10 ended on the processor
limit (signal 24) after 19.0 s, with no output. A longer patience therefore lengthens no hung run.

Continuous integration runs the same group (``make ci``, step ``top-function``, through
``signoff/ldpc_top.toml``, which sets the same patience); with the limits unchanged it takes the
same time as before.

Own proofs
----------

Since the command's proof cannot be given more time, ``tests/formal/mutant_proof.py`` proves a
survivor with as much time as it needs (``make check-mutant-proofs`` for those proved). It writes
the mutant into a copy of the RTL, reads both copies with Yosys, and builds a one-clock model of
each: functional inputs free in every cycle, resets included, every register starting at zero;
scan_en, test_mode and scan_in held at 0; a register behind a clock gate loading only when the
gate's enable is 1; each memory's read register loading a free value on each read (the same in
both copies), with its write pins and read address compared as outputs; registers of other clocks
cut, their outputs free and their inputs compared. At the top the engines are cut at their pins
the same way. Outputs count from the first clock edge on. Every cut gives the copies more freedom,
so a proof holds for the design, while a difference found may be one that no real input sequence
reaches. ABC's signal correspondence runs first, then property-directed reachability and bounded
model checking side by side, until one answers or the time is up.

The engine-level proofs cover the mutant in every engine, since they hold for any input sequence
at the engine's pins. Two mutants written for the check show that it finds a live change:
``live`` (the loader takes lane entries only to drop them) ends PROOF DIFFERS in frame 8, and
``live_top`` (engine 0's ready tied low) in frame 3. Both are bad inputs of
``make own-checks-bad-inputs``.

Not modelled: the asynchronous resets are read as synchronous (Yosys's ``async2sync``), the lane
clock's domain is cut rather than simulated, and a memory's read data is free rather than the
word written. The first two only add freedom at the cut; the third adds freedom to both copies
alike.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - survivor
     - sign-off command (1.2, patience 10 and 30)
     - own proof
     - time of own proof
   * - 4
     - survivor, undecided at its limits
     - undecided; bounded model checking found no difference in 38 frames
     - 2,700 s (45 min), then stopped
   * - 9
     - survivor, undecided at its limits
     - undecided; bounded model checking found no difference in 192 frames
     - 2,700 s (45 min), then stopped
   * - 11
     - survivor, undecided at its limits; the first analysis found a difference in frame 0
     - undecided; bounded model checking found no difference in 38 frames
     - 2,700 s (45 min), then stopped
   * - 12
     - survivor, undecided at its limits
     - equivalent, by signal correspondence (no register left)
     - 192 s, 163 s of it reading and modelling
   * - 20
     - survivor, undecided at its limits
     - undecided; bounded model checking found no difference in 25 frames
     - 2,700 s (45 min), then stopped
   * - 21
     - survivor, undecided at its limits
     - undecided; bounded model checking found no difference in 26 frames
     - 2,700 s (45 min), then stopped
   * - 25
     - survivor, undecided at its limits
     - equivalent, by signal correspondence (no register left)
     - 12 s at the top with the engines cut

No survivor was shown to differ, by the command or by an own proof, so none gave a new test to
write (the bench is unchanged, and so are its coverage and control figures). Since the command
replaced none, no replacement mutant was drawn. The top stays SIGNOFF OPEN on
``ldpc_top:mutants:all`` at 23 of 30.

The whole top run with ``patience = 10`` (``signoff run eco/ldpc_top.toml -j 4``, on the 1.2
layouts) ended SIGNOFF OPEN with 30 checks passed and only ``mutants`` open (23 of 30, control 18
of 20; the mutant group took 2,756 s at 4 cores), coverage passing, and the same timing and power
figures as release 1.2 (setup +116.6 ps, hold +9.9 ps, 193.96 mW).

The equivalence checker of the flow was tried on mutant 12 at the engine (the RTL's reference
against a synthesized netlist of the mutant copy, registers free, compared after the reset). It
refuses a reference as candidate. With the netlist it ended INCONCLUSIVE (exit 2) when its
900 s budget ran out: it found no relation between the registers, and no trace. The own proof
above, with open tools, therefore stands for this step.
