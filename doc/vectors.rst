Engine vectors
==============

The engine vector sets drive one engine from its lane and check its
``dec_*`` output. ``model/vectors.py`` writes them to ``tests/cases/engine/``
with fixed seeds, and the files are committed with their generator. Run
``python3 model/vectors.py`` from the repository root to write every set (or
name the sets to write), and ``python3 model/vectors.py --check`` to compare
the committed files with what it would write.

Each codeword carries random information bits and is encoded by
``model/encoder.py``. It is sent as BPSK (bit 0 as +1) over AWGN at the Eb/N0
given for its set, with noise variance 1/(2·R·Eb/N0). The channel LLR 2y/σ² is
quantized with two steps per natural-log unit, rounded to the nearest step
(halves up) and clipped to the 5-bit range -16 to 15. The engine model
(``model/engine.py``) decodes the LLRs under the numeric rules of the
specification, and its hard decisions, iteration count and fail flag are the
expected results.

Files
-----

Every file is read with ``$readmemh``, and the codewords follow one another in
the order of the configuration file.

.. list-table::
   :header-rows: 1

   * - file
     - first line
     - each entry
   * - ``<set>.cfg.memh``
     - number of codewords N
     - 32 bits, one per codeword: [3:0] code, [6:4] maximum iterations,
       [7] early stop, [10:8] expected iterations, [11] expected fail
   * - ``<set>.llr.memh``
     - (no count)
     - 10 bits: {LLR 2i+1, LLR 2i}, one lane edge, n/2 lines per codeword
   * - ``<set>.out.memh``
     - (no count)
     - 64 bits: one ``dec_data`` beat, ceil(k/64) lines per codeword

Information bit b of a codeword is bit b mod 64 of its beat b/64, and the
unused bits of the last beat are 0. The testbench sends each codeword on the
lane with ``lane_mark`` on its first edge and compares every beat in order. On
the last beat of a codeword it compares ``dec_status[2:0]`` and
``dec_status[3]`` with the expected iterations and fail flag, and expects
``dec_status[5:4]`` to be 0.

Sets
----

Within a set every codeword has the same configuration, except in ``codes``,
where the testbench arms the engine again before each codeword whose code
differs from the one before.

.. list-table::
   :header-rows: 1

   * - set
     - codewords
     - code
     - Eb/N0
     - iterations, early stop
     - what it shows
   * - ``codes``
     - 24
     - 0 to 11, two each
     - 3.0, 3.5, 4.0 and 4.5 dB for rates 1/2 to 5/6
     - 6, on
     - every code table, each codeword converging in 2 to 5 iterations
   * - ``fail``
     - 3
     - 8
     - 1.0 dB
     - 6, on
     - codewords that do not converge: 6 iterations and the fail flag
   * - ``late_flip``
     - 4
     - 2
     - 3.5 dB
     - 6, on
     - in one iteration (3, 3, 3 and 2) every check holds over the hard
       decisions as read, but a write-back flips a hard decision, so that
       iteration is not clean and decoding goes on
   * - ``last_flip``
     - 3
     - 3
     - see below
     - 6, on
     - in one iteration (4, 4 and 3) every check holds as read and the only
       hard decision that changes is in the last word written back, so a
       decoder that misses the compare of that word stops too early
   * - ``parity_fail``
     - 2
     - 0
     - 2.5 dB
     - 6, on
     - in one iteration (3 and 4) no write-back changes a hard decision, but a
       check fails over the decisions as read, so a decoder that leaves out
       the parity stops too early
   * - ``no_early``
     - 4
     - 6
     - 4.0 dB
     - 3, off
     - three iterations every time, with the fail flag taken from the third
   * - ``latency``
     - 1
     - 8
     - 3.0 dB
     - 6, off
     - one codeword at six iterations, for ``decode_cycles``
   * - ``stream``
     - 8
     - 11
     - 4.5 dB
     - 6, off
     - back-to-back codewords at six iterations, for throughput

Every ``stream`` codeword is clean by iteration 4 and stays clean to the
sixth, so all eight end without the fail flag and with the sent bits. Decoding
past convergence relies on the rule for saturated posteriors in the
specification's numeric rules. Under the plain sat7(P - R_old), three of these
codewords lost their decisions after iteration 4.

The last word written back in an iteration is the last edge of the last
sub-layer of the last layer. A change on that word alone, in an iteration
whose checks all hold, is too rare on the AWGN channel to search for, so
``last_flip`` is built differently. Each codeword starts from a random
codeword at LLR magnitude 12, with random LLRs from -6 to 11 (sign-adjusted to
the codeword bit) on the two checks of one variable of the last word. The
generator then steps two of those LLRs at a time by -4 to 4 and keeps a step
when its score does not fall. The score is taken over the iterations in which
every check holds as read. It is the best of minus the variable's posterior
after the last write-back (signed by its decision as read), less ten for each
other changed decision. The seeds in the generator are those of the first 16
for which this ends in the wanted iteration within 1,500 steps.

Top vectors
===========

The top vector sets drive the whole block from its pins: the register writes
of one PPDU, the LLRs of every codeword on the four lanes, and the expected
AXI4-Stream beats, delimiter records, counters and abort outcome.
``model/top_vectors.py`` writes them to ``tests/cases/top/`` with fixed seeds,
and the files are committed with their generator. Run it from the repository
root with ``python3 model/top_vectors.py`` (all sets) or name the sets to
write. With ``--check`` it compares the committed files with what it would
write and fails on a difference.

The generator builds each PPDU as an 802.11 transmitter does
(``model/ppdu.py``): an A-MPDU of QoS Data MPDUs with their delimiters,
padding and FCS, the 16-bit SERVICE field, the scrambler seeded with a nonzero
7-bit state, the split into N_cw codewords with the shortening bits of IEEE Std
802.11-2020, Section 19.3.11.7.5, and the LDPC encoder. The channel LLRs are
5-bit, positive for a 0. Shortened bits go in at +15. The engine model decodes
every codeword, and the top model (``model/top.py``) turns the decoded bits
into the stream, the records and the abort decision.

Files
-----

Every file is read with ``$readmemh`` and begins with a comment line that
names its generator. Where a file starts with a count, the count is the first
entry and the others follow it.

.. list-table::
   :header-rows: 1

   * - file
     - first entry
     - each further entry
   * - ``<set>.regs.memh``
     - number of writes
     - 44 bits: [43:32] byte address, [31:0] data
   * - ``<set>.llr.memh``
     - (no count)
     - 10 bits: {LLR 2i+1, LLR 2i}, one lane edge
   * - ``<set>.sched.memh``
     - number of codewords N_cw
     - 40 bits, one per codeword in PPDU order: [15:0] LLR image, [31:16]
       idle lane edges before its marker, [34:32] iterations, [35] fail,
       [36] dropped
   * - ``<set>.beats.memh``
     - number of beats
     - 75 bits: [63:0] TDATA, [71:64] TKEEP, [72] TLAST, [74:73] TUSER
   * - ``<set>.records.memh``
     - number of records in the RAM (REC_COUNT, at most 256)
     - 32 bits, the value read from RECORD[i]
   * - ``<set>.expect.memh``
     - (no count)
     - 32 bits, the fixed list of expectations below

The register writes are made in order over AXI4-Lite with WSTRB 0xF. They set
CODE, CW_COUNT, SHORTEN, PSDU_LEN, STA_ADDR_LO, STA_ADDR_HI and PPDU_TIME, and
the last one is the ARM (CTRL = 1).

``<set>.llr.memh`` holds LLR images, each n/2 entries long, and image j
starts at entry j·n/2. Codewords that carry the same LLRs share one image, which keeps
the long sets small. Codeword c goes on lane c mod 4, because the round robin
restarts at engine 0 at every ARM. The testbench starts the four lanes together
after the ARM write has its response. Each lane then sends its codewords in
order: the idle edges first (marker 0), then the n/2 edges of the image with
the marker on the first one. The gap counts from the end of the previous
codeword on the lane, or from the lane start. The iterations, fail and dropped
fields are the engine model's result and serve for diagnosis. The testbench checks
them only through the counters.

Beats hold zeros in the octets that TKEEP leaves out, and the testbench
compares only kept octets. The 14 words of ``<set>.expect.memh`` are:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - STATUS at the end of the run, after the NAV end: [1] ABORTED,
       [3] REC_OVERFLOW, [4] ERROR_END. ACTIVE, SLEEP and CORE_RESET are 0.
   * - 1, 2, 3
     - CW_OK, CW_FAILED, CW_DROPPED
   * - 4, 5, 6
     - REC_COUNT, CRC_ERR, PAD_COUNT
   * - 7
     - 1 when ``rx_abort`` must rise
   * - 8
     - 1 when ``sleep_req`` must rise with ``rx_abort``
   * - 9
     - NAV end in microseconds after the arm (PPDU_TIME plus Duration), 0
       without an abort
   * - 10
     - index of the codeword holding PSDU octet 13, from whose last LLR
       ``abort_cycles`` is measured
   * - 11
     - number of beats of the whole packet
   * - 12
     - mask of words 0 to 6 that must match exactly (bit i for word i)
   * - 13
     - number of records, from the first, that must match exactly

Checking
--------

Without an abort the testbench compares every beat in order, then expects no
further beat. After the TLAST beat and the last codeword it reads STATUS, the
six counters and the first REC_COUNT records (at most 256) and compares them
with words 0 to 6 and the record file.

An aborted packet holds PSDU octets 0 to 11, and the file holds its two
beats, so the testbench compares it as any other packet. Beyond that:

- ``rx_abort`` rises within 2,700 cycles of the edge carrying the last LLR of
  the codeword that word 10 names, and ``sleep_req`` rises with it when word
  8 is 1 and stays low otherwise. ``sleep_req`` falls word 9 microseconds (1,000
  ``core_clk`` cycles each) after the arm.
- Only STATUS (mask 0x01) and the first record (at offset 0) are compared,
  because the codewords decoded before the flush depend on timing.

When the codewords end before PSDU_LEN octets, the file holds every octet with
at least one bit of the data field, and the last beat has TLAST and TUSER[1].
The bits of that last octet past the end of the data field carry no meaning,
and the testbench does not compare them.

The model chooses these details, which the specification leaves open:

- The filler for a dropped or truncated codeword is zero bits at the
  descrambler input, so its octets carry the descrambler sequence, with
  TUSER[0] set.
- The bits past the end of the data field are filler too, zeros at the
  descrambler input.
- When the data field ends on a beat boundary before PSDU_LEN octets, the
  packet closes on a beat of its own without octets. No set has this case.
- When the data field ends inside octet PSDU_LEN-1, every octet is kept and
  the beat that holds octet PSDU_LEN-1 closes the packet with TUSER[1], also
  when that beat is full. No set has a full closing beat of this kind.
- TUSER[0] is set on every beat with at least one kept octet that holds a
  bit of a failed codeword or of filler, and on every beat when SERVICE
  octet 0 holds one, because the descrambler state then may be wrong.
- CRC_ERR counts only the failures that write a record, never the search
  positions.
- A marker record is written at the position 65,535 units past the last
  record, unless that position writes a record of its own. No set has a
  delimiter exactly there.
- The MPDU at offset 0 must be at least 10 octets long to lead to an abort, so
  that Address 1 lies inside it. No set has a shorter first MPDU.

Sets
----

All sets arm with at most 6 iterations and use the station address
02:11:22:33:44:55. Every set but ``workload`` and ``abort_lanes`` has the
early stop on. The code is 11 (1944 bits, rate 5/6) unless the
table says otherwise. Most codewords carry up to three weak wrong signs, which
the engines correct in one or two iterations.

.. list-table::
   :header-rows: 1

   * - set
     - codewords
     - what it shows
   * - ``basic``
     - 8
     - four MPDUs to the station, EOF padding to the end of the PSDU
   * - ``workload``
     - 32
     - the specification's sustained worst case, for ``coded_mbps`` and the
       power activity: early stop off, so every codeword runs six
       iterations, and each lane carries one codeword every 2,500 ns (1,428
       idle edges before each codeword after the first on its lane, 2,400
       edges from marker to marker). The LLRs come from BPSK over AWGN,
       quantized as for the engine sets. At 3.6 dB the codewords would stop
       after 3 to 6 iterations with the early stop on, and all are clean at
       the sixth. Codewords 5, 10, 19 and 28, one on each engine and none
       holding a delimiter, are sent at 2.5 dB and do not converge, so their
       flagged bits depend on every detail of the decoder. The PSDU fills
       the data field to its last whole octet (6,478 octets), so it ends 2
       octets after the last EOF padding delimiter
   * - ``abort_other``
     - 8
     - first MPDU to another station with Duration 4 and PPDU_TIME 8: abort,
       sleep until 12 us after the arm, ``abort_cycles``
   * - ``abort_group``
     - 8
     - first MPDU to a group address: no abort
   * - ``duration_bit15``
     - 8
     - another station with Duration bit 15 set: abort without sleep
   * - ``nav_past``
     - 8
     - another station with Duration 0 and PPDU_TIME 0, so the NAV end has
       passed at the abort: abort without sleep
   * - ``fail_first``
     - 8
     - another station, but codeword 0 does not converge (full-confidence
       information bits, random parity signs): no abort, flagged beats
   * - ``search_other``
     - 8
     - the first delimiter fails its CRC and every MPDU goes to another
       station, Address 1 at octets 8 to 13 included; the search finds the
       second delimiter: no abort
   * - ``overrun``
     - 16
     - codeword 1 fails at six iterations and holds its bank while codeword 5
       waits in the other, so codeword 9 on the same lane is dropped. A gap of
       1,000 edges before codeword 13 lets the engine recover. The MPDUs after
       the filler are correct.
   * - ``crc_resync``
     - 8
     - the second delimiter is corrupt: one CRC-error record, search, resync at
       the third delimiter
   * - ``long_ampdu``
     - 48
     - 264 MPDUs of 30 octets and 53 EOF padding delimiters: REC_OVERFLOW,
       REC_COUNT 264, PAD_COUNT 53
   * - ``marker_gap``
     - 1,296
     - a corrupt delimiter at offset 0, then 65,536 units without a good
       delimiter: a marker record at offset 0xFFFF, then two MPDUs from offset
       1 (after the wrap)
   * - ``shortening``
     - 6
     - code 5 (1296 bits, rate 2/3) with N_shrt = 848, so codewords 0 and 1
       carry 142 shortening bits and the rest 141, and no codeword boundary
       falls on an octet
   * - ``abort_lanes``
     - 3
     - code 8 (1944 bits, rate 1/2), early stop off, N_shrt = 2,530: codeword
       0 carries the SERVICE field and PSDU octets 0 to 13 exactly, and
       codewords 1 and 2 carry 129 data bits each. A first MPDU of 10 octets
       to another station with Duration bit 15 set: abort without sleep.
       Codeword 1 comes on lane 1 right after codeword 0's last LLR (972
       idle edges), and codeword 2 on lane 2 right after codeword 1's
   * - ``abort_lanes_4us``, ``abort_lanes_12us``
     - 3
     - as ``abort_lanes`` with the early stop on, and codeword 1's marker
       3,840 or 11,520 edges (4 us or 12 us) after codeword 0's
   * - ``data_short``
     - 1
     - code 8 with N_shrt = 200 and PSDU_LEN 120: the 772 data bits end 4
       bits into PSDU octet 94, so the packet holds octets 0 to 94, octet 94
       flagged, and closes with TUSER[1]
   * - ``data_partial``
     - 1
     - code 9 (1944 bits, rate 2/3) with N_shrt = 29 and PSDU_LEN 157: the
       data bits end 3 bits into PSDU octet 156, the last one, so the packet
       holds every octet, octet 156 flagged, and closes with TUSER[1]
   * - ``data_partial_late``
     - 2
     - code 8 with N_shrt = 333 and PSDU_LEN 200: the data bits end 3 bits
       into PSDU octet 199, the last one, and codeword 1 comes two codeword
       lengths (1,944 edges) after codeword 0 on lane 1, so the data path runs
       dry between them. Run with TREADY high in one cycle of every four
   * - ``service_fail``
     - 4
     - code 9 (1944 bits, rate 2/3) filled by a PSDU of 646 octets. Codeword
       0 does not converge, and its decisions on data bits 0 to 6 are wrong
       at full confidence, so the descrambler takes a wrong state and every
       beat is flagged
   * - ``service_fail_short``
     - 2
     - code 9 with N_shrt = 2,568 and PSDU_LEN 1: codeword 0 carries 12
       SERVICE bits and fails as in ``service_fail``, codeword 1 carries the
       rest of SERVICE and the octet, whose one beat is flagged

``marker_gap`` is as short as the marker rule allows, and it is still the
longest run by far: 1,296 codewords, or about 330 us of lane traffic. Its
PSDU between the two delimiters is the descrambler sequence itself, so the
data bits of all but the first and last few codewords are zero. Those
codewords share one LLR image, and the generator checks that no 4-octet unit
of the sequence passes as a delimiter for the chosen seed.

The sets take 1.6 MB in all, of which ``marker_gap`` takes 0.7 MB.
