===========================
Headford-LDPC interface
===========================

The block is seen at two levels. The top (``ldpc_top``) is what the SoC
connects. The engine (``ldpc_engine``) is hardened on its own and placed four
times inside the top, and its ports are given here because the engine is
verified and signed off on its own.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 16 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock from the SoC PLL
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low, and the ARESETn of the AXI4-Stream
   * - ``cfg_clk``
     - in
     - 1
     -
     - 500 MHz, ``core_clk`` divided by 2 and in phase
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration domain reset, active low, and the ARESETn of the
       AXI4-Lite interface
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - forwarded lane clock, 480 MHz, both edges used
   * - ``rst_lane0_n`` to ``rst_lane3_n``
     - in
     - 1
     - async
     - lane K reset, active low
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 10
     - ``lane_clkK``, both edges
     - two LLRs on each edge, bits 4:0 first in codeword order
   * - ``lane0_mark`` to ``lane3_mark``
     - in
     - 1
     - ``lane_clkK``, both edges
     - 1 on the edge carrying a codeword's LLRs 0 and 1
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - PSDU octets, octet 0 of the beat in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``core_clk``
     - bit i marks octet i of the beat as valid
   * - ``m_axis_tuser``
     - out
     - 2
     - ``core_clk``
     - [0] a kept octet of the beat may be wrong, [1] the packet was ended
       by an error (TLAST beat only)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of the PSDU, or the closing beat of an error end
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat present
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - the MAC takes the beat
   * - ``rx_abort``
     - out
     - 1
     - ``core_clk``
     - to the demapper, high from the abort until the next ARM or core reset
   * - ``sleep_req``
     - out
     - 1
     - ``core_clk``
     - to the power control, high from the abort until the NAV end
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - write address (bytes)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes, honoured for each byte
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - read address (bytes)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - read data handshake
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 1 in shift mode
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` at the top's six clock roots (``core_clk``,
       ``cfg_clk`` and each lane clock), 1 in shift mode
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs, [3:0] the top's, [4K+7:4K+4] engine K's
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs, same assignment

Engine ports
============

Every ``core_clk`` port of the engine is registered next to its pin. The
clocks, the resets and the lane inputs go straight to their capture flops or
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 16 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane_clk``
     - in
     - 1
     -
     - forwarded lane clock, 480 MHz, both edges used (``scan_clk`` in shift)
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane domain reset
   * - ``lane_data``
     - in
     - 10
     - ``lane_clk``, both edges
     - two LLRs on each edge, bits 4:0 first in codeword order
   * - ``lane_mark``
     - in
     - 1
     - ``lane_clk``, both edges
     - 1 on the edge carrying a codeword's LLRs 0 and 1
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz (``scan_clk`` in shift)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``ctl_arm``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: flush, take the code, maximum iterations and
       early-stop enable, and accept markers from now on
   * - ``ctl_abort``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: flush and accept no marker until the next arm
   * - ``ctl_code``
     - in
     - 4
     - ``core_clk``
     - code index, sampled with ``ctl_arm``
   * - ``ctl_max_iter``
     - in
     - 3
     - ``core_clk``
     - maximum iterations, sampled with ``ctl_arm`` (0 is taken as 1, 7 as 6)
   * - ``ctl_early_stop``
     - in
     - 1
     - ``core_clk``
     - early-stop enable, sampled with ``ctl_arm``
   * - ``dec_data``
     - out
     - 64
     - ``core_clk``
     - decoded information bits, LSB first
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - beat present, and every such beat is taken
   * - ``dec_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a record
   * - ``dec_status``
     - out
     - 6
     - ``core_clk``
     - on the last beat: [2:0] iterations, [3] fail (not converged),
       [4] overrun, [5] truncated
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - permission to send two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - ``core_clk`` or ``lane_clk`` in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``core_clk`` or ``lane_clk`` in shift
     - chain outputs (tied 0 in the RTL, stitched in the layout flow)

The engine has no scan clock pin and no ``test_mode`` pin. The top selects
``scan_clk`` at its clock roots, so in shift both of the engine's clock pins
carry ``scan_clk``.

The code index is ``ctl_code = size·4 + rate``, with size 0, 1 and 2 for n =
648, 1296 and 1944 (Z = 27, 54 and 81) and rate 0 to 3 for 1/2, 2/3, 3/4 and
5/6. Indices 12 to 15 are never sent. The engine decodes them as code 8.

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``laneK_data``, ``laneK_mark``
     - ``lane_clkK``, both edges
     - valid from 320 ps before to 320 ps after each edge at the pins, in a
       1,042 ps unit interval, DDR, center-aligned
   * - ``m_axis_*``
     - ``core_clk``
     - 400 ps input and output delay
   * - ``rx_abort``, ``sleep_req``
     - ``core_clk``
     - 500 ps output delay
   * - ``s_axil_*``
     - ``cfg_clk``
     - 900 ps input and output delay
   * - ``rst_*_n``
     - async
     - no timing, each is taken through a reset synchronizer

The ``core_clk`` budgets are measured from the mean arrival of ``core_clk`` at
the port registers. The MAC and the demapper were built to the same 550 ps
clock insertion, so their registers see the edge at about the same time as
ours. The AXI4-Lite budgets are taken against ``cfg_clk`` at the port.

The lane window is given at the top's pins. The top drives each lane's clock
and data to the engine pins through the same buffer cell with matched wires,
so the window holds at the engine pins too. In the constraints it is an input
delay of -max 722 ps and -min 320 ps on both edges.

Between an engine and the top every path runs from a register at one pin to a
register at the other, and it is timed flat at the top.

Lane protocol
=============

Every edge of the lane clock, rising and falling, carries two 5-bit LLRs on
the data pins and one marker bit. Bits 4:0 hold the earlier LLR in codeword
order and bits 9:5 the later one. An LLR is two's complement, positive
meaning bit 0.

- The marker is 1 on the edge that carries LLRs 0 and 1 of a codeword, on
  either edge of the clock. The codeword's n LLRs follow on n/2 consecutive
  edges.
- Data outside a codeword (after its n LLRs and before the next marker) is
  ignored.
- While the engine is not armed, markers are ignored, and so is the data after
  them.
- A marker that comes before the open codeword has its n LLRs truncates it.
  The truncated codeword is reported and the new one starts.
- A marker that finds both posterior banks busy starts a dropped codeword,
  which is reported. Its LLRs are ignored.
- Within a PPDU, consecutive markers on one lane are at least 2,500 ns apart.
- At that rate no codeword is lost while TREADY stays low for at most 6 us
  and no marker comes more than 6 us after the marker of a later codeword of
  the PPDU, so one lane may lag the others by up to 6 us. A stall and a lag
  add. Stalls with less than 1 us of TREADY high between them count as one
  stall, from the first fall of TREADY to the last rise. Beyond these limits
  a marker can find both banks busy, and its codeword is dropped, sent as
  filler and counted in CW_DROPPED.
- The lane clock runs continuously while the lane reset is high.

The lane reset's synchronizer releases the capture flops on the second rising
edge of the lane clock after ``rst_laneK_n`` rises, so the first edge taken is
the falling edge after it. Counting the edges of the lane clock at the pins,
rising and falling alike, from the first edge after the release (edge 1), a
marker is taken as follows. A marker that is not taken is ignored with the
LLRs after it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - marker
   * - 1 to 3
     - never taken
   * - 4
     - taken when edge 1 is rising and the release meets the synchronizer's
       recovery time before it, otherwise ignored
   * - 5
     - taken, except when edge 1 is rising and the release misses that
       recovery time
   * - 6 and later
     - always taken

A source therefore sends its first marker on edge 6 or later. From the
release of one lane reset to the assertion of the next there must be at least
4 lane clock cycles, because the FIFO's reset handshake between its two sides
relies on it.

Let ``ctl_arm`` be at the engine pins in cycle t. A marker that reaches the
lane pins after the ``core_clk`` edge that starts cycle t is taken by that
arm. One that reaches them more than about 3 lane clock cycles plus 3
``core_clk`` cycles (about 9 ns) earlier is never taken, because it is in the
FIFO entries that the flush discards. Between the two the order is free, and
the marker may be taken by the new arm. The same holds while the engine
decodes or outputs. At the top, ``ctl_arm`` is at the engine pins in the
``core_clk`` cycle after the one in which BVALID of the ARM write rises, so a
marker that reaches the lane pins from that cycle on is taken.

Control protocol (``ctl_*``)
============================

``ctl_arm`` and ``ctl_abort`` are one-cycle pulses from the top's sequencer.
``ctl_code``, ``ctl_max_iter`` and ``ctl_early_stop`` are sampled in the cycle
of ``ctl_arm`` and held by the engine until the next arm.

Both pulses flush the loader, the read side of the lane FIFO, the decoder,
both banks and the record order queue. When either is at the engine pins in
cycle t, ``dec_valid`` can still be 1 in cycle t+1 and is 0 from cycle t+2
until a codeword whose marker arrived after that arm is output. Everything the
engine holds is dropped without a record: the codeword being loaded, both
banks in any state, the queued records and the beats waiting to leave. A
record cut in mid-output has no beat with ``dec_last``. The lane FIFO entries
that the read side sees in cycle t+1 are discarded. The receiver discards the
beats of cycles t and t+1.

- ``ctl_arm`` while armed flushes and arms again with the new values.
- ``ctl_abort`` leaves the engine unarmed until the next ``ctl_arm``.
- ``ctl_arm`` and ``ctl_abort`` in the same cycle act as ``ctl_abort``, and
  the engine stays unarmed.
- After ``rst_core_n`` rises at the engine pin, ``ctl_arm`` and ``ctl_abort``
  at the pin on the first or second rising edge of ``core_clk`` are ignored.
  On the third they are taken when the release meets the synchronizer's
  recovery time before the first edge, and from the fourth they are always
  taken.

Decoded output protocol (``dec_*``)
===================================

The engine pushes. Every beat with ``dec_valid`` is taken in its cycle, and
``dec_ready`` is a permission given two cycles ahead: ``dec_valid`` can be 1
in cycle t only if ``dec_ready`` was 1 in cycle t-2. The engine's input
register samples ``dec_ready`` and its output register launches the beat.

A record is the output of one codeword.

- A decoded codeword gives ceil(k/64) beats, k being the information bits
  (kb·Z). Bit b of the information part is bit b mod 64 of beat b / 64, and
  the unused bits of the last beat are 0.
- A dropped (overrun) or truncated codeword gives one beat with ``dec_data``
  0, ``dec_last`` 1, ``dec_status[4]`` or ``[5]`` set and iterations 0.
- ``dec_status`` is valid on the beat with ``dec_last`` and 0 on other beats.
  The iterations are 1 to 6, and fail is set when the last iteration was not
  clean.
- Records leave in the order in which the codewords' markers arrived, and
  the beats of two records never interleave. A record can have gaps where
  ``dec_ready`` was low.

The top holds the beats of each engine in a skid buffer of four entries. It
sets ``dec_ready`` for the next cycle only when the buffer's fill after this
cycle, plus this cycle's and the last cycle's ``dec_ready``, is at most 3.
The beats that follow a fall of ``dec_ready`` therefore always fit, no beat
is refused, and an engine with a free slot can send one beat every cycle.

AXI4-Stream
===========

One PPDU gives one packet. The stream carries the PSDU, octet 0 first.

- ``m_axis_tdata[8i+7:8i]`` holds octet i of the beat.
- An octet is carried when at least one of its bits came from a codeword,
  decoded or replaced by filler, and it is kept when it is carried and lies
  within PSDU_LEN.
- ``m_axis_tkeep`` marks the kept octets. It is all ones except on the last
  beat, which is packed from octet 0 up. Octets whose ``tkeep`` bit is 0
  carry no meaning.
- ``m_axis_tlast`` is on the beat holding octet PSDU_LEN-1, or on the closing
  beat of an error end. A closing beat may carry no octet (``tkeep`` 0).
- ``m_axis_tuser[0]`` is set on a beat when any of its octets with ``tkeep``
  set holds filler or a bit of a codeword that did not converge. The bits of
  a kept octet that no codeword carried count as filler. Filler passes
  through the descrambler as zeros, so its octets are not zero.
- When SERVICE octet 0 holds filler or a bit of a codeword that did not
  converge, every beat of the packet has ``tuser[0]`` set, because the
  descrambler's state comes from that octet and every PSDU octet may then be
  wrong.
- ``m_axis_tuser[1]`` is set only on a TLAST beat, when the packet was ended
  by an abort, a lane reset or an ARM while it was open.
- A packet is open from the cycle in which its first octet reaches the axis
  (the top's output unit) until the cycle in which its last octet does. Both
  can lie well before the beats that hold them appear at the port. An ARM
  whose BVALID rises before the packet's first beat appears can therefore
  still find the packet open, and its first octets then leave as a closing
  prefix after that BVALID. A lane reset or an ARM while the TLAST beat waits
  on TREADY leaves the packet whole.
- A lane reset or an ARM while a packet is open sends the octets that have
  reached the axis, a prefix of the PSDU, and closes the packet on the beat
  that holds the last of them or on a beat of its own. A lane reset or an
  ARM before the first octet sends no beat.
- An aborted packet holds exactly PSDU octets 0 to 11. The abort needs a
  PSDU_LEN of at least 14, so the packet is never the whole PSDU. It closes
  on its second beat (octets 8 to 11, ``tkeep`` 0x0F), always with
  ``tuser[1]``.
- If the PPDU's codewords end before PSDU_LEN octets, the packet holds every
  carried octet, the last of them possibly carried only in part, and closes
  with TLAST and ``tuser[1]``.
- TVALID stays high until the beat is accepted, except in a core reset.

AXI4-Lite
=========

The slave follows the AXI4-Lite protocol (AMBA AXI and ACE Protocol
Specification, Part B, AXI4-Lite). It takes one write and one read at a time.
It takes the write address and the write data independently and performs the
write once it holds both. The write takes effect at the ``cfg_clk`` edge at
which BVALID rises, and the slave completes at most one write every two
``cfg_clk`` cycles. A register read takes its value in the cycle of its AR
handshake. The latency of a response is not fixed, and the master waits for
the handshake.

A configuration write never meets an ARM in one cycle, because the slave
performs one write at a time. The core side copies the configuration in the
``core_clk`` cycle after the ARM's level reaches it, so a PPDU decodes with
every write whose BVALID rose before the ARM's. A write whose BVALID rises
after the ARM's, even in the very next write slot, changes only the register
and is taken at the next ARM.

- Addresses are bytes, and bits 1:0 are ignored.
- ``wstrb`` is honoured for each byte.
- An unmapped address answers SLVERR, reads 0 and writes nothing.
- A write to a read-only register is ignored and answers OKAY.
- Unused bits read 0 and ignore writes.
- Accesses that need the core logic (any write to CTRL, reads of STATUS, of
  the counters at 0x028 to 0x03C and of the records) answer SLVERR while the
  configuration side sees the core domain in reset. It sees it from the
  second rising edge of ``core_clk`` after ``rst_core_n`` falls (the third
  when the fall is within the setup time of the first) until the fourth after
  it rises (the fifth when the release misses the synchronizer's recovery
  time). A read is judged in the cycle of its AR handshake and a write in the
  cycle before BVALID rises. Such a read returns 0, except STATUS, which
  returns 0x20 (CORE_RESET). A CTRL write answered with SLVERR has no effect.
  A CTRL write judged before the configuration side sees the reset answers
  OKAY, and its ARM is lost in the reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C445043
     - constant
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - [0] ARM: a write of 1 arms the PPDU with the current configuration
   * - 0x008
     - CODE
     - RW
     - 0x00000160
     - [3:0] code index 0 to 11 (a write of 12 to 15 leaves the field
       unchanged), [6:4] maximum iterations (0 taken as 1, 7 as 6),
       [8] early-stop enable
   * - 0x00C
     - CW_COUNT
     - RW
     - 0
     - [13:0] codewords in the PPDU, 1 or more
   * - 0x010
     - SHORTEN
     - RW
     - 0
     - [15:0] shortening bits in the PPDU (N_shrt)
   * - 0x014
     - PSDU_LEN
     - RW
     - 0
     - [20:0] PSDU length in octets, 1 or more
   * - 0x018
     - STA_ADDR_LO
     - RW
     - 0
     - own address octets 0 to 3, octet 0 (sent first) in bits 7:0
   * - 0x01C
     - STA_ADDR_HI
     - RW
     - 0
     - [15:0] own address octets 4 and 5
   * - 0x020
     - PPDU_TIME
     - RW
     - 0
     - [15:0] PPDU end, in microseconds after the ARM
   * - 0x024
     - STATUS
     - RO
     - 0
     - see below
   * - 0x028
     - CW_OK
     - RO
     - 0
     - codewords converged
   * - 0x02C
     - CW_FAILED
     - RO
     - 0
     - codewords not converged
   * - 0x030
     - CW_DROPPED
     - RO
     - 0
     - codewords dropped (overrun) or truncated
   * - 0x034
     - REC_COUNT
     - RO
     - 0
     - records written in this PPDU, counting on past 256
   * - 0x038
     - CRC_ERR
     - RO
     - 0
     - delimiter failures that wrote a CRC-error record, never a failed
       search position
   * - 0x03C
     - PAD_COUNT
     - RO
     - 0
     - delimiters of length 0 (padding)
   * - 0x400 to 0x7FC
     - RECORD[i]
     - RO
     -
     - record i at 0x400 + 4i, i = 0 to 255

CW_OK, CW_FAILED and CW_DROPPED are 14 bits, and REC_COUNT, CRC_ERR and
PAD_COUNT 20 bits, in the low bits of their registers. They are cleared at ARM
and by a core reset.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - name
     - meaning
   * - 0
     - ACTIVE
     - high while the PPDU runs (from ARM until the drain has sent its last
       codeword, an abort or a lane reset) and while a packet is open, being
       closed or has beats not yet accepted
   * - 1
     - ABORTED
     - set at the abort, cleared at ARM
   * - 2
     - SLEEP
     - the value of ``sleep_req``
   * - 3
     - REC_OVERFLOW
     - set when a record past the 256th is found, cleared at ARM
   * - 4
     - ERROR_END
     - follows the last closing beat: set when it carried ``tuser[1]`` and did
       not close an abort (a lane reset, an ARM while the packet was open, or
       codewords that ran out before PSDU_LEN octets), cleared when a packet
       ends normally or by an abort. ARM leaves it unchanged
   * - 5
     - CORE_RESET
     - 1 while the core domain is in reset, seen in the SLVERR answer of a
       STATUS read, and 0 otherwise

A read of STATUS while the core domain is in reset answers SLVERR with bit 5
set and the other bits 0. ERROR_END and the other core bits return to 0 with
a core reset.

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 15:0
     - offset
     - position of the delimiter in 4-octet units from the PSDU start,
       modulo 2^16
   * - 29:16
     - length
     - MPDU length as read from the delimiter, 0 for an offset marker record
   * - 30
     - EOF
     - EOF bit as read
   * - 31
     - CRC error
     - the delimiter failed its CRC-8 or signature

A record of length 0 is an offset marker, with EOF and CRC error 0. It is
written at the position 65,535 four-octet units after the last record, or
after the PSDU start before the first record, and left out when that
position writes a record of its own. Consecutive records
are therefore at most 65,535 units apart, and software can unwrap the
offsets. Markers count in REC_COUNT like other records. A record at or above
REC_COUNT reads 0.

PPDU data format
================

The engines decode every codeword at its full length n. The data field is
the information bits of codewords 0 to N_cw-1 in order, each less its
shortening bits, which are the last bits of its information part. The first
N_shrt mod N_cw codewords carry floor(N_shrt / N_cw) + 1 shortening bits and
the others floor(N_shrt / N_cw), as in IEEE Std 802.11-2020, Section
19.3.11.7.5 (LDPC PPDU encoding process).

- The data field begins with the 16-bit SERVICE field. Its first seven bits,
  scrambled zeros, give the descrambler's state (IEEE Std 802.11-2020,
  Section 17.3.5.5). The 16 SERVICE bits are removed.
- Then come PSDU_LEN octets, bit 0 of each octet first. The bits after them
  are discarded.
- The PSDU is an A-MPDU. Each delimiter is 4 octets, at a 4-octet boundary
  from the PSDU start, followed by ``length`` octets of MPDU and padding to
  the next 4-octet boundary (IEEE Std 802.11-2020, Section 9.7.1, A-MPDU
  format).

.. list-table:: Delimiter, bit 0 sent first
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - EOF
   * - 1
     - reserved
   * - 3:2
     - MPDU length bits 13:12
   * - 15:4
     - MPDU length bits 11:0
   * - 23:16
     - CRC-8, bit 16 holding CRC bit 7
   * - 31:24
     - signature 0x4E

The CRC-8 uses x^8 + x^2 + x + 1 over delimiter bits 0 to 15 in the order
sent, with the register preset to 0xFF and the result complemented.

- A delimiter of length 0 with a good CRC and signature is padding. It is
  counted in PAD_COUNT and not recorded.
- A delimiter that fails its CRC or signature writes one CRC-error record with
  the length as read. The parser then tries each following 4-octet boundary,
  and failed tries are not recorded.
- The parser reads a delimiter only from a 4-octet word whose octets are all
  kept. A last word of one to three octets, whether it ends at PSDU_LEN or
  where the data field ends, is not parsed.
- Past 256 records REC_OVERFLOW is set, REC_COUNT counts on and nothing more
  is written.
- An MPDU starts with Frame Control (octets 0 and 1), Duration (octets 2 and
  3, little endian) and Address 1 (octets 4 to 9). Address 1 is a group
  address when bit 0 of its octet 0 is set.

The abort is taken on the delimiter at offset 0 only, and only when PSDU_LEN
is at least 14. The delimiter must pass its CRC and signature with a length
of at least 10 octets, so that Address 1 lies inside the first MPDU. Its
Address 1 must be neither STA_ADDR nor a group address, and codeword 0 and
every codeword holding PSDU octets 0 to 13 must have converged, with none
dropped or truncated. A PSDU that does not
start with a good delimiter is never aborted. The NAV end lies PPDU_TIME
plus Duration microseconds, of 1,000 ``core_clk`` cycles, after the
``core_clk`` edge at which BVALID of the ARM write rises. ``sleep_req`` rises
with ``rx_abort`` unless Duration bit 15 is set or the NAV end has already
passed. It falls on the third ``core_clk`` edge after the NAV end, at the
next ARM or at a core reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AXI4-Lite write and read of one register
     - The read returns the value before the write when its AR handshake is
       in the cycle that ends with the edge at which the write's BVALID rises,
       or earlier, and the new value when it is later.
   * - Two CTRL writes in a row
     - The slave completes at most one write every two ``cfg_clk`` cycles, so
       each ARM is a level of one ``cfg_clk`` cycle followed by a low one, and
       every ARM is taken.
   * - Read of the record window while the parser writes
     - The parser's write has the RAM's single port, and the read waits for a
       cycle without a write. A read of the record written in that cycle
       returns the new record. A record at or above REC_COUNT, as it stands
       when the read reaches the RAM, reads 0.
   * - Read of STATUS, a counter or a record, or a CTRL write, while the
       configuration side sees the core domain in reset
     - SLVERR. STATUS returns 0x20 (CORE_RESET), the others read 0, and the
       CTRL write has no effect.
   * - ARM while a PPDU is open
     - When a packet is open, it closes with TLAST and ``tuser[1]`` after a
       prefix of the PSDU, and ERROR_END is set. Beats from the engines in
       the cycle of ``ctl_arm`` and the next are discarded, and the skid
       buffers and slots are cleared. The new PPDU starts with codeword 0 on
       engine 0.
   * - ARM in the cycle an abort is decided
     - The ARM is taken and the abort is not. ``rx_abort`` and ``sleep_req``
       stay low and the old packet closes as for an ARM while open.
   * - ``ctl_arm`` or ``ctl_abort`` while an engine loads, decodes or outputs
     - The engine flushes as under Control protocol. ``dec_valid`` can be 1
       in the cycle after the pulse and is 0 from the second cycle after it
       until a codeword armed after it is output. The top discards the beats
       of the cycle of the pulse and the next.
   * - ``ctl_arm`` and ``ctl_abort`` in one cycle
     - Taken as ``ctl_abort``. The engine stays unarmed.
   * - ``ctl_arm`` while armed
     - The engine flushes and takes the new configuration.
   * - Abort in the cycle a codeword finishes, at the engine (``ctl_abort`` at
       the pins in cycle t)
     - Only the beats with ``dec_valid`` in cycle t+1 or earlier leave. A
       decoder finish or a load completion in cycle t+1 or later is
       discarded.
   * - Abort in the cycle a codeword finishes, at the top
     - A codeword counts in CW_OK, CW_FAILED or CW_DROPPED when its last beat
       is written into the reorder buffer, and one written in the cycle of the
       abort decision is counted. Everything after is discarded until the next
       ARM. The packet closes as described under AXI4-Stream.
   * - Two engines writing one reorder macro in one cycle
     - The lower-numbered engine writes unless it won the last such conflict,
       so the two alternate, and the other beat waits in its skid buffer. The
       record of the last winner is cleared at ARM. The order on the stream is
       set by the drain and does not depend on it.
   * - ``dec_ready`` against the skid buffers
     - As under Decoded output protocol. No beat with ``dec_valid`` is ever
       refused, and a beat that finds the skid buffer full is a bench error.
   * - Marker on lane edges 1 to 5 after ``rst_laneK_n`` is released
     - As in the table under Lane protocol. A marker that is not taken is
       ignored with the LLRs after it.
   * - Marker within about 9 ns before the cycle of ``ctl_arm`` at the engine
       pins
     - The order is free. The marker may be flushed or taken by the new arm.
   * - Record past the 256th
     - Not written. REC_OVERFLOW is set and REC_COUNT counts on. A CRC
       failure there still counts in CRC_ERR.
   * - Offset marker due at a position that writes its own record
     - The marker is left out.

Resets during a transfer
========================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rst_core_n`` while a beat waits on TREADY
     - TVALID falls at the first ``core_clk`` edge of the reset. The packet
       ends without TLAST on both sides, because the MAC shares the reset as
       ARESETn.
   * - ``rst_core_n`` while a record read or a CTRL write is pending
     - A record read completes with SLVERR when the configuration side sees
       the reset before its record arrives, and otherwise with OKAY and the
       record. A CTRL write completes with SLVERR when the configuration side
       sees the reset in the cycle that judges it, and otherwise with OKAY,
       its ARM lost in the reset.
       Configuration registers answer as usual and keep their values.
   * - ``rst_core_n`` while a lane carries a codeword
     - The lane FIFO resets as a whole and the codeword is lost. After the
       release the write side restarts once the reset handshake between the
       two sides is done, at most about 15 ns later (calculated from the
       synchronizer stages; a simulation of the RTL at the top bench's lane
       phases gave 6.9 to 8.6 ns).
       Markers before that are lost. A source sends no marker in the first
       30 ns.
   * - ``rst_core_n`` of an engine while it outputs a record
     - ``dec_valid`` is 0 from the first ``core_clk`` edge after
       ``rst_core_n`` falls, and the record is lost.
   * - ``rst_cfg_n`` while an AXI4-Lite transfer is open
     - BVALID and RVALID fall at the first ``cfg_clk`` edge of the reset. The
       master shares the reset. A write whose BVALID has risen before the
       reset has taken effect, and an ARM among them stands. A pending record
       read is dropped, and the core side's record port returns to idle.
   * - ``rst_cfg_n`` during a PPDU
     - The configuration registers return to their reset values. The PPDU
       goes on with the configuration copied at ARM.
   * - ``rst_laneK_n`` while lane K carries a codeword
     - The codeword is abandoned without a record. While a PPDU runs, the PPDU
       ends and records are discarded until the next ARM, and, when a packet
       was open, it closes with TLAST and ``tuser[1]`` after a prefix of the
       PSDU and ERROR_END is set. Between PPDUs there is no other effect.
       Every lane reset, on every lane, including lanes that the PPDU does not
       use, must rise at least two ``core_clk`` cycles before the edge at
       which BVALID of the ARM write rises, and stay high until the PPDU ends.
       One that rises at or after that edge ends the PPDU at once, and no
       packet is sent. One that rises in the two cycles before it can do the
       same, or leave the PPDU to run as usual.

After a reset ends, the first access behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - access
     - outcome
   * - AXI4-Lite access in the first ``cfg_clk`` cycle after ``rst_cfg_n``
       rises
     - AWREADY, WREADY and ARREADY stay low until the slave leaves reset,
       within 3 ``cfg_clk`` cycles, and then the access completes as usual.
   * - Access that needs the core in the first cycles after ``rst_core_n``
       rises
     - SLVERR while the configuration side still sees the core reset (until
       the fourth rising edge of ``core_clk`` after the release, or the
       fifth), OKAY after.
   * - TREADY in the first cycle after ``rst_core_n`` rises
     - Ignored. No beat is sent before the next ARM.
   * - ``ctl_arm`` at an engine's pins in the first cycles after its
       ``rst_core_n`` rises
     - Ignored on the first and second rising edges of ``core_clk``, taken on
       the third when the release meets the recovery time, and always taken
       from the fourth.
   * - Marker on the first lane edges after ``rst_laneK_n`` rises
     - As in the table under Lane protocol.
