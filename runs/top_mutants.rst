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

These proofs are an analysis behind the reasons that the verification document gives for the
survivors, not a sign-off check: the sign-off command's verdict on each mutant is the one that
counts, and ``make signoff`` and ``make ci`` do not run them. ``make mutant-proofs`` runs the
proofs of the four survivors proved and the four live mutants below, which the proofs must find.

Since the command's proof cannot be given more time, ``tests/formal/mutant_proof.py`` proves a
survivor with as much time as it needs. It writes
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
``live_top`` (engine 0's ready tied low) in frame 3. Both are live mutants of
``make mutant-proofs``.

Not modelled: the asynchronous resets are read as synchronous (Yosys's ``async2sync``), the lane
clock's domain is cut rather than simulated, and a memory's read data is free rather than the
word written. The first two only add freedom at the cut; the third adds freedom to both copies
alike.

Unread-state and pair proofs
----------------------------

The miter leaves 4, 9, 11, 20 and 21 undecided, so two further methods of
``tests/formal/mutant_proof.py`` were written for them.

- Unread state. Each of 4, 9 and 21 changes a value that the design reads only in one state: the
  older-bank flag of 21 is read only when both banks are FULL; the pending bit of word 50 (4)
  only when it is set while the scoreboard checks word 50; the last-beat condition of 9 is the
  state itself (a full beat made by the last chunk with a fill sum of 64). The mutant's copy runs
  exactly as the design as written until the first cycle in that state, so if the design as
  written never reaches it, no output can differ. The method builds the engine's one-clock model
  of the design as written (the same model as above), marks the state, and runs ABC's gate-level
  abstraction to a fixed depth of 220 frames, then property-directed reachability on the
  abstraction, beside bounded model checking of the full model. The abstraction only frees more
  of the model, so a proof on it holds for the design; a trace on it may not be real.
- Pair. Mutant 20 lies in the record queue alone. The queue and its mutant copy run side by side
  in a wrapper (``tests/formal/record_queue_pair.sv``) with every input free, which asserts equal
  outputs in every cycle together with invariants: equal pointers, fill, kinds and banks, the
  fill within the depth, the tail at the head plus the fill, and equal counts in every entry
  between head and tail. Yosys's temporal induction proves all of them from a start of zeros.
  With free inputs the proof holds in every instance of the queue.

Live mutants (``make mutant-proofs``): ``live_queue`` (entries appended with a count of 2)
ends PROOF DIFFERS, with the claim alone failing within 8 frames; ``live_unread`` (a bank
LOADING, claimed unreachable) ends with the state reached in frame 10 (65 s). A false invariant
in a copy of the wrapper (fill at most 7) ended PROOF UNDECIDED, the claim alone holding for 8
frames; that copy is not kept.

Runs, at one thread per engine, on this machine:

.. list-table::
   :header-rows: 1

   * - survivor
     - method
     - result
   * - 20
     - pair, 20 assertions
     - PROOF EQUIVALENT by induction in 2 s
   * - 21
     - unread state (both banks FULL)
     - PROOF EQUIVALENT in 1,193 s: the abstraction took 1,112 s to its 220 frames (16 of them
       stable), and reachability proved the state unreachable on it in 10 s
   * - 4
     - unread state (pending bit 50 set while word 50 is checked), tried by hand on the same
       model with the same ABC commands, but with a 900 s limit on the abstraction in place of
       its depth
     - undecided: the abstraction reached frame 29 only, and reachability on it found a trace in
       frame 43 that may not be real; bounded model checking of the full model, stopped after
       about 35 minutes, had found no trace
   * - 9
     - unread state (the condition itself), the same way
     - undecided: abstraction to frame 81, a trace on it in frame 108 that may not be real;
       bounded model checking of the full model, stopped after about 35 minutes, had found no
       trace
   * - 11
     - not tried with either method
     - the read data that the stuck enable changes (a read in reset and flush cycles) is loaded
       by the decoder's free-running posterior register, and what then reads it is deep in the
       pipeline, so no single unread state was found to name

A second try at 4 and 9 ran the same method from the project's script (the unread states
above given to it by hand, not kept in it) with the abstraction allowed 300 frames and 88 minutes,
side by side. Neither abstraction reached its depth: 9's stopped at frame 189 (20 of them
stable) and reachability on it found a trace in frame 212 that may not be real; 4's stopped at
frame 31. Bounded model checking of the full model found no trace into either state, in 223
frames for 9 and in 113 for 4. Both stay undecided.

An earlier try at 20 ran the miter on the record queue alone (280 registers): it was undecided
after 900 s (no difference in 15 frames), since the counts outside the window differ between the
copies and no simple correspondence covers that; the pair's window invariant does.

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
     - undecided; bounded model checking found no difference in 38 frames; the unread state
       undecided as well
     - 2,700 s (45 min), then stopped; unread state 900 s
   * - 9
     - survivor, undecided at its limits
     - undecided; bounded model checking found no difference in 192 frames; the unread state
       undecided as well
     - 2,700 s (45 min), then stopped; unread state 900 s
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
     - miter undecided (no difference in 25 frames); **equivalent** by the pair proof
     - miter 2,700 s, then stopped; pair 2 s
   * - 21
     - survivor, undecided at its limits
     - miter undecided (no difference in 26 frames); **equivalent** by the unread-state proof
     - miter 2,700 s, then stopped; unread state 1,193 s
   * - 25
     - survivor, undecided at its limits
     - equivalent, by signal correspondence (no register left)
     - 12 s at the top with the engines cut

So own proofs show that four of the seven survivors (12, 20, 21 and 25) change no output from
any input sequence; the sign-off command's verdict on each is still survivor, undecided at its
limits, and the command has no way to take an own proof. No survivor was shown to differ, by the
command or by an own proof, so none gave a new test to write (the bench is unchanged, and so are its coverage and control figures). Since the command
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

The engine, unchanged since release 1.2, was run again (``signoff run eco/ldpc_engine.toml -j 8``
on the ECO's layouts, 13 minutes): SIGNOFF PASS with 30 checks passed, mutants 28 of 30 and 17 of
20, coverage 97.6% of lines and 97.2% of branches, setup +130.0 ps and hold +2.1 ps, as in 1.2.
The locked limits in ``signoff/`` are byte for byte those of the lock.

On the ECO's layouts, with the proofs above in place, ``make own-checks`` passed 17 of 17 (the
mutant proofs: 12 in 203 s, 20 in 1 s, 21 in 1,453 s beside the other proofs, 25 in 15 s), and
``make own-checks-bad-inputs`` rejected all 31 bad inputs, the four of the mutant proofs
included. The test command on a clean clone passed 9 of 9 in 841 s.

The proofs as an analysis outside the sign-off
----------------------------------------------

Since commit 6517833 the proofs are not own checks: ``make own-checks`` runs the 16 checks of the
specification and ``make own-checks-bad-inputs`` their 27 bad inputs, and neither ``make signoff``
nor ``make ci`` runs a mutant proof. ``make mutant-proofs`` runs the proofs of 12, 20, 21 and 25
side by side (``--seconds 3600`` each in the two runs below, 7,200 since), then the four live
mutants one after the other (``--seconds 900`` each), and fails unless each survivor ends PROOF
EQUIVALENT and each live mutant is found. The figures above (17 of 17 own checks, 31 bad inputs)
are those of the own checks before that commit.

``make mutant-proofs`` at commit 6517833, in the working checkout, beside the clean clone's
``make signoff`` on the same machine (``release.rst``), passed in 76 minutes:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 12
     - PROOF EQUIVALENT, 499 s, by signal correspondence
   * - 20
     - PROOF EQUIVALENT, 4 s, by induction on the pair
   * - 21
     - PROOF EQUIVALENT, 3,625 s, the state that reads the change is unreachable
   * - 25
     - PROOF EQUIVALENT, 33 s, by signal correspondence
   * - live (engine miter)
     - found: PROOF DIFFERS in frame 8, 538 s
   * - live_top (top miter)
     - found: PROOF DIFFERS in frame 3, 39 s
   * - live_queue (pair)
     - found: the claim alone fails within 8 frames, 7 s
   * - live_unread (unread state)
     - found: the design as written reaches the state in frame 10, 315 s

A weakness shows in 21. With the machine loaded, its gate-level abstraction did not reach its
fixed depth of 220 frames: it stopped at its time limit in frame 217, with a 13-stable
abstraction, and reachability proved the state unreachable on that abstraction in 19 s. A proof
on any abstraction holds for the design, so the verdict stands, but the run did not repeat the
abstraction exactly.

``make mutant-proofs`` was then run again at the same commit, alone on the machine, and passed in
71 minutes (4,258 s): 12 in 387 s, 20 in 4 s, 21 in 3,550 s and 25 in 33 s, each PROOF EQUIVALENT,
and the live mutants found as before (``live`` in frame 8 in 466 s, ``live_top`` in frame 3 in 37
s, ``live_queue`` in 8 s, ``live_unread`` reaching the state in frame 10 in 192 s). The abstraction
of 21 reached its 220 frames in 3,358 s with a 16-stable abstraction, as in the first proof of 21,
and reachability proved the state unreachable on it in 21 s. That is three times the 1,112 s that
the first proof's abstraction took, and within 73 s of the ABC limit that the 3,600 s budget left
it. So the target now gives each survivor's proof 7,200 s (the budget only, not the method), so
that the abstraction of 21 reaches its fixed depth and the proof repeats exactly; this budget has
not yet been run.

The draw of the repaired RTL
----------------------------

The RTL after release 1.2 changes the top's data path and reset flags and the engine's loader
(``repairs.rst``). Its top run (``make signoff`` at 33487c8) caught 23 of the 30 whole-level
mutants and 18 of the 20 control mutants, with the same seven mutations surviving, now numbered
4, 9, 11, 12, 19 (the record queue's counts, 20 before) and 20 (the older-bank flag, 21 before),
and 25. ``make mutant-proofs`` ran once on this RTL in the working checkout, beside the sign-off
runs, with the proofs renamed to the new numbers:

::

    12: PROOF EQUIVALENT (203 s, by signal correspondence)
    19: PROOF EQUIVALENT (1 s, by induction on the pair)
    20: PROOF EQUIVALENT (7217 s, the state that reads the change is unreachable)
    25: PROOF UNDECIDED (7200 s, no difference in 17 frames)
    FAIL mutant 25 is not proved
    rejected mutant_proof_engine: PROOF DIFFERS (frame 8, bmc, 226 s)
    rejected mutant_proof_top: PROOF DIFFERS (frame 3, bmc, 20 s)
    rejected mutant_proof_pair: PROOF DIFFERS (the claim alone fails within 8 frames, 3 s)
    rejected mutant_proof_unread: PROOF UNDECIDED (84 s, the design as written reaches the state that reads the change, in frame 10)
    every live mutant found

The target therefore fails. The proof of 25 at the top took 33 s on the 1.1 RTL; on this RTL
the miter keeps 5,574 registers after correspondence and reached 17 frames in its two hours.
The cause was not looked into. The proof of 20 ended 17 s past its limit with a verdict, so it
is at its budget on this machine beside other runs.
