===========================
Headford-LDPC specification
===========================

Design
======

Headford-LDPC decodes the LDPC-coded data field of 802.11 PPDUs in a 2x2
Wi-Fi 6E client SoC. The demapper sends the 5-bit LLRs of each codeword, round
robin, to one of four identical decoder engines, each over its own
source-synchronous lane. An engine runs layered offset min-sum decoding with an
early parity stop and returns the hard decisions of the information bits. The
top puts the decoded bits back in codeword order, descrambles them and sends
the PSDU to the MAC on a 64-bit AXI4-Stream. On the way it parses the A-MPDU
delimiters. When the first MPDU is addressed to another station, the top
aborts the demapper and the engines and requests sleep until the end of the
NAV.

The block is built in ASAP7 with a 1.0 GHz core clock. Timing is signed off at
SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - trial synthesis
     - macros
   * - engine
     - ``ldpc_engine``
     - ``u_engine0`` to ``u_engine3``
     - 23,000 each
     - 32,103 each
     - 12 each
   * - top
     - ``ldpc_top``
     - one
     - 11,000 of its own
     - 10,263 of its own
     - 3

The engine is hardened once and placed four times, which gives about 139,000
cells and 51 macros from the trial syntheses. The specification's ceilings are
46,000 cells for the engine and 22,000 for the top, twice the planned counts,
because synthesis settings alone move the count by about half. Both trial
syntheses are within them. We neither pad the design nor cut its function to
meet a count, and the floorplan is sized from the measured area (see Engine
size), not from the estimate or the ceiling.

Cell count
----------

The planned counts were whole-level figures without a split by unit. The
trial synthesis of the engine (flat, SS, LVT and RVT cells, before scan, clock
tree and repair) gives 32,103 cells and 8,072 registers. The decoder core alone
takes 23,492 of them, about the planned figure for the whole engine, so the
excess is about the size of the periphery.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - check-node processors (27)
     - about 15,100
   * - forward and reverse shifters
     - 3,145
   * - hard-decision FIFO (flops)
     - 2,761
   * - layer control and code ROM
     - 2,459
   * - decoder core, total
     - 23,492
   * - output unit
     - 3,134
   * - loader
     - 2,449
   * - lane FIFO
     - 723
   * - record order queue
     - 644
   * - bank muxes
     - 638
   * - periphery, total
     - 8,570

The listed periphery units add to 7,588 cells, and the other 982 are not
split by unit. The two totals leave 41 cells that are in neither group.

The same run gives 11,352 um2 for the engine, of which the 12 macros take
7,196 um2, so the standard cells take about 4,160 um2 before the scan swap, the
clock tree and repair.

The trial synthesis of the top gives 10,263 cells of its own and 2,882
registers, about 1,140 of them in the four skid buffers. That is 740 cells
below the planned 11,000.

Sizing
------

``PROCESSORS`` is the number of check-node processors in an engine, and it is
27. The 802.11 codes have lifting sizes Z of 27, 54 and 81, and the memory
layout below needs m = Z / PROCESSORS to be a whole number for every one of
them. Of the accepted range of 18 to 27, only 27 divides 27, and so it is also
the only value that divides 54 and 81. The data path is therefore 27 lanes
wide, and a lane carries a 7-bit posterior or variable message, which gives
the 189-bit buses of the engine.

An engine takes at most one 1944-bit codeword every 2,500 ns, so the four
engines carry 4 x 1944 bits every 2,500 ns, which is 3,110 Mb/s of coded bits.
HE at 160 MHz with two spatial streams, MCS 11 and the 0.8 us guard interval
carries 2,402 Mb/s of data at rate 5/6, which is 2,882 Mb/s coded, so we have
about 8% in hand.

A lane runs at 480 MHz, DDR, with two LLRs on each edge, which is 1,920 million
LLRs per second. A 1944-bit codeword takes 1,012.5 ns of lane time, so the
limit of one codeword every 2,500 ns comes from the decoder, not from the lane.
The shorter codes (648 and 1296 bits) are chosen only for PPDUs of one or two
codewords (IEEE Std 802.11-2020, Section 19.3.11.7.5, LDPC PPDU encoding
process). They therefore land on engines 0 and 1 and never queue behind each
other.

RTL freeze
----------

The RTL is frozen at commit f1d77b1, on which both levels were taken to GDS
and through the sign-off command. A later RTL change needs a reason from a
report, a review finding or a failing test, and the change's commit names it.

One change was made after the freeze, at commit 8eba39d. The top's sign-off
reported "constrained clock/shift: 4 register clock pins have no clock:
u_engine0/core_clk to u_engine3/core_clk", because each engine selected
``scan_clk`` with its own muxes, and a hardened block is timed through one view
in every mode. The scan clock is now selected at the top's clock roots (see
Clocking and the change review in the design review).

Release 1.1 changes the RTL once more, at commit 470bc61 and two small
follow-ups, to add the clock gates of the plan (Clock gating), which release
1.0 left out. The change has its own review (findings 18 to 21 in the design
review). Both locked benches pass unchanged on it.

Engine
======

Data flow
---------

The units, in the order of the data flow, are:

- lane interface: DDR capture flops clustered at the lane pins, then an
  8-entry asynchronous FIFO into ``core_clk`` with Gray pointers and two-flop
  synchronizers. An entry holds one ``lane_clk`` cycle, which is four LLRs and
  the two marker bits (22 bits).
- loader: collects one block column of LLRs in flops and writes its m words to
  the loading posterior bank. It detects overrun (a marker arrives and no bank
  is free) and truncation (a marker arrives before the open codeword has its n
  LLRs).
- bank manager: two posterior banks, one loading while the other decodes or
  outputs, and the muxing of the loader, the decoder and the output unit onto
  them.
- record order queue: eight entries in marker order, so that a dropped or
  truncated codeword is reported in its place. A decoded codeword takes an
  entry of its own. A run of consecutive dropped codewords, or of consecutive
  truncated ones, shares one entry with a count of up to 4,095.
- arm and abort: ``ctl_arm`` and ``ctl_abort`` flush the loader, the read side
  of the lane FIFO, the decoder, both banks and the record order queue.
- code tables: a ROM for the 12 codes (648, 1296 and 1944 bits at rates 1/2,
  2/3, 3/4 and 5/6) with each layer's columns and shifts in read order. It is
  generated by ``model/schedule.py`` and committed with it.
- decoder: the layer pipeline, the 27 check-node processors, the forward and
  reverse shifters, the scoreboard, the check-record store, the
  variable-message FIFO, the hard-decision FIFO and the early stop.
- output unit: reads the hard decisions of the information columns from the
  decoded bank, restores the bit order and sends 64-bit beats to the top.

Every engine port is registered next to its pin, except the clocks, the resets
and the lane inputs, which go straight to their capture flops or
synchronizers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
     - contents
   * - posterior bank 0 and 1
     - ``fakeregfile_128x64`` (two-port)
     - 6
     - three side by side for each bank, 128 x 192
     - LLRs of the loading codeword, posteriors of the decoding one (72 words
       used at Z = 81)
   * - check records
     - ``fakeram7_64x256`` (single-port)
     - 3
     - 64 x 768
     - 27 check records and 12 edge signs for each of 27 lanes at each
       address
   * - variable-message FIFO
     - ``fakeregfile_128x64`` (two-port)
     - 3
     - 128 x 192
     - Q from the processors to the write-back (at most 20 of the 128 entries
       in use in the decoder core's unit simulation)

In a posterior word, lane l sits in bits 7l+6 to 7l of the 189 bits that are
used. A check record is min1, min2, a 5-bit index and the sign product, 16
bits, so an address holds 27 x 16 + 27 x 12 = 756 bits of the 768. Each
sub-layer takes one record address, and a second one where the row weight
exceeds 12. The widest rows (weight 22, at rate 5/6) need two addresses, and
the most addresses any code uses is 36 of the 64.

``fakeram7_64x256`` has 521 signal pins on its 46.8 um edge and no write mask,
so every check-record write is a whole word. The processors exchange 1,536
bits with the three RAMs. The macro views are typical only. Every SRAM output
is registered with a whole cycle for the macro's clock-to-output (about
300 ps at SS), and figures that rest on the macro timing are estimates.

Memory layout
-------------

A layer of the base matrix with lifting size Z is processed as m = Z / 27
sub-layers of 27 check nodes. Sub-layer j (j = 0 to m-1) holds checks
j + m·k for k = 0 to 26, not 27 consecutive checks. Variable v of block column
c is stored at word c·m + (v mod m), lane v div m.

With this layout a sub-layer reads exactly one word for each block column of
the layer. For a block with shift s, sub-layer j reads word
c·m + ((j + s) mod m) and rotates it once across the 27 lanes by
q = ((j + s) div m) mod 27. Check k of the sub-layer meets lane (q + k) mod 27
of the word. The forward shift gives ``shifted[k] = word[(q + k) mod 27]``, and
the reverse shift writes ``word[(q + k) mod 27] = shifted[k]``.

To see why, write j + s = a·m + b with b < m. Check j + m·k meets variable
(j + m·k + s) mod Z = m·((a + k) mod 27) + b, whose word is c·m + b and whose
lane is (a + k) mod 27. The sub-layers of one layer read different words of
each column, so they touch disjoint variables and the result equals plain
layered decoding with all Z checks of the layer at once.

The code ROM stores each shift as s = shift_q·m + shift_r (shift_q 0 to 26,
shift_r 0 to m-1), so the word offset and the rotation of sub-layer j follow
from one small addition.

The layer control fetches one ROM entry a cycle and queues up to four edges
ahead of the read issue. The code's settings (m, the layer count, the
row-weight flag and a one-hot table select) are registered as a decode starts.
The index of the next fetch is a register with a one-hot copy that drives the
ROM's rows directly. It is chosen from registers alone, as the index plus one,
the first entry of the current layer for the next sub-layer, or 0 for the next
iteration. Each entry also flags whether the entry after it ends the
sub-layer, so the choice never waits for the ROM.

Layer pipeline
--------------

For each edge the pipeline reads the posterior word, shifts it forward,
forms Q = P - R_old, feeds the 27 processors and pushes Q into the
variable-message FIFO. When a sub-layer's last edge has passed the processors,
its records are final. The write side then takes Q back from the FIFO, forms
R_new and P_new = Q + R_new, shifts the word back and writes it to the bank.
R_old comes from the sub-layer's record and edge signs, read as its first
edge enters the pipeline.

The read side has eight stages and the write-back side seven. Each stage is
one ``core_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - c0
     - posterior read address and enable from flops
   * - c1
     - posterior word at the macro outputs, check-record read (first edge, and
       the edge that needs the second record word)
   * - c2
     - posterior word registered, forward shift by 3·(q div 3), record
       registered
   * - c3
     - forward shift by q mod 3, R_old
   * - c4
     - Q from P and R_old, magnitude clamp, HD of P
   * - c5
     - running min1, min2, index and sign product updated, Q written to the
       variable-message FIFO, hard decisions pushed, parity
   * - c6, c7
     - first and second record words written, after the sub-layer's last edge
   * - d0
     - variable-message FIFO read, from the cycle in which the sub-layer's last
       edge is in c4
   * - d1
     - FIFO data at the macro outputs
   * - d2
     - registered, R_new
   * - d3
     - P_new = sat7(Q + R_new), hard decisions popped
   * - d4
     - hard decisions compared, stop decided, reverse shift, first step
   * - d5
     - reverse shift, second step, scoreboard bit cleared
   * - d6
     - posterior write address, enable and data from flops

When a sub-layer's last read is in c0 in cycle L, its edge e is written back
in cycle L + 10 + e. The last read therefore comes 10 cycles before the first
write-back, SRAM accesses included, inside the specification's bound of 12.
Each processor's running minimum (min1, min2, index and sign product) updates
in one cycle.

A scoreboard holds every word with a write-back pending. A read of such a
word waits until the cycle after its write, because the design has no bypass
from the write-back to the read. The write port takes one word a cycle, so a
sub-layer's last read also waits until its write-backs can follow those of
the sub-layer before it. This only matters where the row weight drops. A read
that needs a record word also waits when its c1 would meet a record write.

The scoreboard and these waits guard every hazard, so the code tables are
correct for any pipeline latency, and the latency only sets the cycle count.
The schedule generator's latency parameter is 12 cycles, and the column
orders committed with it were searched for 12. The RTL's 10 cycles decode in
fewer cycles than the generator prints (see the table below).

Numeric rules
-------------

The model and the RTL agree bit for bit, iteration counts included. The rules
are these.

- A channel LLR is 5-bit two's complement (-16 to 15), positive meaning bit 0.
  It is loaded into the posterior bank sign-extended to 7 bits.
- Every 7-bit saturation clamps to -63 to +63.
- Q = P when P is saturated (+63 or -63), and Q = sat7(P - R_old) otherwise.
  A saturated posterior no longer holds the R_old that went into it. Taking
  R_old off again on every pass pulls decided bits towards zero, and decoding
  past convergence can then lose a codeword that was clean in an earlier
  iteration.
- The processor uses the magnitude of Q clamped to 31 (5 bits).
- Over the edges of a check in read order, min1 is the smallest magnitude,
  idx is the position (from 0, in read order) of its first occurrence, min2 is
  the second smallest (equal to min1 on a tie), and sprod is the XOR of the
  signs of Q, where the sign is 1 for Q < 0.
- For edge e, the magnitude is min2 when e = idx and min1 otherwise, less one
  LSB and not below 0. The sign is sprod XOR sign(Q_e). R is the magnitude with
  that sign.
- P_new = sat7(Q + R_new).
- R_old is 0 in the first iteration, and records are not read then. In later
  iterations R_old is rebuilt from the stored record and the stored edge sign
  with the same rule.
- The hard decision HD(P) is 1 when P < 0.
- ``ctl_max_iter`` of 0 is taken as 1, and 7 as 6.

Early stop
----------

An iteration is clean when both hold:

- the parity of every check over HD of the posteriors as read is 0, and
- no write-back in the iteration changes a hard decision (HD(P_new) equals HD
  of P as read, for every edge).

The second condition makes the first one sufficient. If no hard decision
changes during the iteration, every parity was taken over the same vector, and
that vector is a codeword.

After iteration i the decoder stops when the early stop is enabled and
iteration i was clean, or when i equals the maximum. The iteration count is i
(1 to 6), and ``fail`` is set when iteration i was not clean. Reads of
iteration i+1 may have started, but its writes are never committed after a
stop.

The old hard decisions (27 bits a word) travel from the read to the write-back
in a FIFO of flops beside the variable-message FIFO, because Q fills 189 of
that FIFO's 192 bits and R_old is gone by the write-back. Its entries also
carry the word address and the rotation for the write-back, 39 bits in all.
It holds 24 entries. At most the longest row plus one edge is in flight there,
23 edges, and 23 were seen in the decoder core's unit simulation. The parity
and the changed flag are gathered over the iteration and decided at its last
write-back.

Schedule and cycle budget
-------------------------

An iteration reads one word for each block of the base matrix in each
sub-layer, which is m·E reads for a code with E nonzero blocks. The table
gives the reads at six iterations and two counts of decode cycles, which
include the stalls and the pipeline fill and drain. The first is printed by
``model/schedule.py`` with its latency parameter of 12 cycles. The second is
the decoder's busy time at six iterations in the decoder core's unit
simulation, with the RTL's latency of 10 and the same code tables.

.. list-table::
   :header-rows: 1

   * - n
     - rate
     - layers
     - E
     - widest row
     - reads per iteration
     - reads at six iterations
     - decode cycles, schedule generator
     - decode cycles, decoder unit simulation
   * - 648
     - 1/2
     - 12
     - 88
     - 8
     - 88
     - 528
     - 1,401
     - 1,260
   * - 648
     - 2/3
     - 8
     - 88
     - 11
     - 88
     - 528
     - 1,107
     - 1,014
   * - 648
     - 3/4
     - 6
     - 88
     - 15
     - 88
     - 528
     - 969
     - 900
   * - 648
     - 5/6
     - 4
     - 88
     - 22
     - 88
     - 528
     - 835
     - 790
   * - 1296
     - 1/2
     - 12
     - 86
     - 8
     - 172
     - 1,032
     - 1,608
     - 1,479
   * - 1296
     - 2/3
     - 8
     - 88
     - 11
     - 176
     - 1,056
     - 1,451
     - 1,358
   * - 1296
     - 3/4
     - 6
     - 88
     - 15
     - 176
     - 1,056
     - 1,339
     - 1,270
   * - 1296
     - 5/6
     - 4
     - 85
     - 22
     - 170
     - 1,020
     - 1,321
     - 1,276
   * - 1944
     - 1/2
     - 12
     - 86
     - 8
     - 258
     - 1,548
     - 2,124
     - 1,995
   * - 1944
     - 2/3
     - 8
     - 88
     - 11
     - 264
     - 1,584
     - 1,965
     - 1,896
   * - 1944
     - 3/4
     - 6
     - 85
     - 15
     - 255
     - 1,530
     - 1,862
     - 1,793
   * - 1944
     - 5/6
     - 4
     - 79
     - 20
     - 237
     - 1,422
     - 1,606
     - 1,567

E and the widest row are counted from the base matrices (IEEE Std
802.11-2020, Section 19.3.11.7, LDPC codes).

Stalls come only at layer boundaries. Within a layer the sub-layers touch
disjoint words. The first reads of layer l+1 can hit a word that the last
sub-layer of layer l writes back 10 cycles and more after its last read. The
generator therefore orders the columns within each layer so that the words
written last by one layer are read last by the next. Rate 1/2 at n = 1944 is
the critical code because it has the most boundaries (36 sub-layers an
iteration). In the code's own column order the generator prints 2,346 cycles
for it, close to the whole budget, against 2,124 in its own order. With m = 1
every layer is one sub-layer and the stalls are larger in proportion, but the
648-bit codes have a third of the reads.

The specification's limit is 2,500 cycles from a 1944-bit codeword's last LLR
at the lane pins to its last output beat, at six iterations with the engine
otherwise idle. We split it as follows.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - decoding, six iterations with stalls, fill and drain
     - 2,350
   * - lane FIFO crossing, completion of the last block column, start of the
       decoder, output of up to 26 beats and the pin registers
     - 150
   * - total
     - 2,500

The output unit reads kb·m words (60 at rate 5/6) and sends ceil(k/64) beats
(26 at rate 5/6). In engine simulation of a 1944-bit rate-5/6 codeword, the
decoder started 9 cycles after the last lane edge, and the last beat left 73
cycles after the decoder finished, 82 of the 150 cycles. The engine bench's
``latency`` run measures the total for a 1944-bit rate-1/2 codeword.

Loader and banks
----------------

The loader takes the LLRs in codeword order, four a ``lane_clk`` cycle, and
fills a block column of Z LLRs in flops. Because variable v goes to word
v mod m and lane v div m, the m words of a column are complete only when the
whole column has arrived, and the loader then writes them in m cycles.

A bank is free, loading, waiting for the decoder, decoding, waiting for the
output unit, or outputting. A codeword's marker takes a free bank. When both
banks are busy the codeword is dropped (overrun). When a marker comes before
the open codeword has all n LLRs, the open codeword is truncated, its bank is
freed, and the new codeword starts in it. Dropped and truncated codewords keep
their place in the record order queue. A decoded codeword's record is queued
when its last word is written, and a dropped or truncated one's at the marker
that drops or ends it. The queue has eight entries, and a record that finds it
full and cannot join the newest entry is lost. Only a source that breaks the
lane limit while the output is held back can fill it.

With the lane limit of one 1944-bit codeword every 2,500 ns, a codeword loads
in about 1,013 ns and decodes and outputs in at most 2,500 cycles, so two banks
are enough while the top takes each record as it comes. When TREADY is low,
or the drain waits for a lane that lags, the records back up, and an engine
holds at most four codewords that the drain has not released:

- one in each of its two reorder slots (Collect),
- one in the bank being output, whose record of 16 to 26 beats does not fit
  in the 4 skid entries and the output unit's 8-entry beat FIFO, so the bank
  stays taken,
- one in the other bank.

The fifth marker finds both banks busy and drops its codeword. At the lane
limit it comes 4 x 2,500 = 10,000 ns after the marker of the oldest codeword
in the slots. The drain releases that slot at most about 3,750 ns after the
marker:

.. list-table::
   :header-rows: 1

   * - step
     - time (ns)
   * - loading
     - 1,013
   * - decoding and output (the specification's limit)
     - 2,500
   * - collect, alternating with the other engine on the reorder macro
     - 30
   * - drain of the round's four codewords of up to 1,620 bits, at 32 bits a
       cycle after the gearbox
     - 203
   * - total
     - 3,746

Once the slot is free, the banked codeword's last beats leave and its bank is
released in under 100 cycles. That leaves 10,000 - 3,746 - 100, about
6,150 ns, in which the drain may stand still, and the interface allows 6 us of
TREADY low and 6 us of lag of a marker behind that of a later codeword. Both
hold the drain, so they add. After a stall the drain passes the backlog (at
most 16 records of up to 1,620 bits) in under 1,000 cycles, so stalls with at
least 1 us of TREADY high between them count separately.

Output unit
-----------

The output unit reads the information columns of the decoded bank, m words
for each column, and rebuilds bit v of the column from word v mod m, lane
v div m. Bit b of the information part goes to beat b / 64, bit b mod 64, and
the unused bits of the last beat are 0.

Top
===

The top runs on ``core_clk``, except the AXI4-Lite slave and the
configuration registers, which run on ``cfg_clk``. The two clocks are
synchronous, so the top passes data between them over single-cycle paths.

axil
----

The AXI4-Lite slave holds the configuration and status registers and the
window onto the delimiter records. Its register map is in the interface
document. An ARM write raises a level for one ``cfg_clk`` cycle, which is two
``core_clk`` cycles, and the core side arms on its rising edge. The slave
completes at most one write every two ``cfg_clk`` cycles, so every ARM pulse is
followed by a low ``cfg_clk`` cycle and two ARMs are never merged. The core
side takes a copy of the whole configuration at ARM and decodes the PPDU with
that copy.

Sequencer
---------

At ARM the sequencer pulses ``ctl_arm`` to all four engines with the code, the
maximum iterations and the early-stop enable. The round robin restarts at
engine 0, so codeword n is decoded by engine n mod 4, and engine K delivers
(CW_COUNT + 3 - K) div 4 records in the PPDU. The sequencer splits SHORTEN over
the codewords by a division of one quotient bit a cycle, 16 cycles after ARM,
before the drain starts. It ends the PPDU when the drain has sent the last
codeword, at an abort and at a lane reset.

Collect
-------

The collect writes each engine's beats into that engine's next free slot of
the reorder buffer. The buffer is two ``fakeregfile_128x64`` macros, 8 slots
of 32 words, two slots for each engine. Engines 0 and 1 write the first macro
and engines 2 and 3 the second. A slot holds a whole record (at most 26
beats), and a slot is free again when the drain has read it.

``dec_ready`` is registered at both ends, so two beats can still arrive after
the collect lowers it. Each engine has a skid buffer of four entries in front
of the macro's write port. The collect sets ``dec_ready`` for the next cycle
only when the skid buffer's fill after this cycle, plus this cycle's and the
last cycle's ``dec_ready``, is at most 3. Two entries hold the beats in
flight, and the other two cover the beat that arrives while ``dec_ready`` is
decided and one cycle of write latency, so that an engine can send one beat a
cycle. With two entries no beat would be lost, but an engine would be held to
one beat in three cycles. An engine that has no free slot waits.

When both engines of a pair have a beat for their macro in the same cycle,
the lower-numbered engine writes unless it won the last such conflict, so the
two alternate. The record of who won is cleared at ARM. A codeword is counted
in CW_OK, CW_FAILED or CW_DROPPED when its last beat is written into the
reorder buffer.

The collect takes from each engine only as many records as the PPDU gives it
(codewords K, K + 4, K + 8 and so on) and discards any further record.

Drain
-----

The drain reads the slots in codeword order. It drops each codeword's
shortening bits, which are the last bits of its information part, and passes
the data bits on. The first N_shrt mod N_cw codewords carry
floor(N_shrt / N_cw) + 1 shortening bits and the others floor(N_shrt / N_cw)
(IEEE Std 802.11-2020, Section 19.3.11.7.5, LDPC PPDU encoding process).

A codeword that an engine dropped or truncated arrives as a one-beat record
with its flag. The drain then sends as many zero bits as the codeword has data
bits, flagged as filler. The octet alignment and the descrambler stay in step,
and the drain never waits for bits that will not come. The filler enters the
descrambler as zeros, so its octets on the stream are not zero and carry no
meaning. Bits of a codeword that did not converge are passed on and flagged in
the same way. After the last codeword the drain sends a closing beat of 16
bits, and the gearbox fills its final word with zeros. No codeword carries
those bits, so they are marked as filler, and an octet made only of them is
not kept (interface, AXI4-Stream). An octet that they complete is kept and
marked as partial. When it lies inside PSDU_LEN, the data field has ended
before the PSDU, and the parser closes the packet as an error end.

Descrambler
-----------

The descrambler is the 802.11 scrambler x^7 + x^4 + 1 (IEEE Std 802.11-2020,
Section 17.3.5.5, PHY DATA scrambler and descrambler). Its state is taken from
the first seven data bits, the scrambled zeros of the SERVICE field. When
SERVICE octet 0 is flagged, that state may be wrong, and the descrambler
flags every PSDU octet. The 16 SERVICE bits are removed, then PSDU_LEN
octets go on, bit 0 of each octet first, and the bits after them are
discarded.

Delimiter parser
----------------

The parser looks at the PSDU 32 bits a cycle, at 4-octet boundaries from the
PSDU start. It checks each delimiter's signature and CRC-8 and steps over the
MPDU and its padding to the next delimiter. The delimiter format is in the
interface document.

The parser writes one record for each delimiter of nonzero length into the
256 x 32 record RAM (``fakeram7_256x32``). A record holds the offset in 4-octet
units modulo 2^16, the MPDU length, EOF and the CRC result. An HE PSDU
reaches about 1.6 MB, so the offset is kept modulo 2^16 and software unwraps
it from consecutive records.

- padding counter: a delimiter of length 0 with a good CRC and signature is
  counted in PAD_COUNT and not recorded, because EOF padding alone can add
  about 250 of them.
- CRC failure: the parser records one CRC-error record at that position, with
  the length field as read, and searches on at each following 4-octet
  boundary. Search positions that fail are not recorded. CRC_ERR counts the
  failures that write a record and never a search position.
- offset marker records: when 65,535 four-octet units have passed since the
  last record, or since the PSDU start before the first record, the parser
  writes a marker record (length 0, the current offset) at the next
  position. The marker is left out when that position
  writes a record of its own. Consecutive records are therefore at most
  65,535 units apart, which keeps the unwrapping unambiguous across a long
  search or a long MPDU.
- overflow: past 256 records nothing more is written, REC_OVERFLOW is set and
  REC_COUNT counts on.

The parser's writes have the RAM's single port first, and a read from the
AXI4-Lite side waits for a cycle without a write. A read of a record at or
above REC_COUNT returns 0 without reading the RAM, so software never sees a
record of an earlier PPDU.

From the delimiter at offset 0, when it passes with a length of at least 10
octets, the parser takes the Duration (MPDU octets 2 and 3, little endian)
and Address 1 (MPDU octets 4 to 9), which are PSDU octets 6 to 13. A shorter
first MPDU would leave part of Address 1 outside it.

The parser decides the abort on PSDU word 2 (octets 8 to 11). The descrambler
forms PSDU word j from the upper half of data word j and the lower half of
data word j+1, because the SERVICE field takes the first 16 data bits, so
when it puts out word 2 it already holds data word 3, whose upper half is
PSDU octets 12 and 13. It passes those two octets and their flags to the
parser with word 2. Every abort condition is therefore known once the
codeword holding PSDU octet 13 has come out, and no later codeword, on any
lane, delays the abort.

Abort and sleep
---------------

The top aborts when all of these hold:

- the delimiter at offset 0 passed its CRC and signature with a length of at
  least 10 octets, reached from the PSDU start with no earlier failure or
  search, and PSDU_LEN is at least 14,
- its Address 1 is neither STA_ADDR nor a group address (bit 0 of octet 0
  set), and
- codeword 0, which holds the SERVICE field, and every codeword holding PSDU
  octets 0 to 13 converged, and none of them was dropped or truncated.

On the abort ``rx_abort`` rises and stays high until the next ARM or a core
reset. ``ctl_abort`` pulses to the engines, and the packet on the stream is
closed with TLAST and the error flag after PSDU octets 0 to 11 (interface,
AXI4-Stream). ``sleep_req`` rises with ``rx_abort``
and falls on the third ``core_clk`` edge after the NAV end, which lies
PPDU_TIME plus Duration microseconds after the ``core_clk`` edge at which
BVALID of the ARM write rises. It stays low when Duration bit 15 is set or when the
NAV end has already passed. It also falls at the next ARM or a core reset.

``core_clk`` keeps running at the pin during sleep, because the NAV count runs
on it. The engines are flushed, and their decoder, loader, output and macro
gates stay closed. At the top only the sequencer with the NAV count, the abort
unit, the AXI4-Lite side, the record RAM's gate, the synchronizers and the
port registers are clocked. The stream gate stays open while the closing beat
waits on TREADY, so the closing beat keeps its clock until it is accepted.

The specification's limit for the abort is 2,700 cycles from the last LLR of
the codeword holding PSDU octet 13 to ``rx_abort``, without contention. The
engine takes up to 2,500 of them, which leaves 200 for the collect, the drain,
the descrambler, the parser and the decision. In a top simulation with a
stand-in engine, the top added about 20 cycles to the engine's decode time,
and up to about 26 more when the other engine on the same reorder macro was
writing. The top bench's ``abort`` run measures the figure.

axis
----

The axis packs the octets into 64-bit beats with TKEEP and TLAST, holds each
beat against TREADY, and drives the stream from registers. The format and the
flags are in the interface document.

Corner cases of the top
-----------------------

Six cases found in a second review of the top are settled as follows.

- The abort is taken only from the delimiter at offset 0 with the SERVICE
  codeword converged, as listed under abort and sleep. A delimiter found by a
  search never leads to an abort.
- The axis, and the logic that feeds its closing beat, keep their clock until
  the TLAST beat is accepted. With no clock gates in the RTL this holds
  because nothing stops the clock.
- An ARM that finds the previous PPDU unfinished first closes the old packet
  with TLAST and the error flag. Beats from the engines in the cycle of
  ``ctl_arm`` and the next are discarded, because the flush only takes effect
  after them, and the skid buffers and slots are cleared.
- While the core domain is in reset, the configuration side reports it in
  STATUS.CORE_RESET, and accesses that need the core logic answer SLVERR. A
  record read completes with SLVERR when the configuration side sees the
  reset before its record arrives, and otherwise with OKAY and the record.
- The budgets of the ``core_clk`` ports are measured from the mean arrival of
  ``core_clk`` at the port registers, because the MAC and the demapper were
  built to the same 550 ps insertion.
- The parser writes offset marker records so that consecutive records are at
  most 65,535 four-octet units apart.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in each level. Functional
registers reset synchronously from the synchronizer output, because the ASAP7
scan flops have no asynchronous reset. A synchronizer's output asserts at
once and releases on the second rising edge of its clock after the reset pin
rises (the third when the release misses the flops' recovery time). Logic
that a reset synchronizer does not reset reads its output through a further
two-flop synchronizer on ``core_clk``, which asserts and releases two edges
later. No port accepts a transfer while the logic behind it is in reset.
Every unit and macro clock gate is open during the synchronous reset, and every
register-level gate whose group has a reset value too, so that registers behind
a gate are reset.

.. list-table::
   :header-rows: 1

   * - reset
     - engine
     - top
   * - ``rst_core_n``
     - Every ``core_clk`` register returns to idle and codewords in flight are
       lost. The lane FIFO is reset as a whole. A synchronized flag resets the
       write side as well, and the read side leaves reset only after the write
       side has acknowledged through a synchronizer. ``dec_valid`` is 0 from
       the first rising edge of ``core_clk`` after ``rst_core_n`` falls. After
       the release the write side restarts at most about 15 ns later
       (calculated from the synchronizer stages at the nominal clocks; a
       simulation of the RTL at the top bench's lane phases gave 6.9 to
       8.6 ns), and
       markers before that are lost.
     - Every ``core_clk`` register returns to idle. TVALID, ``rx_abort`` and
       ``sleep_req`` are low and the NAV count stops. ``rst_core_n`` is the
       ARESETn of the AXI4-Stream, shared with the MAC, so an unfinished packet
       ends with the reset on both sides. The configuration side sees the core
       reset through a synchronizer on ``core_clk``, from the second rising
       edge of ``core_clk`` after ``rst_core_n`` falls until the second after
       the core side has left reset. Meanwhile STATUS reads 0x20 (CORE_RESET)
       and, like CTRL, the counters and the records, answers SLVERR. A record
       read completes with SLVERR when the configuration side sees the reset
       before its record arrives, and otherwise with OKAY and the record. A
       CTRL write judged before the configuration side sees the reset answers
       OKAY and its ARM is lost in the reset. The configuration registers keep
       their values.
   * - ``rst_cfg_n``
     - (no such port)
     - The AXI4-Lite slave and the configuration registers return to their
       reset values. ``rst_cfg_n`` is the ARESETn of the AXI4-Lite interface,
       shared with its master. The core side decodes the current PPDU with the
       copy of the configuration it took at ARM. A pending record read is
       dropped, and the core side's record port returns to idle.
   * - ``rst_laneK_n`` (engine ``rst_lane_n``)
     - The capture flops and the FIFO write side reset. The reset is also
       synchronized into ``core_clk``, where from the second rising edge
       after the fall it empties the read side and abandons a partly received
       codeword without a report. A marker that reaches the loader in that
       cycle is dropped with it.
     - A lane reset while a PPDU runs ends that PPDU. An open packet closes
       with TLAST and the error flag after a prefix of the PSDU, and then
       STATUS.ERROR_END is set. Records from the engines are discarded until
       the next ARM.
       Between PPDUs a lane reset has no other effect.

Each reset alone, in mid-traffic, and an access in the first cycle after it
ends belong to the bench runs ``core_reset`` and ``lane_reset`` (engine) and
``resets`` and ``lane_marker`` (top). The exact outcome of each case at the ports
is in the interface document.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - ``core_clk``
     - 1.000 ns
     - top pin, SoC PLL
     - the engines' decoders and the top's collect, drain, parser and output
   * - ``cfg_clk``
     - 2.000 ns
     - top pin, ``core_clk`` divided by 2 in the SoC clock controller
     - the AXI4-Lite slave and the configuration registers
   * - ``lane_clk0`` to ``lane_clk3``
     - 2.083 ns
     - forwarded with each lane
     - DDR capture and the FIFO write side (the engine's port is
       ``lane_clk``)
   * - ``scan_clk``
     - 10.0 ns
     - top pin
     - every register, in shift and capture

``cfg_clk`` is a generated clock at its own port, divided by 2 from the
``core_clk`` port and in phase with it. Transfers between the two domains are
timed as ordinary single-cycle paths, so the ``cfg_clk`` tree is balanced to
the ``core_clk`` insertion at the registers that exchange data. The AXI4-Lite
ports are timed against ``cfg_clk`` at the port. The lane clocks are
asynchronous to ``core_clk`` and to each other, and a lane clock runs
continuously while its lane reset is high.

There are three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - registers take
   * - ``func``
     - 0
     - 0
     - D, on their functional clocks
   * - ``shift``
     - 1
     - 1
     - SI, on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - D, on one ``scan_clk`` pulse

The requirements name ``func`` and ``shift``. ``capture`` is our own mode,
signed off from release 1.2 with its own constraints at both levels. In both
test modes a clock mux (``ldpc_clock_mux``) at each clock root of the top
selects ``scan_clk`` for every register, and the clock gates follow their
functional enables in ``capture`` (their test enable is ``scan_en``).

The top has six muxes. The ``core_clk`` mux stands beside the ``core_clk`` pin
and feeds the top's own registers and the four engines' ``core_clk`` pins. The
``cfg_clk`` mux stands beside it. Each lane has a mux at the south edge, on the
line from ``lane_clkK`` to engine K's ``lane_clk`` pin, in place of the lane
buffer that the data bits pass. The engine has no scan clock pin, no
``test_mode`` pin and no mux, so its clock pins carry the mode's clock and its
timing view has the same clock pins in every mode. The ``scan_clk`` input of
each lane mux comes through a branch of its own and a delay chain beside the
mux (Test-mode clocks).

Port reference
--------------

The port budgets of ``core_clk`` and ``cfg_clk``, and of ``scan_clk`` in
shift and capture, count from the mean clock arrival at the top's own
registers. In both test modes the tester applies every input 2 ns after the
``scan_clk`` edge and strobes every output 2 ns before the next edge, the lane
ports and ``scan_in`` included. Those are
the registers at the ports: every functional port of the top is registered in
the top, and the engines' registers face no top port except the scan chains'
ends. The SoC therefore takes the top's registers as switching at that mean.
The top's constraints find the register nearest the mean at every corner
(``at_mean_arrival``), the top's sign-off counts from the same registers with
the engines as blocks, and our flat check restricts the mean to the same
registers. The top's tree is balanced so that the engines' registers arrive
within a few picoseconds of this mean at SS and FF (Clock trees).

Clock gating
============

Release 1.1 gates ``core_clk`` in both levels. Every gate is the ICG wrapper
(``ldpc_clock_gate``, an LVT ICG of the kit) with ``scan_en`` on its test
enable, so every gated register takes ``scan_clk`` in shift. No gate is in a
scan chain. The gates fall into three kinds:

- unit gates, which hold a whole unit while it has nothing to do,
- a gate on each SRAM clock pin, inside the macro's wrapper, open only in a
  cycle in which that port is accessed,
- register-level gates, which replace the hold muxes of every group of 32
  register bits or more that loads under one enable.

A register behind a gate may hold its value for ever, so an enable covers
every condition under which a register behind it changes. Every unit and
macro gate is also open during the synchronous core reset and the arm and
abort flush. Register-level gates take the ungated clock, with the group's
own load condition as the enable, so that every gated register is exactly one
gate below the tree's root. Their enables imply their unit's.

A macro's read data is used only in the cycle after that port's own read.
Gating a read clock therefore changes nothing, since the macro holds its
output until its next read in either case. RTL assertions in the decoder, the
output unit, the drain and the parser check the rule in every bench run.

Engine gates
------------

.. list-table::
   :header-rows: 1

   * - gate
     - registers and macro clocks behind it
     - enable (with the core reset and the flush)
   * - ``u_decoder.u_pipeline_gate``, ``u_forward_gate``, ``u_reverse_gate``,
       ``u_fifo_gate`` (the shared control)
     - layer control, scoreboard and edge pipeline; posterior register and
       forward shifter; reverse shifter and distribution; message and
       decision FIFO pointers and early stop (about 1,860 registers in four
       groups of at most about 600)
     - the bank manager's ``decoding``: from the bank hand-over to the last
       write-back and done
   * - ``u_decoder.g_row[R].u_row_gate``, R = 0 to 2
     - the nine processors of row R (567 registers)
     - as the shared gate
   * - ``u_loader.u_loader_gate``
     - the loader and its queue (489 registers)
     - ``awake``: from an entry with a marker at the lane FIFO's head until
       the codeword's last word, queue included, is in the bank
   * - ``u_output.u_output_gate``
     - the output unit except the ``dec_*`` pin registers (111 registers)
     - a bank waits for output or is read out, beats wait for the pins, or a
       dropped or truncated codeword waits to be reported
   * - each macro port, inside its wrapper
     - one clock pin of one SRAM (21 gates)
     - that port's read enable, write enable or chip enable in this cycle

.. list-table::
   :header-rows: 1

   * - register-level gate
     - group
     - enable
   * - ``g_row[R].u_record_gate``
     - stored records of the row's nine processors (144 bits)
     - ``load_record``
   * - ``g_row[R].u_signs_gate``
     - stored edge signs (108 bits)
     - ``load_signs``
   * - ``g_row[R].u_update_gate``
     - running minimum, index, sign product and parity (153 bits)
     - ``valid[5]``, an edge update
   * - ``g_row[R].u_final_gate``
     - finished record of the sub-layer (144 bits)
     - an update of a sub-layer's last edge
   * - ``u_decision_fifo.g_entry[E].u_gate``, E = 0 to 23
     - one decision FIFO entry (39 bits)
     - a push at that entry
   * - ``u_loader.u_write_gate``
     - write-out data, address and bank (197 bits)
     - ``writing``
   * - ``u_output.u_gather_gate``, ``u_column_gate``, ``u_packing_gate``
     - column gather (81), finished column (82), packed beat (70 bits)
     - a decision, a complete column, a chunk appended or the closing beat
   * - ``u_output.g_beat[E].u_gate``, E = 0 to 7
     - one beat FIFO entry (71 bits)
     - a push at that entry

Not gated: the ``lane_clk`` side (capture and the FIFO write side see every
edge), the lane FIFO read side, the engine control, the bank manager, the
record queue, every synchronizer, the pin registers and the reset
synchronizers. The lane FIFO read side pops and drops an entry without a
marker whenever no codeword is loading. An entry with a marker stays at the
FIFO head and sets ``awake`` in the loader, which opens the loader's gate from
the next cycle. ``awake`` falls once the loader is idle and nothing entered its
queue.

Top gates
---------

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable (with the core reset and the flush)
   * - ``u_data_gate``
     - collect control, drain, gearbox, descrambler and parser stages (about
       520 bits)
     - a PPDU is armed and not yet closed, or an engine beat, a skid entry, a
       filled slot or a word in the drain-to-parser pipeline is pending
   * - ``u_stream_gate``
     - the axis packer and queue control
     - a word or a close request from the parser, a close pending, or a beat
       held against TREADY
   * - ``u_records.u_gate``
     - the delimiter record RAM's clock pin
     - a parser write or an AXI4-Lite record read in this cycle
   * - ``u_reorder0`` and ``u_reorder1`` port gates
     - the reorder macros' clock pins
     - that port's access in this cycle

The reorder macros' gates take the ungated clock rather than the data path's,
because their accesses happen only while the data path gate is open and the
macro pins then sit one gate below the root like every register. The record
window, counters and STATUS that answer AXI4-Lite are outside the data path
gate, so a record read after TLAST or during sleep is answered.

Register-level gates hold the skid entries (16 gates of 71 bits), the collect
counters (42), the drain's read, raw and output stages (64, 73 and 73), the
gearbox word (45), the descrambler's plain and output words (45 and 67), the
parser's check, word, record window and answer registers (64, 42, 64 and 32),
the axis held word (36) and queue entries (75 each), the
sequencer's configuration copy (123) and divider (36), and STA_ADDR_LO on
``cfg_clk`` (32).

Six register-level enables leave out the flush: the configuration copy, the
axis held word and queue entries, the parser's output word, the record answer
and STA_ADDR_LO. A flush edge would overwrite data still in use there (the
closing word, a configuration written for the next PPDU, a record answer in
flight), and the answer register would take the record RAM's output outside
the cycle after its read. The registers are reset by the core reset like
every other.

The sequencer with the NAV count, the abort unit, the AXI4-Lite slave, the
record RAM's gate, the synchronizers and the port registers stay clocked
during sleep. At an abort the collect clears its skid entries and slot flags
and drops engine beats until the next arm, as after a lane reset, so the data
path gate closes within a few cycles of ``rx_abort``.

Duty
----

Before measurement the duties were estimated from the workloads. In the top
workload each engine receives one 1944-bit codeword every 2,500 ns, loads it
in about 1,012 ns and decodes it in up to 2,048 cycles, so the loader was
expected near 40% and the decoder between 50% and 80% with early stop. The
output unit sends 26 beats a codeword, so its gates were expected under 5%.
The data path is armed for the whole PPDU, so its gate was expected above 90%.

The measured duty is the share of ``core_clk`` edges that a gate passes: for
the engine's own workload from the activity of the engine's sign-off run on
its final netlist, and for the top bench's workload and abort runs from an RTL
simulation with a probe that counts each gate's edges (``make gate-duty``,
engine gates as the mean of the four engines). Figures from the gate-duty step
of ``make signoff`` at commit 96eeb45 (runs/partial_octet.rst):

.. list-table::
   :header-rows: 1

   * - gate
     - engine workload
     - top workload
     - top abort run
   * - decoder shared control and rows
     - 61.1%
     - 57.7%
     - 9.7%
   * - running minimum (register level)
     - 45.5%
     - 53.3%
     - 8.5%
   * - records, signs, final minimum (register level)
     - 3.2 to 4.2%
     - 2.3 to 4.6%
     - 0.4 to 0.7%
   * - decision FIFO entry
     - 2.0%
     - 2.3%
     - 0.5%
   * - loader
     - 51.2%
     - 38.3%
     - 21.8%
   * - loader write-out
     - 3.7%
     - 2.8%
     - 1.6%
   * - output unit
     - 3.3%
     - 2.7%
     - 1.1%
   * - output gather, column, packing, beat entry
     - 0.2 to 2.6%
     - 0.2 to 2.3%
     - 0.1 to 1.0%
   * - posterior bank port
     - 24.0 to 24.5%
     - 27.8 to 28.0%
     - 1.7 to 8.0%
   * - check record RAM
     - 9.3%
     - 10.0%
     - 1.5%
   * - message FIFO port
     - 45.2 to 45.5%
     - 53.4%
     - 8.3 to 8.5%
   * - top data path
     -
     - 95.5%
     - 40.4%
   * - top stream
     -
     - 7.7%
     - 1.5%
   * - top record RAM
     -
     - 0.1%
     - 0.2%
   * - top reorder macro port
     -
     - 2.0%
     - 0.5 to 1.0%
   * - top register-level gates
     -
     - 0.1 to 7.7%
     - 0.1 to 1.6%

The abort run's figures cover the whole run, sleep included. The loader's
21.8% there comes from the codewords loaded before the abort.

Floorplan
=========

Engine size
-----------

Utilization in the engines is the area of the placed and routed standard
cells (scan flops, clock tree, repair buffers and taps included, fill and decap
not) over the engine's core less the macros' footprints. The specification's
target is 53%. We measure it with our own script (``flow/check_floorplan.py``),
because the sign-off figure counts the macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - posterior and FIFO macros
     - 2,528 um2
     - 9 x 8.36 x 33.6 um
   * - check-record RAMs
     - 4,668 um2
     - 3 x 33.25 x 46.8 um
   * - macros
     - 7,196 um2
     - sum
   * - standard cells after the scan swap
     - 4,984 um2
     - measured on the scan-swapped netlist by the engine floorplan step
   * - standard cells, routed
     - about 5,980 um2
     - 4,984 um2 plus about 20% for the clock tree and hold repair
   * - engine core
     - 18,482 um2
     - 7,196 + 5,980 / 0.53
   * - engine
     - 104.49 x 174.96 um
     - from the die shape below, in whole sites and rows, then reduced to
       the routed utilization (below)

The trial synthesis gave about 4,160 um2 of standard cells before the scan
swap. The 4,984 um2 come from the flow's own netlist after every functional
flop has been swapped for a scan flop. The planned 23,000 cells would have
given a core of about 15,100 um2 and an engine of about 95 x 159 um. The
floorplan uses the measured area.

The die is a rectangle of about 2:1 with the four engines in a row on the
south edge. Its width is four engines, three channels of about 10 um and about
6 um at each end. Its height is about 5 um below the engines, the engine and a
50 um strip along the north for the top. With an engine of w x h,
(4w + 42) / (h + 55) = 2 gives h = 2w - 34. With a core of 18,482 um2 inside a
0.54 um margin, w is about 106 um. The first floorplan rounded w to 106.056 um and took h
from the core area, 177.12 um, an aspect of about 1:1.7.

The tree and repair grew the cells by less than the 20% allowed for: in the
first engine run to GDS the routed cells took 49.5% of the free core (first
engine sign-off run). The specification's 53% is read as a cap that the
engine should come close to, and our own check fails a figure over 53%. The
outline was reduced in steps, each routed to GDS with the same RTL (figures
from the flow's finish report and our own utilization check, runs named in
the run records):

.. list-table::
   :header-rows: 1

   * - outline (um)
     - utilization (own check)
     - setup at SS / hold at FF, flow (ps)
     - run
   * - 106.056 x 177.12
     - 49.5%
     - +95.5 / +10.7
     - first engine sign-off run
   * - 103.95 x 174.15
     - 53.51%, over the cap
     - +46.1 / +5.3
     - engine outline 103.95
   * - 104.49 x 174.96
     - 52.82%
     - +61.6 / +6.8
     - engine outline 104.49, final

The engine is 104.49 x 174.96 um, with a core of 17,981 um2, of which the
standard cells took 5,696 um2 (own check) of the 10,785 um2 that the macros
leave free in release 1.0. Later releases and main keep the outline. The
register-level gates remove more hold muxes than all the gates add, so on
main synthesis gives 11,151 um2 with the macros against 11,447 um2 in 1.0,
and the routed cells take 5,582 um2, 51.76% of the free core (own check,
``make signoff`` at commit 96eeb45, runs/partial_octet.rst). The specification's
53% stays a cap, which the outline of 1.0 now meets with room to spare.

The top floorplan step places the engines 10.368 um apart, 5.130 um above the
south edge and 6.048 um from each end, in whole sites and M5 tracks, with a
strip of 50.220 um above them. The die is 461.160 x 230.310 um. The channels
are within the specification's 12 um.

Engine arrangement
------------------

The 27 processor lanes form three groups of nine, stacked as three rows from
south to north, each about 59 um high. Each row holds one macro of each
posterior bank, one FIFO macro and one check-record RAM, so that each group's
part of the 189-bit buses stays local. The shifters span the rows.

- West side: three columns (posterior bank 0, posterior bank 1 and the
  variable-message FIFO), one macro in each row at the same pitch, pins facing
  east (mirrored), with channels for the pins of the outer columns. Three
  regfiles side by side in a row would take 100.8 of the engine's 106 um and
  leave no room for the processors, so the columns run north to south.
- East side: the three check-record RAMs stacked, each centred on its row,
  pins facing west into the processors.
- Pin edges: the router reaches each macro signal pin through a via to M5 at
  the pin's outer edge, so the floorplan puts that edge of every macro on an
  M5 track. The columns move east and the record RAMs west, by less than a
  track.
- South: the lane interface and the loader at the middle, next to the lane
  pins.
- North: the output unit and the control, next to the top.

Engines route M1 to M6 and bring their supplies out on M6.

Top arrangement
---------------

The engines sit about 10 um apart and 5 um above the south edge, which leaves room
for the lane input buffers. The lane window holds at the engine pins, so the
top drives a lane's clock and data through the same buffer cell with matched
wires. The 50 um strip along the north is set by the record RAM (42 um high)
and room for its pins. It holds axil and the record RAM at the west end, and
the reorder buffer, drain, parser and axis in the middle, under their pins.
The top routes M1 to M7 and uses M8 and M9 for power only.

Clock trees
===========

The ``core_clk`` pin is at the middle of the north edge. A trunk on M7, with
its buffers placed by script, splits once at about a quarter of the die width
from each side and again at each engine's clock pin, in the middle of the
engine's north edge. The pin lies east of the die's centre, so a buffer ahead
of the east split buffer brings engines 2 and 3 level with engines 0 and 1.
The trunk starts after the ``core_clk`` mux, so the engines take ``scan_clk``
through it in shift. Inside an engine the tree is
built from the ``core_clk`` and ``lane_clk`` pins through the clock gates, so
that the tree builder balances every gated branch against the ungated
registers. Each unit gate is placed first at the centre of its registers, a
gate with more than 600 registers would be split by region into copies with
the same inputs, and each macro
gate beside its clock pin, so the SRAM clock pins are one gate below the root
like the registers. The top's own registers hang from a buffer of their own
beside the root buffer. Below it, the top's gates and buffers for the ungated
registers (split by region, 120 registers each) each start a branch, and every
branch is delayed by buffers ahead of its gate to the latest branch's arrival
before any delay. The top's registers are then matched to the engines' mean
register arrival by a chain of buffers after the top's buffer or, where the
gated top is the later side, by a buffer and chain on the engine trunk. A buffer scales less from FF to SS than the
engine's tree with its wires, so no chain length balances both corners, and
the chain takes the length that leaves the smaller of the two gaps' larger
magnitude. The ``cfg_clk`` tree is delayed to the ``core_clk`` registers in
the same way.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - specification's limit
   * - ``core_clk`` insertion, trunk from the top pin to an engine pin
     - 180 ps
     -
   * - ``core_clk`` insertion inside an engine
     - 300 ps
     -
   * - ``core_clk`` insertion from the top pin
     - 480 ps
     - 550 ps
   * - ``core_clk`` skew within an engine
     - 80 ps
     - 80 ps
   * - ``core_clk`` skew across the hierarchy
     - 100 ps
     - 100 ps
   * - lane clock insertion
     - 150 ps
     - 350 ps
   * - lane clock arrival spread, per lane
     - 25 ps
     - 25 ps
   * - lane pin-to-flop data spread, per lane
     - 40 ps
     - 40 ps

The 550 ps cap must reach four engines and 51 macros from one pin, and the
70 ps left over covers the trunk's variation across corners. Clock buffers are
LVT, because RVT buffers at SS would use up the 550 ps. Trunks get double
width and spacing.

Inside an engine the lane tree is small. It reaches only the capture flops
and the FIFO write side, which are placed within about 15 um of the lane pins.
Skew, insertion and the lane spreads are measured by our own scripts on flat
timing.

Power grid
==========

The engines have M1 and M2 rails, M5 straps every 2.7 um and M6 straps every
5.4 um, which are the engine's supply pins. The M6 pitch is fixed, because the
top's M7 straps land on it. Each macro has its own M5 straps across its M4
supply pins, a VDD and VSS pair every 1.62 um from its edge, which gives every
regfile five pairs wherever it sits. The core straps stop at the macros and
stay 1 um clear of each pin edge, where the router drops its vias onto the
signal pins.

The first engine had only the core straps at 5.4 um, placed without regard to
the macros. At the FIFO column the VSS strap ended 16 nm short of the M4 pins,
so those macros had one VSS strap against two for VDD. The engine dropped
0.891% on VSS (6.24 mV at a FIFO macro) and 0.564% on VDD, over the limit of
0.7%. With the new grid the engine drops 0.271% on VSS (1.89 mV at a clock
buffer of the macros) and 0.259% on VDD (1.81 mV at a bank 0 macro), in the
engine's second sign-off run. Sign-off counts 95.0 mW, of which 77.6 mW is
macro power, and feeds each net over the engine's M6 pins.

The top has the same rails and straps in its strip, an M8 and M9 mesh over
the whole die, and vertical M7 straps over the engines. M6 and M8 both run
horizontally, so only M7 can join them. Each engine draws about 136 mA, all of
it through the M6-M7 and M7-M8 cuts over it. With a VDD and VSS pair of M7
straps every 10.752 um some cuts carried 2 mA, and the top dropped 2.73% at
an engine's centre (first top sign-off run). The pairs are now every 5.376 um,
which gives twice the crossings, and the drop is 1.57% on VDD and 1.65% on
VSS, both at the centre of engine 3 (top sign-off run, with each engine's
95.0 mW counted at its instance).

The SoC feeds each rail from a bump every 50 um, VDD and VSS offset by 25 um,
each with a 16 um pad. The points of the M9 straps under each pad are the
sources for the drop analysis.

The specification allows 3% static drop per rail. The drops of the two levels
add, so we split it as 0.7% inside an engine and 2.3% at the top. The plan
estimated about 225 mW, which is about 2.1 W/mm2 over the 0.109 mm2 die (2.5
W/mm2 over the planned 0.090 mm2). At this density most of the drop lies in
the top's mesh between the bumps.

.. list-table::
   :header-rows: 1

   * - macro
     - power counted
     - per engine
     - top
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 9 (13.5 mW)
     - 2 (3.0 mW)
   * - ``fakeram7_64x256``
     - 2.0 mW
     - 3 (6.0 mW)
     -
   * - ``fakeram7_256x32``
     - 1.0 mW
     -
     - 1 (1.0 mW)

Test-mode clocks
----------------

In both test modes an engine's two clock pins carry ``scan_clk``, from
different branches of the top: ``core_clk`` through the ``core_clk`` mux and
the trunk, ``lane_clk`` through the lane's mux at the south edge. The lane
muxes take ``scan_clk`` through four ``BUFx12f`` buffers of their own, placed
at placement and kept out of repair: one above the channel between engines 2
and 3, one in the lane strip below it, which feeds the muxes of engines 2 and
3, and one in the strip under each channel further west. Left to the slew
repair of a long data net, this branch came out as a chain of up to 15 small
buffers, whose delay moved by about 250 ps between layouts. The ``core_clk``
and ``cfg_clk`` muxes beside the ``core_clk`` pin take ``scan_clk`` from its
pin at the east end of the north edge in the same way, through three
``BUFx12f`` buffers along the edge, the first of which also feeds the lane
branch. Left to repair, that net's delay moved by 21 ps at SS and 11 ps at FF
between layouts, which shifted every engine's core registers against its
lane registers in capture.

Through these branches alone the lane registers take the edge 80 to 140 ps
before the middle of the core registers' spread at FF and 135 to 220 ps
before it at SS. An ECO on the
routed top (``flow/capture_eco.tcl``) then puts a chain of LVT clock buffers
(``BUFx4``) beside each lane mux, which places and routes nothing else. Each
chain is as long as leaves engine K's lane registers furthest inside the
spread of its core registers at SS and FF, each corner's miss counted against
the room that the spread leaves there. Nothing on the functional path changes,
because the muxes select the lane clocks in ``func``.

The engine's test-mode constraints name the ``lane_clk`` pin as a clock of its
own (``scan_lane_clk``) with the edges of ``scan_clk`` and a source latency for
the corner. Its early and late values are the smallest and largest difference
between the ``lane_clk`` and ``core_clk`` pin arrivals over the four engines,
measured on the top's layout with the early arrival of one pin against the
late arrival of the other.

.. list-table::
   :header-rows: 1

   * - corner
     - lane pin after core pin (ps)
   * - SS
     - 26.6 to 171.7
   * - TT
     - 39.3 to 139.0
   * - FF
     - 41.7 to 116.8

The values are generated into ``constraints/ldpc_engine_capture_latency.tcl``
and checked against a new measurement by ``make check-capture-clocks``, which
also checks each engine's lane registers against the spread of its core
registers.

Test-mode timing
----------------

In ``shift`` and ``capture`` the lane and core trees of an engine share only
the ``scan_clk`` pin, so a hold check between them carries the 5% derates of
both whole trees, about 67 ps at SS and 38 ps at FF, where a path inside one
tree carries only those of the branches below their common buffer. The
FIFO words meet hold at their readers (the loader's queue, its ``awake`` flag
and the read side's pointers) with the lane clock delayed. Every first stage
of the lane FIFO's synchronizers is fed straight from a register of the other
tree, and 34 of the 40 miss hold at FF, by up to 32 ps in the flat check. A first stage is out of
every chain and its only reader is a scan flop:

- in ``shift`` that reader takes SI, so the first stage's value is never
  shifted out. Its hold is removed in shift, and its value after a shift is
  unknown. The capture pulse then loads that unknown value into the second
  stage, so pattern generation must treat each first stage as unknown after a
  shift (Scan).
- in ``capture`` the value that the pulse loads into the first stage is read
  only at the next edge, a shift edge, where the reader takes SI. Its hold is
  removed in capture too.

The released shift constraints also removed hold from the FIFO words into
their readers. That exception is dropped from release 1.2, whose shift
constraints keep only the first stages. A structural check of the routed
netlist (``make check-sync-stages-engine``) reads the first stages and, in the
released shift constraints, the word readers, from each constraint file and
proves that every path from a first stage ends at the D pin of a scan flop
whose SE comes from ``scan_en``. Chains that pass from the ``lane_clk`` flops
to the ``core_clk`` flops do so through a lockup latch, which holds the bit for
half a ``scan_clk`` period and serves either order of the two clocks. No chain
passes from ``core_clk`` to ``lane_clk`` (``make check-chain-links-engine``).

The engine's timing view is written with ``scan_en`` free and the scan ports'
arcs kept, so the top times ``scan_in``, ``scan_out`` and ``scan_en`` at the
engine's pins in every mode. The test modes across the hierarchy are also
timed by our flat check (``make check-flat-timing``), which reads both levels'
netlists and parasitics, counts the ports from the reference above, reads the
engine's first-stage exceptions inside each engine instance, and leaves out
hold at the D pins of scan flops in shift. With ``scan_en`` at 1 the scan
flop's next state is SI alone (the kit's Liberty gives QN the next state
(!D * !SE) + (!D * !SI) + (SE * !SI)), but the Liberty's hold check on D has
no condition. Each level's own shift constraints keep that check.

Scan
====

Every functional register is a scan flop without an asynchronous reset. Reset
synchronizers and the first stage of each data synchronizer stay out of the
chains, and no chain ends on a synchronizer's first stage. Each engine has 4
chains and the top has 4, 20 in all.

.. list-table::
   :header-rows: 1

   * - chains
     - top pins
   * - top
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - engine K (0 to 3)
     - ``scan_in[4K+7:4K+4]``, ``scan_out[4K+7:4K+4]``

A lockup latch sits where a chain passes from the ``lane_clk`` domain to
``core_clk``, because the two clock pins are not balanced in shift while both
carry ``scan_clk``. Clock gates are ICGs with ``scan_en`` on their test
enable, so in shift every gate is open, and no gate is in a chain. The stitch
traces each flop's clock through the gates to its port.
Flops are swapped after the floorplan and stitched by location after global
placement. In the RTL the engine's ``scan_out`` is tied to 0. Our own script
simulates a shift through every chain.

A test pattern is shifted in with ``test_mode`` and ``scan_en`` at 1, given
one ``scan_clk`` pulse with ``scan_en`` at 0 (capture), and shifted out with
``scan_en`` at 1 again. ``scan_en`` changes while ``scan_clk`` is low. The
second stage of every lane FIFO synchronizer (the FIFO's write and read
pointers, its reset acknowledge and hold flag, 10 bits in each engine) must be
taken as unknown in the unloaded pattern, because the capture pulse loads it
from a first stage whose value after the shift is not timed. The reset flag
synchronizers take reset synchronizer outputs of their own tree, so they are
timed in every mode and need no mask.

Budgets
=======

Lane capture
------------

Each lane bit is valid from 320 ps before to 320 ps after each edge of its
lane clock at the pins. With clock insertion Tc and pin-to-flop data delay Td:

- setup slack = 320 + Tc - Td - setup - uncertainty - OCV
- hold slack = 320 + Td - Tc - hold - uncertainty - OCV

With Td close to Tc this leaves about 250 ps on each side. The constraints
give an input delay of -max 722 ps (the 1,042 ps unit interval less 320) and
-min 320 ps on both edges, against the pin. The same-edge setup paths and the
opposite-edge hold paths are removed by written exceptions that start from the
lane ports, so that the lane domain's own paths stay timed.

Ports and crossings
-------------------

- Every budget counts from the port reference above.
- AXI4-Stream: 400 ps input and output delay on ``core_clk``.
- ``rx_abort`` and ``sleep_req``: 500 ps output delay on ``core_clk``.
- AXI4-Lite: 900 ps input and output delay on ``cfg_clk``.
- Uncertainty is 30 ps for setup and 10 ps for hold on every clock.
- The lane FIFO's Gray pointers and data words, the reset flags between the
  FIFO's sides, and every asynchronous input are bounded at 1.0 ns.
- Between an engine and the top, every path runs from a register at one pin
  to a register at the other, and it is timed flat at the top.

Closure
-------

- Placed setup slack at SS no worse than -50 ps, with scan flops, clock
  gates, OCV and uncertainty in.
- LVT for flops and clock buffers, RVT and LVT for logic, SLVT only where
  repair needs it, at most 35% of cells.

Figures
=======

Each figure is printed by the run that measures it, as a line
``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - what it measures
     - specification's goal
   * - ``coded_mbps``
     - top bench ``workload``
     - coded bits per microsecond over a steady-state window after the
       pipeline has filled
     - at least 3,100 (0.3% below 3,110)
   * - ``decode_cycles``
     - engine bench ``latency``
     - from a 1944-bit codeword's last LLR at the pins to its last output beat
       at six iterations, with the engine otherwise idle
     - at most 2,500
   * - ``abort_cycles``
     - top bench ``abort``
     - from the last LLR of the codeword holding PSDU octet 13 to
       ``rx_abort``, without contention
     - at most 2,700
