=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through it and
reported the faults they could show. A second review of the top's behaviour
followed and settled six further cases. One more finding came up when the RTL
was written, four more in the review of the change of the clock roots, four in the
review of the clock gating of release 1.1, and three in the review of scan capture
for release 1.2. Every finding is below with its failing case, its severity, the
fix now in the specification, and the test or run that is to cover it.

Engine bench runs are prefixed ``engine``, top bench runs ``top``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - An HE PSDU of about 1.6 MB needs a 19-bit offset, and with length, EOF
       and CRC a record is 35 bits. EOF padding adds about 250 zero-length
       delimiters, 314 records in all, and two delimiters can share a
       64-bit beat. The 256 x 32 RAM overflows.
     - medium
     - Record only nonzero lengths, offset modulo 2^16 in 4-octet units, count
       padding in PAD_COUNT, parse 32 bits a cycle, flag REC_OVERFLOW past
       256 records.
     - top ``long_ampdu``
   * - 2
     - The early stop compares HD(P_new) with HD of P as read, 12 to 31 cycles
       later. Q fills 189 of the FIFO's 192 bits and R_old is gone, so the old
       hard decisions have nowhere to go.
     - medium
     - A 27-bit FIFO of flops beside the variable-message FIFO, counted in the
       cell estimate.
     - engine ``codes``, ``late_flip``, ``no_early``
   * - 3
     - At PPDU start four engines finish within a few cycles and two share a
       reorder macro. The collect lowers ``dec_ready``, the engine sees it a
       cycle later and has launched one or two beats with nowhere to go.
     - medium
     - A skid buffer for each engine that holds the beats still allowed when
       ``dec_ready`` falls, engines 0 and 1 on the first macro and 2 and 3 on
       the second. The review's two entries became four (finding R1).
     - engine ``dec_ready_low``, top ``finish_together``
   * - 4
     - ``rst_core_n`` alone at wr = rd = 5. The write side runs on to 7 while
       the read side clears to 0, so seven stale entries are read after the
       release and a stale marker starts a phantom codeword.
     - high
     - The FIFO resets as a whole, and the read side leaves reset only after
       the write side has acknowledged.
     - engine ``core_reset``, top ``resets``
   * - 5
     - A lane reset just before a marker, or a marker in the first lane cycle
       after the release, loses codeword n. Engine K's next record is taken
       for n and the drain waits at the end of the PPDU.
     - high
     - A lane reset during an armed PPDU ends it with TLAST and the error
       flag and discards records until the next ARM. The first lane edge
       taken after the release is specified.
     - engine ``lane_reset``, top ``lane_marker``, ``resets``
   * - 6
     - An overrun on a 1944-bit rate-5/6 codeword removes 1,620 bits, which is
       4 mod 8 and 96 mod 127. Every later octet is misaligned and the
       descrambler is out of phase.
     - high
     - The drain sends filler for the codeword's data bits, flagged in
       ``tuser[0]``.
     - engine ``overrun``, ``truncation``, top ``overrun_trunc``
   * - 7
     - Codeword 0 fails after six iterations with the delimiter intact. The
       CRC-8 passes but Address 1 and Duration bit 14 are wrong, and the
       station sleeps through its own frame.
     - medium
     - Abort only when every codeword holding the delimiter, Duration and
       address converged and none was dropped. No sleep for a Duration with
       bit 15 set.
     - engine ``fail``, top ``fail_first``
   * - 8
     - A beat waiting on TREADY when ``rst_core_n`` asserts, or a read taken
       just before ``rst_cfg_n``, leaves the peer with no TLAST or no RVALID.
     - medium
     - ``rst_core_n`` is the ARESETn of the AXI4-Stream and ``rst_cfg_n`` that
       of the AXI4-Lite, shared with the peer.
     - top ``resets``, with the bench's peer models reset alongside
   * - 9
     - On 91 x 150 um, 3,400 um2 of cells reads 78% when the macros count.
       On the basis of cells over the core less the macros, scan adds 11 to
       13% and hold repair on 1,512 macro inputs more, 59 to 68%. No check
       reads the 53% as planned.
     - high
     - The basis is stated and measured on the routed engine by our own
       script. The engine was first sized from the scan-swapped netlist
       plus about 20% (106.056 x 177.12 um, 49.5% routed) and then reduced
       to 104.49 x 174.96 um, 52.82% routed (engine sign-off run).
     - ``flow/check_floorplan.py``, own check ``check-clocks-engine``
   * - 10
     - M6 and M8 both run horizontally, so the top's M8 meets an engine's M6
       pin only where two straps of one net happen to overlap.
     - medium
     - Vertical M7 straps over the engines.
     - sign-off ``ir`` at the top
   * - 11
     - At about 2.5 W/mm2 the top's mesh from bumps 50 um apart takes most of
       the drop, while a block's own drop is small. A split that gives the
       engine the larger share leaves the top short.
     - medium
     - 0.7% in the engine and 2.3% at the top, with the M9 strap points under
       each 16 um pad as the sources.
     - sign-off ``ir`` at both levels
   * - 12
     - Processor groups running north to south cannot each meet one macro of
       each bank stacked north to south, and three FIFO macros side by side
       (100.8 um) do not fit across a 91 um engine.
     - medium
     - Three rows of nine lanes, each row with one macro of each bank, one FIFO
       macro in a third west column and one check-record RAM centred on it.
     - ``flow/check_floorplan.py``
   * - 13
     - The sign-off cell ceilings (46,000 and 22,000) are twice the planned
       counts.
     - none
     - No change to the ceilings. They bound the synthesized count, because
       synthesis settings alone move it by half. The trial syntheses gave
       32,103 cells for the engine and 10,263 for the top, both within them.
       The specification keeps the planned 23,000 and 11,000 beside these
       figures, and the floorplan is sized from the measured area.
     - no test needed

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - A
     - The first delimiter fails its CRC and the search locks onto 4 octets of
       payload that pass CRC and signature by chance. Its "Address 1" is
       random and the station aborts its own frame. With codeword 0 failed,
       the descrambler seed is wrong and every octet is garbage.
     - high
     - Abort only on the delimiter at offset 0, reached from the PSDU start
       with no earlier failure or search, and only with codeword 0 (SERVICE)
       converged.
     - top ``fail_first``, ``crc_resync``
   * - B
     - The abort gates the data path while the closing TLAST beat waits on a
       low TREADY. The beat is never accepted and the MAC waits for ever.
     - high
     - The axis and what feeds its closing beat stay clocked until the TLAST
       beat is accepted. The RTL has no clock gates yet, so this holds because
       no clock stops.
     - top ``abort``, ``sleep_hold``
   * - C
     - Software arms PPDU n+1 while the last codewords of PPDU n are still in
       the engines. A late record of the old PPDU is taken as the new
       codeword 0, and the old packet never gets TLAST.
     - high
     - The ARM closes the old packet with TLAST and the error flag, and beats
       are discarded until the engines' flush has taken effect.
     - engine ``arm_abort``, top ``rearm``
   * - D
     - ``rst_core_n`` alone while software polls STATUS or reads records. The
       logic behind the register is in reset and the read returns data of no
       meaning, or no answer.
     - medium
     - While the core domain is in reset, STATUS.CORE_RESET is set and
       accesses that need the core answer SLVERR. A record read completes
       with SLVERR when the configuration side sees the reset before its
       record arrives, and otherwise with OKAY and the record.
     - top ``resets``, ``addresses``
   * - E
     - Against an ideal clock at the pin, a stream output launched after
       about 480 ps of insertion plus the clock-to-output cannot meet a 400 ps
       output delay in a 1,000 ps cycle, although the MAC's registers see the
       same insertion.
     - medium
     - The ``core_clk`` port budgets are measured from the mean clock arrival
       at the port registers, and the integration notes say so.
     - sign-off timing of the top (port budgets)
   * - F
     - After a CRC failure the search runs over more than 256 kB without a
       record, and the next offset wraps past 2^16 units. Software cannot
       tell how many times it wrapped.
     - medium
     - A marker record (length 0, current offset) is written when 65,535
       four-octet units have passed without a record.
     - top ``long_ampdu``, ``crc_resync``

Found in the RTL
================

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With the two-entry skid buffer of finding 3, the collect can set
       ``dec_ready`` for a cycle only when the fill plus the two earlier
       values of ``dec_ready`` is at most 1. After one cycle of permission
       the next two cycles are refused, so an engine's output is throttled to
       a third of the rate. No beat is lost, but a 26-beat record takes about
       78 cycles in place of 26 and keeps its bank that long.
     - medium
     - Four entries for each engine. ``dec_ready`` for a cycle is set only
       when the fill plus this and the last cycle's ``dec_ready`` is at most
       3, which lets an engine send one beat every cycle.
     - top ``finish_together``

Change review: clock roots
==========================

After the first full pass the top's sign-off found the engines' ``core_clk``
pins without a clock in shift, because each engine selected ``scan_clk`` with
its own muxes. The scan clock is now selected at the top's clock roots
(specification, Clocking). The change was reviewed against the requirements
and the design as built, with cases worked from the run records of the first
pass and nothing run for the review. It gave four findings, and a remark that
the change alone does not make the top's sign-off time the scan paths through
the engines. That remark is answered by writing the engine's view with
``scan_en`` free and the scan ports' arcs kept, and by the flat check in shift.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 14
     - Nothing bounds the skew between an engine's two clock pins in shift.
       ``core_clk`` reaches the pin through the top's mux and trunk, and
       ``lane_clk`` through its lane mux beside the pins, much earlier. The
       engine's own shift run times both pins at the same instant, so flat
       the lane-to-core paths into the synchronizer first stages lose their
       hold by some tens of picoseconds at FF.
     - high
     - A first stage is out of every chain and its only reader is a scan
       flop that takes SI in shift, so its hold is removed in shift in the
       engine's shift constraints and in the flat check. The same holds for
       the FIFO words into the loader's queue. A structural check proves both
       rules on the routed netlist, and three bad netlists are rejected. The
       fallback of delaying ``scan_clk`` into the lane muxes was not needed.
     - ``make check-sync-stages-engine``, ``make check-flat-timing`` in
       shift at SS and FF
   * - 15
     - The flat output-port hold miss moves into shift. Once ``scan_clk``
       runs through the same trunk as ``core_clk``, the flat shift reference
       takes in the engines' registers as the functional one does, so
       ``m_axis_*`` and ``s_axil_*`` lose hold at FF in shift.
     - medium
     - The port reference is the mean arrival at the top's own registers in
       both modes (specification, Port reference), the flat check counts from
       it, and the top's delay chain balances the top's and the engines'
       registers over SS and FF. The list of misses was rebuilt from a new
       flat run.
     - ``make check-flat-timing`` in both modes at SS and FF
   * - 16
     - The engine's ``test_mode`` pin has no reader once the muxes leave, so
       its case analysis matches no path and the structure check flags an
       unread input.
     - low
     - ``test_mode`` left the engine's ports, both engine constraint files
       and the inserted-port entry.
     - engine sign-off checks ``design``, ``structure`` and ``exceptions``
   * - 17
     - The top's floorplan has no legal site for a lane mux beside the lane
       pins. The south margin is a fence for the lane buffers only, and the
       pin placement stops on a ``lane_clk`` pin that a port does not drive
       alone.
     - low
     - Each lane mux takes the place of the lane clock's buffer in the fence,
       on the line from the port to the engine pin, and the pin placement and
       the floorplan check look through the mux.
     - ``make check-top-floorplan``, ``make check-clocks-top``

Change review: clock gating (release 1.1)
=========================================

Release 1.0 had no clock gate, although the plan gates the engines and the
data path during sleep. The plan's clock gating was reviewed against the
requirements and the 1.0 run records before the RTL was written, with nothing
run for the review. It gave four findings, and three lesser points that the
plan took in: a gate on a macro clock pin is sized and placed beside the pin
and its delay counted, register-level gates pay for the gates in the 1.0
outline, and the sleep interval is measured by our own script because neither
power workload has a sleep.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 18
     - With the delimiter record RAM behind the data path gate, a read of a
       record after TLAST, or during sleep after an abort, gets no RAM edge:
       the slave returns the word the RAM put out last, or never answers.
     - high
     - The record RAM has its own gate in its wrapper, enabled by a parser
       write or an AXI4-Lite read, and the record window, counters and STATUS
       are outside the data path gate.
     - every top run reads the records back after the packet has closed, the
       abort runs after the NAV end; top bench of release 1.1
   * - 19
     - If the lane FIFO's write side stores every lane cycle, "FIFO not empty"
       keeps the loader awake between PPDUs and through sleep. If it stores
       only codeword data, the last column's queued words are never written
       and a lone codeword never decodes.
     - medium
     - The loader is awake from an entry with a marker at the FIFO head until
       the codeword's last word, queue included, is in the bank. The ungated
       read side pops and drops unmarked entries outside a codeword.
     - engine ``latency`` (one codeword alone) and the decode-cycles figure
       (2,048, as in 1.0); loader duty in ``make gate-duty``
   * - 20
     - After an abort a codeword finished by another engine stays in its
       slot, so "a filled slot is pending" keeps the top's data path clocked
       through sleep.
     - medium
     - At an abort the collect clears its skid entries and slot flags and
       drops engine beats until the next arm, as after a lane reset.
     - top ``abort`` and ``sleep_hold``; the data path gate closes 2 cycles
       after ``rx_abort`` there; the sleep-interval power script
   * - 21
     - A codeword truncated while the output unit is idle, or dropped for
       overrun as the last of a PPDU, leaves no bank waiting for output, so
       its empty record waits or is never sent and the stream gets no TLAST.
     - medium
     - The output enable includes "a dropped or truncated codeword waits to
       be reported".
     - engine ``truncation`` and ``overrun``, top ``overrun_trunc``

Change review: scan capture (release 1.2)
=========================================

Release 1.1 timed func and shift only. In capture every register takes
``scan_clk`` through the root muxes, so the lane and core clocks of an engine,
asynchronous in func, become one clock whose two pins the top reaches at
different times. The plan's scan capture change (a delay on the ``scan_clk``
branch to each lane root mux, made as an ECO of the 1.1 top) was reviewed
against the requirements and the 1.1 figures, with nothing run for the review.
It gave three findings. The review also noted that in capture ``cfg_clk`` and
``core_clk`` take ``scan_clk`` from muxes side by side, as in shift, which 1.1
already times.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 22
     - The lane muxes select on ``test_mode``, so the delay retimes shift
       too. A chain link from a ``core_clk`` flop into a ``lane_clk`` flop
       has no lockup latch and, with the pins balanced, loses the lead that
       kept its hold in 1.1.
     - high
     - Every chain link between the two domains is listed from the stitched
       netlists. Each engine has one lane-to-core link, through its lockup
       latch, and none from core to lane, since stitching puts each chain's
       lane flops first. No second mux and no engine ECO are needed.
     - ``make check-chain-links-engine`` and ``-top`` (bad input: a bypassed
       lockup latch, and the pytest netlists); flat shift at SS and FF; the
       shift simulation through every chain on the ECO's netlists
   * - 23
     - One source latency on the engine's ``lane_clk`` cannot be right at
       both corners, so a lane-to-core reader that fails on the die can pass
       the engine's own capture check at the other corner.
     - medium
     - The engine's test-mode constraints name the lane pin as a clock of
       its own with a source latency for each corner, the earliest and
       latest pin difference over the four engines as measured on the ECO's
       top. The value file is checked against a new measurement.
     - engine sign-off in capture and shift at SS, TT and FF;
       ``make check-capture-clocks``; flat capture at SS and FF
   * - 24
     - In capture each synchronizer's second stage loads the first stage's
       value, which the first stage took at the last shift edge without a
       hold check, so a pattern that predicts the second stage can fail on a
       good die.
     - medium
     - The first stages were timed in shift with the pins balanced. 34 of
       the 40 miss hold at FF (by up to 32 ps flat), because their data
       comes straight from a register of the other tree and the two trees
       share only the ``scan_clk`` port. The shift exception keeps the first
       stages and drops the FIFO-word readers, which now meet hold. Pattern
       generation treats each first stage as unknown after a shift.
     - flat shift without the first-stage exception (run record of scan
       capture); ``make check-sync-stages-engine``; integration notes

Smaller points
==============

These were taken into the specification without a separate finding.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - point
     - test or run
   * - A sub-layer holds checks j + m·k, not consecutive checks.
     - engine ``codes``
   * - A lane carries at most one 1944-bit codeword every 2,500 ns, and its
       clock runs continuously.
     - engine ``overrun``
   * - ``ctl_arm`` and ``ctl_abort`` flush the loader, the FIFO's read side
       and held codewords.
     - engine ``arm_abort``
   * - ``core_clk`` keeps running during sleep. No sleep for a Duration with
       bit 15 set or a NAV end already past.
     - top ``sleep_hold``
   * - Clock-gate enables include the synchronous reset.
     - engine ``core_reset`` and ``lane_reset``, top ``resets`` (release 1.1)
   * - The 1.0 ns bound covers the FIFO data words and the reset flags too.
     - sign-off clock-domain crossing check at both levels
   * - The decode schedule orders the columns within each layer to meet
       2,350 cycles, and its tables are committed with the model.
     - the printout of ``model/schedule.py``, engine ``latency``
   * - ``coded_mbps`` is measured over a steady-state window, and each figure
       is printed only by the run that measures it.
     - top ``workload``
