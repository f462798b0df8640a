============
Verification
============

Each level has one self-checking testbench, written from the specification
and the interface document and not from the RTL. The engine bench
(``ldpc_engine_tb``) drives one ``ldpc_engine`` from its lane and control
pins and checks every ``dec_*`` beat. The top bench (``ldpc_top_tb``) drives
the whole block from its pins: AXI4-Lite on ``cfg_clk``, the four lanes, and
an AXI4-Stream sink on ``core_clk``. Expected results come from the model's
vector sets in ``tests/cases/`` (formats in the vectors document), and every
comparison is bit for bit.

Both benches build with Verilator (``--binary --timing``) and with the
four-state simulator. A run is selected with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every failure prints a ``BENCH FAIL`` line
with the time, the cycle, the codeword or beat, and the seen and expected
values. A run that checked no beat and no register value fails, and so does a
vector file that is missing, short or longer than its count.

Stimulus
========

- ``core_clk`` takes its period from ``+period_ns``. In the top bench,
  ``cfg_clk`` toggles in the same statement as every rising edge of
  ``core_clk``, so it is half the rate and in phase, and both domains see
  their common edges in the same time step.
- Each lane runs at 480 MHz, DDR, with a phase of its own against
  ``core_clk``. Data and marker change a quarter period before every edge,
  in the middle of the eye. Edges outside a codeword carry random data.
- The lane driver asserts the lane window on its own pins in every run. Data
  and marker may change only from 320 ps after one ``lane_clk`` edge to
  320 ps before the next, and the period between two rising edges, and
  between two falling edges, must be 2.083 ns within 1%. The timing
  constraints drop the same-edge setup and opposite-edge hold checks of the
  lane inputs, and those exceptions hold only under this window.
- After a lane reset the bench releases ``rst_lane_n`` a quarter period
  before a rising edge and sends the next marker on the sixth rising edge
  after the release, the first that the interface document guarantees. After
  ``ctl_arm`` the first marker comes at least 10 ns later, and at the top at
  least 20 ns after the ARM write response.
- The engine's ``rst_core_n`` is released half a ``core_clk`` period before a
  rising edge, which meets the synchronizer's recovery time. ``ctl_arm`` on
  the third rising edge after the release is therefore taken, and one on the
  first or second is ignored.
- ``ctl_*``, ``dec_ready``, ``m_axis_tready`` and the AXI4-Lite master's
  outputs change half a ``core_clk`` period away from any edge that samples
  them.

Checks that hold in every run
=============================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - interface
     - check
   * - ``dec_*`` (engine)
     - Every beat with ``dec_valid`` is taken and compared with the next
       expected beat: data, ``dec_last`` on the last beat only, ``dec_status``
       on the last beat (iterations, fail, overrun, truncated) and 0 on the
       others. A dropped or truncated codeword is one beat of 0 with status
       ``010000`` or ``100000``. ``dec_valid`` is never 1 when ``dec_ready``
       was 0 two cycles before, and never unknown after reset.
   * - ``ctl_arm``, ``ctl_abort``
     - Records still expected when a pulse reaches the pins in cycle t are
       dropped from cycle t+2. Any beat after that which does not belong to
       a codeword sent after the pulse is an error.
   * - AXI4-Stream
     - Every accepted beat is compared with the file: kept octets, TKEEP,
       TLAST and TUSER. Bits of a kept octet that lie past the end of the
       data field carry no meaning and are not compared. TVALID stays high
       and the beat stays unchanged until TREADY takes it, except in a core
       reset. A beat with no packet expected is an error, and the beat count
       must equal the file's.
   * - closing beat
     - After a lane reset or an ARM while the packet is open, the beats
       before the closing beat must equal the file's. The closing beat
       has TLAST and ``tuser[1]``, its TKEEP runs from octet 0, its kept
       octets equal the file's beat of the same index, and with TKEEP 0 it
       has ``tuser[0]`` clear.
   * - ``rx_abort``, ``sleep_req``
     - Never unknown. ``rx_abort`` falls only after an ARM or a core reset.
       Where the file expects no abort, neither rises. Where it expects one,
       ``rx_abort`` must rise within 2,700 cycles of the edge carrying the
       last LLR of the codeword holding PSDU octet 13.
   * - registers
     - Every configuration write answers OKAY. After each PPDU the bench
       reads STATUS and the six counters (as the file's mask selects) and the
       first records, and compares them with the file.

Engine runs
===========

The engine bench reads ``tests/cases/engine/<set>.*``. Codewords are sent
only when a bank is free, so that only the ``overrun`` run can drop one.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - run
     - what it does and checks
     - covers
   * - ``codes``
     - Set ``codes``: two codewords of each of the 12 codes, armed again at
       each change of code. Data, iterations and fail bit for bit.
     - finding 2, sub-layer order
   * - ``fail``
     - Set ``fail``: codewords that never converge, six iterations and the
       fail flag. Then set ``parity_fail``: an iteration that changes no
       decision but has a failing check must not stop the decoder.
     - finding 7 (engine side), early stop
   * - ``late_flip``
     - Set ``late_flip``: an iteration whose checks all hold but whose
       write-back flips a decision must not stop the decoder. Then set
       ``last_flip``, where the only flip is in the last word written back.
     - finding 2
   * - ``no_early``
     - Set ``no_early``: early stop off, three iterations every time.
     - finding 2
   * - ``latency``
     - Set ``latency``: one 1944-bit rate-1/2 codeword at six iterations on
       an idle engine. Prints ``FIGURE decode_cycles``, the ``core_clk``
       cycles from the edge carrying the last LLR to the rising edge that
       launches the last beat, and fails above the specification's 2,500.
     - decode budget
   * - ``overrun``
     - Set ``stream``: three codewords back to back, the third dropped. Then
       two more decode while ``dec_ready`` is held low, so both banks stay
       taken and the next two are dropped. The drop records must come in
       marker order behind the decoded ones, and a later codeword decodes.
     - finding 6 (engine side), lane rate
   * - ``truncation``
     - Set ``codes``, five codes: a codeword one edge short, markers on two
       edges in a row, and a marker half way through a codeword. Each gives
       one truncated record, and the codeword after it decodes.
     - finding 6 (engine side)
   * - ``arm_abort``
     - Set ``stream``: ``ctl_abort`` while one codeword decodes and the next
       loads, markers ignored until the next arm, ``ctl_arm`` in mid-output,
       ``ctl_arm`` while a codeword is on the lane, ``ctl_abort`` with
       ``dec_ready`` low and beats waiting, and both pulses in one cycle
       (taken as an abort). No stale beat after any of them, and the
       codewords sent after the next arm decode exactly.
     - second-review case C (engine side), flush
   * - ``core_reset``
     - Set ``codes``: ``rst_core_n`` alone 0 to 6 lane edges after a marker,
       while the lane keeps sending, then an arm on the third or fourth edge
       after the release and the next codeword bit for bit. Then a core reset
       in mid-output with ``ctl_arm`` on the second edge after the release,
       and one on an idle engine with ``ctl_arm`` on the first edge. Both
       arms must be ignored together with a codeword sent 40 ns after the
       release. A synchronizer one stage short or long fails here.
     - finding 4
   * - ``lane_reset``
     - Set ``codes``: ``rst_lane_n`` in mid-codeword while the previous one
       decodes (the open one leaves no record, the decoding one is output),
       resets on an idle lane, a marker on the first edge after the release
       (ignored with its codeword), and a reset just after a marker. Each
       next codeword is checked bit for bit.
     - finding 5 (engine side)
   * - ``dec_ready_low``
     - Set ``stream`` with ``dec_ready`` random, with gaps of up to 400
       cycles. Every beat and the two-cycle rule.
     - finding 3 (engine side)

Top runs
========

The top bench reads ``tests/cases/top/<set>.*``. For each PPDU it makes the
register writes of the file, the last of which is the ARM, starts the four
lanes 25 ns after the ARM response, and sends codeword c on lane c mod 4
after its idle edges. ``+test=set +set=NAME`` runs one set alone, which is
not one of the runs below.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - Set ``workload``: 32 codewords of 1944 bits, one on every lane every
       2,500 ns, at six iterations with early stop off, four of them not
       converging. The whole packet, counters and records, so an overrun or
       a lost beat fails the run. Prints ``FIGURE coded_mbps`` over the
       steady-state window below.
     - throughput, power activity
   * - ``abort``
     - Set ``abort_other``: abort, the packet of PSDU octets 0 to 11 closing
       on its second beat (TKEEP 0x0F, TLAST, ``tuser`` 10), ``sleep_req``
       rising with ``rx_abort`` and falling at the NAV end (12 us after the
       ARM, within 12 cycles), STATUS after the NAV end and the first record.
       Prints ``FIGURE abort_cycles`` from the edge carrying the last LLR of
       the codeword holding PSDU octet 13 to the rise of ``rx_abort``. Then
       set ``abort_other`` again, with the lanes stopped at the abort and set
       ``basic`` armed as soon as the closing beat is taken. STATUS must read
       0x6 (ABORTED and SLEEP) between the two, and the new PPDU must come
       out bit for bit. Then sets ``abort_lanes``, ``abort_lanes_4us`` and
       ``abort_lanes_12us``, where codeword 0 holds PSDU octets 0 to 13 and
       codewords 1 and 2 come later on lanes 1 and 2: ``rx_abort`` within
       2,700 cycles of codeword 0's last LLR, whenever codeword 1 comes, and
       the same two-beat packet.
     - abort budget, case B
   * - ``addresses``
     - Sets ``basic`` (own address), ``short_psdu``, ``abort_group``,
       ``search_other``, ``duration_bit15`` and ``nav_past`` in turn: no
       abort for the first four, abort without sleep for the last two. ``short_psdu`` is one
       codeword of code 0 with a 5-octet PSDU (a delimiter to another station
       and one octet of its MPDU), so PSDU_LEN is below 14 and the 56 data
       bits end inside the first beat. ``abort_group`` is the only top set in
       code 10. In ``search_other`` the first delimiter fails its CRC, every
       MPDU goes to another station, and the search finds the second
       delimiter, so PSDU octets 8 to 13 hold a foreign Address 1 that must
       not lead to an abort. Then set ``data_short``, whose one codeword ends
       4 bits into PSDU octet 94 of 120: 12 beats, the last with TKEEP 0x7F,
       TLAST and ``tuser`` 11, and ERROR_END set. Then set ``data_partial``,
       whose one codeword of code 9 ends 3 bits into PSDU octet 156, the last
       of PSDU_LEN 157, so every octet is kept: 20 beats, the last with TKEEP
       0x1F, TLAST and ``tuser`` 11, and ERROR_END set. Then set
       ``data_partial_late`` with TREADY high in one cycle of every four, so
       the stream queue stays full. Its two codewords of code 8 end 3 bits
       into PSDU octet 199 of 200, and codeword 1 comes two codeword lengths
       late on lane 1, so the data path runs dry between them and can stop
       between the closing beat and the word with the partial octet: 25
       beats, the last with TKEEP 0xFF, TLAST and ``tuser`` 11, and ERROR_END
       set.
     - finding 7, shortening, case A, data field ending early
   * - ``resets``
     - ``rst_core_n`` alone in mid-packet with a beat waiting on TREADY
       (TVALID must fall at the first edge of the reset), a STATUS read
       issued once the configuration side sees the reset (SLVERR with
       CORE_RESET), CW_OK during the reset
       (SLVERR), CODE kept through it, and a STATUS read and TREADY in the
       first cycle after the release. ``rst_cfg_n`` alone after a read was
       accepted (BVALID and RVALID low in the reset), an ID read in the first
       cycle after the release, CODE back at its reset value, and the PPDU
       finishing exactly with the configuration taken at ARM. Each
       ``rst_laneK_n`` alone in mid-packet: closing beat, ERROR_END set and
       ACTIVE clear, and CW_OK, CW_FAILED and CW_DROPPED unchanged from the
       error end until 4,000 cycles after the lanes have gone idle, while
       the other engines finish their codewords. After each reset the next
       PPDU bit for bit. Then ``rst_core_n`` alone with the lanes idle and
       the configuration written before it. The ARM goes out in the first
       ``cfg_clk`` cycle that the slave judges out of the reset and must
       answer OKAY. On every lane a marker comes on the last edge before the
       lane FIFO's write side can restart, as the synchronizer stages of the
       reset handshake give it, followed by 40 edges of the codeword and then
       the whole codeword. The release is placed so that this edge lies after
       the cycle of ``ctl_arm`` on every lane. Each early marker must be lost
       and the PPDU must come out bit for bit, because an early marker taken
       truncates its codeword. These are the only markers that the bench
       sends sooner than 20 ns after the ARM response. The stream
       sink drops its packet in a core reset and the AXI4-Lite master drops
       its transfer in a configuration reset, as AXI defines.
     - findings 4, 5 and 8, case D
   * - ``lane_marker``
     - A lane reset before the ARM with a marker on the first edge after the
       release (no effect, the next PPDU exact). A lane reset between the
       codewords of lane 1 in mid-packet with the next marker on the first
       edge after the release: the marker is lost and the packet must close
       with the error flag instead of waiting for it. The other lanes send
       the rest of the PPDU, and the codeword counters must not move after
       the error end. The same before the
       first codeword of lane 2, with no packet open: no beat at all. Then
       a PPDU bit for bit.
     - finding 5
   * - ``overrun_trunc``
     - Set ``overrun``: the dropped codeword's filler and every MPDU after it
       exact. Then set ``basic`` with codeword 2 cut half way and truncated
       by the next marker on its lane: the beats holding its filler must
       have ``tuser[0]``, every other beat is exact, and CW_OK, CW_FAILED
       and CW_DROPPED follow.
     - finding 6
   * - ``fail_first``
     - Set ``fail_first``: a first MPDU to another station in a codeword 0
       that does not converge. No abort, and every beat of the packet
       flagged, because the descrambler state comes from codeword 0. Then
       set ``marginal``: 32 codewords at 3.2 dB with the early stop on, one
       on every lane every lane period. 15 of them fail at six iterations and
       the others converge after four to six, so a small error in any check
       message shows on the stream. Every beat, counter and record exact.
       Then sets ``service_fail`` and ``service_fail_short``, in which
       codeword 0 fails with wrong decisions on data bits 0 to 6: ``tuser[0]``
       on all 81 beats, and on the one beat of a one-octet PSDU that
       codeword 1 carries.
     - finding 7, case A, check-node updates, failed SERVICE codeword
   * - ``crc_resync``
     - Sets ``crc_resync`` (CRC-error record, search, resync), ``shortening``
       (code 5, no codeword boundary on an octet) and ``marker_gap`` (offset
       marker record after 65,535 units without a record, about 330 us of
       lane traffic).
     - case A, case F
   * - ``long_ampdu``
     - Set ``long_ampdu``: 264 MPDUs and 53 padding delimiters. REC_COUNT,
       PAD_COUNT, REC_OVERFLOW and all 256 records.
     - finding 1
   * - ``finish_together``
     - Set ``basic`` with TREADY low from the ARM, so the first four
       codewords finish together into a stopped stream. When the lanes have
       gone idle and the last codewords decode, ``test_mode`` is raised for
       2,000 cycles with ``scan_clk`` still, which holds every register, and
       TREADY stays low for 5,000 cycles more. Then TREADY random. Every beat
       exact. ``test_mode`` changes only while ``core_clk`` and ``cfg_clk``
       are low, and the idle lanes take an extra edge at each change.
     - finding 3, finding R1, clock roots
   * - ``rearm``
     - Set ``basic`` with CODE written in the write slot just before the ARM
       and again (code 0, one iteration) in the slot just after it, each
       write presented as soon as the slave has taken the one before. The
       PPDU must decode with the first value and CODE must then read the
       second. Then set ``basic``: an ARM while the packet is open, once with TREADY high
       and once with TREADY low at the ARM. The old packet closes with TLAST
       and ``tuser[1]``, STATUS shows ERROR_END and ACTIVE, and the new
       PPDU, sent at once, must match the file from its first beat.
     - case C, configuration copy at ARM
   * - ``sleep_hold``
     - Set ``abort_other`` with TREADY low from the ARM through the abort and
       2,000 cycles of sleep. The closing beat must wait, stay unchanged, be
       taken exactly once when TREADY rises, and ``sleep_req`` must end at
       the NAV end.
     - case B

Throughput window
-----------------

The four lanes start together, so codewords 4r to 4r+3 form round r and
arrive together, one round every lane period. A codeword is delivered with
the stream beat that holds its last PSDU octet. The window opens at the beat
that delivers codeword 7, when two rounds have filled the engines, the
reorder buffer and the drain, and closes at the beat that delivers codeword
27, one round before the end of the PSDU. ``coded_mbps`` is the coded bits
of codewords 8 to 27 (20 x 1,944) over the window in microseconds. With the
input at its limit the window is five lane periods long, so the figure is
set by the input rate and falls short of it only if the block lags.

The bench's lane clock is 2.084 ns rather than 2.083 ns, because its half
period rounds to 1.042 ns at the 1 ps time precision. A lane period of 2,400
edges is therefore 2,500.8 ns, and the figure tops out at about 3,109.

Results
=======

All runs were made on the RTL with ``+period_ns=1``. Every run passed in
Verilator and in the four-state simulator (seeds 1 and 7 for the engine, 1
and 5 for the top). The top runs changed for the mutant check (``addresses``,
``resets``, ``lane_marker``, ``fail_first`` and ``finish_together``) passed
in Verilator in the bench group of the sign-off command, and all twelve top
runs passed again in the four-state simulator at seeds 1 and 5 after the
change. Of the runs changed later (``abort``, ``addresses``, ``resets`` and
``rearm``), all twelve top runs passed in the last bench group of the sign-off
command, and these four passed in the four-state simulator at seeds 1 and 5.
The other eight were not run again in the four-state simulator.

The runs changed for the abort bound, the data field that ends early and the
failed SERVICE codeword (``abort``, ``addresses``, ``fail_first`` and
``sleep_hold``) were run on the RTL with the three data-path repairs. All
twelve top runs passed in the bench group of the sign-off command and in the
four-state simulator at seed 1, and the four changed runs passed there at
seed 5 as well. In the ``abort`` run ``rx_abort`` rose 625 cycles after the
last LLR of codeword 0 in ``abort_other``, 2,063 in ``abort_lanes`` and 414
and 415 in ``abort_lanes_4us`` and ``abort_lanes_12us``.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - goal
   * - ``decode_cycles``
     - engine ``latency``
     - 2,048
     - at most 2,500
   * - ``coded_mbps``
     - top ``workload``
     - 3,109
     - at least 3,100
   * - ``abort_cycles``
     - top ``abort``
     - 625
     - at most 2,700

``coded_mbps`` is measured over a window of 12,504 ns (codewords 8 to 27).
No codeword was dropped, and only the four sent not to converge were
flagged, so the engines keep up at six iterations with one 1944-bit codeword
on every lane every lane period.

In Verilator the engine runs take about 1.9 s together, none more than
0.5 s. In the last bench group of the sign-off command, on the RTL with the
three data-path repairs, the top runs took 35.8 s together on a shared
machine: ``crc_resync`` 20.0 s for the 1,296 codewords of ``marker_gap``,
``resets`` 3.3 s, ``fail_first`` 2.6 s, ``abort`` 2.0 s, ``workload`` 1.8 s,
``addresses`` 1.2 s, ``lane_marker`` 1.2 s, ``long_ampdu`` 1.1 s and each of
the others under 1 s.

Each checker was seen to fail once on a bad input: a flipped bit in an
expected beat of each level, a wrong iteration count and a wrong fail flag in
an engine configuration, a wrong record and a wrong padding count at the top,
an abort expected where none comes, a NAV end moved by 1 us, ``dec_ready``
tied high at the engine pin (the two-cycle rule fired), a stream beat that
changes while it waits, and a missing vector file. Before the RTL existed, a
behavioural stand-in of the engine with faults put in (no overrun record, no
truncation record, no flush at the arm, an early ``dec_last``, a lost marker
after a lane reset) made the matching run fail. The checks added to the top
runs for the mutant check were each seen to fail on the mutant they were
written for (listed under the mutant check). The later checks failed on
copies of the RTL as follows: ``search_other`` on an abort rule without the
delimiter check (``rx_abort`` rose, and the packet closed on its second
beat), the early markers in ``resets`` on a lane FIFO that leaves the core
reset in its release phase in every engine (the codewords came out as
filler), and the configuration copy in ``rearm`` on a sequencer that copies
the code in every cycle (beat 4 on).

The six sets for the data-path repairs each failed alone (``+test=set``) on
the RTL before them, in the four-state simulator. In the ``abort_lanes`` sets
``rx_abort`` rose 3,073, 4,411 and 12,414 cycles after codeword 0's last LLR,
and the aborted packet kept PSDU octets 12 to 15 (TKEEP 0xFF on its second
beat). ``data_short`` closed on a beat with TKEEP 0xFF and ``tuser`` 10.
``service_fail`` had ``tuser[0]`` clear from beat 20 on, and
``service_fail_short`` on its one beat. ``abort``, ``addresses``,
``fail_first`` and ``sleep_hold`` failed in the bench group of the sign-off
command on the same RTL. The comparison that leaves out the bits past the
end of the data field failed on a copy of ``data_short`` with a carried bit
of octet 94 flipped, and passed with a bit past the end flipped.

Set ``data_partial`` failed alone (``+test=set``) in the four-state simulator
on the RTL of 479bc7c, before the parser counted a partly carried octet inside
PSDU_LEN as missing. The packet closed as a normal end on beat 19 with TKEEP
0x1F, TLAST and ``tuser`` 01, and STATUS read 0x00 where 0x10 was expected.
The same run passed on the repaired RTL of 437e439.
On a copy of the RTL whose gearbox shifts the partial marks in every cycle
without a word out, ``addresses`` failed at set ``data_partial_late`` (beat 24
with TKEEP 0xFF, TLAST and ``tuser`` 01, and STATUS 0x00 where 0x10 was
expected), while ``data_partial`` passed on it with TREADY high and, in a probe
copy of the bench, with TREADY high in one cycle of every 2, 3, 4, 5, 6 or 8
at each phase.

The lane window assertion fired in both simulators on a copy of the lane
driver that changes data and marker on the lane edge ("changed 0.000 ns
before a lane_clk edge"), in Verilator on a copy that changes them 0.2 ns
after the edge and on one with a 2.112 ns lane period. The limit on
``decode_cycles`` fired on copies of the decoder with the slower read issue
of the mutant check (2,738 and 3,368 cycles).

Mutant check
------------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. The engine figures
before are from the RTL before the rule for saturated posteriors, and all
figures after, like the top's before, are from the RTL with the registered
code-table select. With the bench of that time the top missed both bars.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - engine
     - all
     - 28 of 30
     - 28 of 30
   * - engine
     - control
     - 15 of 20
     - 18 of 20
   * - top
     - all
     - 19 of 30
     - 20 of 30
   * - top
     - control
     - 11 of 20
     - 13 of 20

On the engine the tighter ``core_reset`` run now catches a reset
synchronizer whose first stage is stuck at 1, and the limit on
``decode_cycles`` catches the two mutants that only slow the read issue.
Mutant 0 (the sign group of edges 12 and up in processor 5) was caught by
``late_flip`` on the RTL before the rule for saturated posteriors and
survives on the current RTL. It has no better test yet, because a test would
need a new engine vector set with codewords near the threshold at rates 3/4
and 5/6.

On the top, ``workload`` now runs every codeword to six iterations and
gives each engine one codeword that does not converge, whose decisions show
any difference from the model's decoder on the stream. Its PSDU ends inside
a 4-octet unit, which makes the end of the data visible on the stream.

We then aimed the top bench at the survivors that the ports can show. The
mutant group of the sign-off command, run on the same RTL and draw with the
changed bench, gave 23 of 30 in the whole-level draw (one more mutant proved
equivalent and was replaced) and 16 of 20 in the control draw. The control
bar is met. The whole-level bar of 26 is not, and we found no port-visible
effect for the seven survivors left (see known weaknesses).

We then added the runs of the later checks (early markers after a core
reset, configuration around the ARM, an ARM right after an abort, and
``search_other``). The mutant group of the sign-off command, run on the RTL
with the clock roots at the top and the same draw, gave 23 of 30 in the
whole-level draw (one proved equivalent) and 17 of 20 in the control draw.
Mutant 105 is now caught by ``resets``. The whole-level survivors are
unchanged (3, 7, 10, 11, 16, 20 and 21), and so are the control survivors
90, 92 and 99. Several mutants that a run used to fail on now end as hung in
``overrun_trunc``, because a stalled run reaches the check's time limit
before the bench's watchdog at 1 ms. They still count as caught. The
coverage group on the same RTL and bench gave 93.5% of lines (1,558 of
1,666) and 93.5% of branches (643 of 688).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 5
     - drain, last bits of a codeword not taken in WAIT
     - ``addresses``, set ``short_psdu``: a codeword whose data ends in its
       first beat takes the last-beat size of the codeword before it
   * - 6
     - engine 3, one code-10 table entry
     - ``addresses``, set ``abort_group`` in code 10
   * - 22
     - engine 1, core clock mux stuck in functional mode
     - ``finish_together``: engine 1 goes on decoding while the clock roots
       are held, and its beats are lost
   * - 94, 108
     - engine 2, stored edge signs of processors 2 and 25
     - ``fail_first``, set ``marginal``
   * - 107
     - sequencer, accepting raised again after a lane reset
     - ``lane_marker`` and ``resets``: the codeword counters move after the
       error end
   * - 105
     - engine 1, lane FIFO leaving the core reset in its release phase
     - ``resets``: the write side restarts one lane clock cycle early, and
       the early marker on lane 1 truncates codeword 1

Clock gating (release 1.1)
==========================

The benches were locked for release 1.1, so no run changed. Both benches
passed unchanged on the 1.1 RTL, the gate-level simulations of the sign-off
runs passed on both levels' netlists, and the figures stayed as in 1.0
(decode cycles 2,048, coded 3,109 Mb/s, abort 626 cycles). What the gates need
is checked in the RTL and by scripts of our own:

- Macro read data. Assertions in the decoder (posterior word, check record,
  variable message), the output unit (posterior word), the drain (reorder
  word) and the parser (record word) fail a run where a macro's read data is
  taken in any cycle but the one after that port's own read. They are on the
  ungated clock and hold in every bench run. Each was seen to fail once: the
  decoder's with its shadow read flag taken one stage late, the output unit's
  with the flag tied to 0, and the drain's and the parser's with a stale read
  flag, a record answer taken a cycle late, and the 1.0 drain, which took a
  stalled beat's word late. That last one was a real case: the drain now
  keeps a copy of the word taken in the cycle after the read.
- Enables. A register behind a gate holds while the gate is closed, so a
  missing term shows at the ports only when a run reaches the state that
  needs it. As a probe, the output unit's enable without its "beats wait for
  the pins" term failed the engine runs ``core_reset`` and ``lane_reset``.
  The top's data path gate was probed with the slot-flag clear of review
  finding 20 taken out: it then stayed open through the whole sleep interval
  of ``abort`` (10,948 of 10,948 cycles), against closing 2 cycles after
  ``rx_abort`` with the fix.
- Ports. Every top run was simulated on the 1.0 and the 1.1 RTL and the top's
  output ports compared cycle by cycle. They were equal in 11 of the 12 runs.
  In ``resets`` only TDATA differs, and only while TVALID is low, where a queue
  entry keeps a stale word after its beat was taken.
- Duty. ``make gate-duty`` counts the edges that each gate passes in the top
  bench's ``workload`` and ``abort`` runs, with a probe module beside the
  locked bench, and reads the engine's workload from the engine's sign-off
  activity. It fails on a run that did not end with BENCH PASS and on an
  activity file without the gates' outputs, and both bad inputs are in
  ``make own-checks-bad-inputs``.

Scan capture (release 1.2)
==========================

Release 1.2 changes no RTL and no bench. Both benches passed unchanged in the
sign-off runs of ``eco/``, with the same figures as in 1.1. The ECO's checks
are our own scripts, each run on the ECO's layouts by ``make own-checks`` and
once on a bad input by ``make own-checks-bad-inputs``:

- Chain links (``make check-chain-links-engine`` and ``-top``). Every scan
  link between the lane and core domains, traced from the stitched netlists.
  A lane-to-core link must pass a lockup latch on the lane clock, and no
  core-to-lane link may exist. Bad input: the engine's netlist with the chain
  0 lockup latch bypassed. The pytest adds netlists with a bypassed latch, a
  latch on the wrong clock, a core-to-lane link and an untraced clock.
- Test-mode clocks (``make check-capture-clocks``). Each engine's lane
  registers against the spread of its core registers at SS and FF, flat, and
  the engine's lane latency file against a new measurement at SS, TT and FF.
  Bad input: the released top.
- Flat timing in the three modes (``make check-flat-timing``). Bad input: the
  released top in capture, which misses hold by 225.8 ps at SS.
- The unchanged engine (``make check-eco-engine``). The ECO's engine DEF,
  netlist and GDS against the released files, byte for byte. Bad input: a
  released DEF with one line added.
- Synchronizer structure (``make check-sync-stages-engine``) now reads the
  released shift constraints, the shift constraints for the delayed lane
  clock and the capture constraints, and proves the first-stage rule for
  each.

The shift simulation through every chain (``make check-scan-top``) passed on
the ECO's netlists, so the delay chains did not break a shift at zero delay.
The chains' timing in shift is left to the flat check, since the simulation
has no delays.

Limits
======

- The STATUS read during the core reset is issued at the second rising edge
  of ``core_clk`` after the fall, from which the configuration side sees the
  reset. No run issues an access inside the first two edges, where the
  answer depends on the synchronizer, and no run holds a record read or a
  CTRL write pending as the core reset asserts.
- A marker within the lane edges after a release whose outcome the
  interface document leaves open (the third to fifth rising edge) is not
  sent, and neither is a marker within 10 ns of ``ctl_arm``.
- The abort in the cycle a codeword finishes is not aimed at.
- The early markers after the core reset in ``resets`` are aimed with the
  synchronizer stages of the lane FIFO's reset handshake. The specification
  bounds the restart at about 15 ns after the release, and a probe
  simulation of the RTL at the bench's lane phases saw the write sides
  restart 6.9 to 8.6 ns after it. The check needs a lane edge between the
  cycle of ``ctl_arm`` and that restart, which the bench finds by placing the
  release, and it fails the run when no release within 100 ``cfg_clk``
  cycles gives one.
- In ``overrun_trunc`` the records of the truncated PPDU are not compared,
  because the filler changes how the delimiters in it parse.
- No set ends its data field before PSDU_LEN octets on a beat boundary, so
  the closing beat of that case is not checked.
- In the ``abort_lanes`` sets codeword 0's marker comes 25 ns after the ARM
  response, as in every set, and not in the first cycle that may carry it.
  The bound is counted from codeword 0's last LLR, and the later codewords
  keep their spacing from it.
- The top bench sees the engines' iteration counts only through the
  counters and the flagged beats, so a decoding fault that still converges
  by the sixth iteration is left to the engine bench.

Known weaknesses
----------------

These engine survivors have no test at the ports. Each was simulated as a
copy of the RTL before the registered code-table select through every
engine run, and every run passed.

- Posterior bank write clock inverted (engine mutant 23). Every write then
  happens half a cycle early with the same address and data. The decoder
  never reads a word in the cycle that writes it, so zero-delay simulation
  gives the same result. Timing analysis is what sees it.
- Fetch not stopped after the final table entry (engine mutant 95). The
  decoder then reads ahead into an iteration past the maximum, as it always
  does when the early stop is on. Those reads are never written back, the
  decode ends at the same cycle, and the start of the next codeword resets
  the table walk.
- Fail flag of a bank taken in every decoding cycle but the last (engine
  mutant 98). The decoder's fail output is decided three cycles before
  ``done`` and held, so the value taken in the cycle before ``done`` is the
  final one.

The top survivors below survived every top run in the last mutant group.
The draw of the RTL after release 1.2, with the data-path and reset repairs,
has the whole-level survivors 4, 9, 11, 12, 19, 20 and 25 and the control
survivors 90 and 91, the same mutations as 4, 9, 11, 12, 20, 21 and 25 of
release 1.1, which 1.2 kept. Each entry gives the numbers of 1.0 and 1.1 where
the change repeats one of them.

For each of them the sign-off command's verdict is survivor, with its proof
undecided: its first analysis stopped at its limit of 53 s of processor time
(for 11 it found, in its model, a difference in frame 0), and its equivalence
proof against the whole top stopped at its limit of 20 s. The 1.2 run and the
runs with ``patience = 10`` and 30 gave the same (runs record "Top mutant
survivors and the proofs' time"). That verdict is the one that counts, and the
top's figure stays 23 of 30. Behind the reasons below stands an analysis of
the project's own: proofs with the time they need
(``tests/formal/mutant_proof.py``), which ``make signoff`` and ``make ci`` do
not run. ``make mutant-proofs`` runs those of the four survivors proved and
checks that the proofs find four live mutants. On the RTL of 1.1 and 1.2 the
proofs showed that four of the seven change no output from any input
sequence. On the repaired RTL they show it for three (12, 19 and 20), and the
proof of 25 was undecided after its 7,200 s, with no difference in 17 frames,
where it had taken 33 s before (runs record "Top mutant survivors and the
proofs' time"). 12 and 25 are proved by a
sequential miter: neither changes an output, a memory pin or a cut register's
input. 20 is proved by showing that the engine as written never reaches the
one state that reads the changed flag (both banks FULL), so the mutant's copy
never departs from it. 19 is proved by induction on the record queue and its
mutant copy side by side, with free inputs and invariants that tie the counts
inside the queue's window. On 4, 9 and 11 the miter was still undecided after
45 minutes each, with no difference within 38 to 192 cycles; on 4 and 9 the
unread-state method, tried with a 900 s limit and again with 88 minutes, found
only traces on its abstraction that may not be real. The reasons given below
for 4, 9 and 11, and for 90 and 91, were worked out from the RTL, and for
mutant 3 from the schedule model, and are not proved. No stimulus at the pins
that shows any of them was found.

- A posterior read enable stuck at 1 (top mutant 10 of 1.0, 11 of 1.1) only reads words that
  no output uses. The macro's read clock is still gated by the read enable or
  by reset and flush, so the extra reads happen only in reset and flush
  cycles. The output unit takes the read data only in the cycle after its own
  read. The decoder's posterior register loads in every cycle while the
  decoder runs, so it can hold an extra read's word, but only in the cycle
  after a reset or flush, which also clear the valid bits of its pipeline, so
  no issued read uses that word.
- The guard of the edge queue's pop (11 of 1.0, 12 of 1.1) repeats a condition that
  the read issue already needs. The own proof at the engine shows that the
  mutant changes no output (signal correspondence leaves no register).
- The pending bit of posterior word 50 never set in the scoreboard of engine
  3 (3 of 1.0; mutant 4 of 1.1 is the same expression in the same engine, and
  its report names no word). Word 50 exists only in the codes of 1944 bits, and in
  the read schedule of each of them no read of word 50 finds its write-back
  still pending, so the bit never holds a read back. Set ``abort_group``
  (code 10) and the sets in code 11 did not catch it. A probe simulation of
  the engine runs ``codes``, ``fail`` and ``no_early`` (all twelve codes)
  counted the cycles in which a read waits on its pending bit: 35 words
  waited, and word 50 never did. The stalls follow from the schedule alone,
  so no LLRs can change this.
- The last-beat flag of a beat that the codeword's last chunk fills exactly
  (7 of 1.0, 9 of 1.1). That needs an information length that is a multiple of 64
  bits, and no code has one (324 to 1,620 bits, 4 to 56 bits over).
- Bit 19 of PAD_COUNT (16 of 1.0, not drawn in 1.1). PAD_COUNT restarts at ARM, and 2^19
  padding delimiters take 2^21 octets, one more than the largest PSDU_LEN.
- The record queue's counts left out of the core reset (20 of 1.0 and 1.1, 19 now). The
  head, tail and fill of the queue are still reset, and a count is written
  when its entry is appended, before it is read. The pair proof shows it
  (runs record "Top mutant survivors and the proofs' time").
- The older-bank flag cleared in every cycle (21 of 1.0; 21 of 1.1 and 20 now invert the
  reset term of the flag's clear, which clears it in every cycle as well) is read only
  when both banks wait for the decoder, which two banks never reach. The
  unread-state proof shows that the engine never reaches that state.
- ``ctl_abort`` stuck at 0 (control 90 of 1.0 and 1.1) leaves the engines and the drain
  running after an abort. The parser has stopped at the abort word and the
  collect discards engine beats once the PPDU is over, and the next ARM
  flushes both. The codeword counters stop with ``accepting``, which the
  abort clears without ``ctl_abort``, and STATUS does not depend on it. We
  added an ARM right after the abort, with codewords of the aborted PPDU
  still in the engines, to ``abort``. A copy of the RTL with this mutant
  passed ``abort`` and ``sleep_hold``, because the ARM flushes the engines
  either way. The difference is only in power.
- The maximum iterations copied in every cycle but the arm (control 99 of 1.0, not drawn in 1.1)
  reach the engines only with ``ctl_arm``. The mutant takes the value of
  the ``core_clk`` cycle before the ARM's level arrives instead of the
  cycle after. That differs only if CODE changes at the same ``cfg_clk``
  edge as the ARM level rises, and the slave performs one write at a time,
  so it never does (interface document, AXI4-Lite). ``rearm`` now writes
  CODE in the write slots just before and just after the ARM. A copy of the
  RTL with this mutant passed it, as did ``resets`` and ``workload``.
- The sign register of one edge position in processor 16 of engine 3,
  written in cycles without an edge as well (control 92 of 1.0; control 91 of 1.1
  writes the sign registers of processor 16 of engine 3 in cycles without an
  edge in the same way). In such a cycle
  the position is that of the edge waiting at the head of the edge queue,
  which writes the register again when it issues, before the record of the
  sub-layer is written. Set ``marginal`` did not catch it. Instead of a new
  marginal set we checked the reason with a probe simulation. It kept a copy
  of the sign registers written as the mutant writes them and compared it
  with the real ones at every record write, in all 27 processors. In the top
  runs ``fail_first``, ``workload``, ``addresses`` and ``crc_resync``
  (engine 3) and the engine runs ``codes``, ``fail``, ``late_flip`` and
  ``truncation`` (all twelve codes), the writes without an edge changed a
  register thousands of times, but no record ever differed. The positions
  follow from the schedule and not from the LLRs, so no codeword set can
  reach this mutant.
- The stream gate's enable stuck at 1 (top mutant 25 of 1.1 and now). The gate then
  passes every edge, as no gate did in 1.0. Every register behind it loads
  under its own conditions, and those that load in every cycle (the queue's
  fill and ``run``) take the value they hold while the gate is closed, so
  the ports see no change. The sign-off command's proof stopped at its limit
  on the whole top. The own proof at the top, with the engines cut at their
  pins, showed in 12 s on the RTL of 1.1 that the mutant changes no output.
  On the repaired RTL it was undecided after 7,200 s, so the reason given
  here is not proved for the RTL as it stands.
