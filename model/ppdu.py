import zlib
from dataclasses import dataclass, field

import numpy as np

import codes
import encoder


LLR_MAX = 15
SERVICE_BITS = 16
DELIMITER_SIGNATURE = 0x4E
GROUP_BIT = 0x01


# SCRAMBLER

# IEEE Std 802.11-2020, Section 17.3.5.5 (PHY DATA scrambler and descrambler):
# S(x) = x^7 + x^4 + 1. The seed is the register x7..x1 as bits 6..0, so 127 is
# the all-ones state.
def scrambler_sequence(seed, length):
    state = [(seed >> bit) & 1 for bit in range(7)]
    period = np.empty(127, dtype=np.uint8)
    for index in range(127):
        bit = state[6] ^ state[3]
        period[index] = bit
        state = [bit] + state[:6]
    repeats = -(-length // 127)
    return np.tile(period, repeats)[:length]


# Continues a sequence from its first seven bits, s(i) = s(i-7) ^ s(i-4), as the
# receiver does from the scrambled zeros at the head of the SERVICE field.
def continue_sequence(first_seven, length):
    sequence = np.zeros(max(length, 127), dtype=np.uint8)
    sequence[:7] = np.asarray(first_seven, dtype=np.uint8)[:7]
    for index in range(7, 127):
        sequence[index] = sequence[index - 7] ^ sequence[index - 4]
    repeats = -(-length // 127)
    return np.tile(sequence[:127], repeats)[:length]


# OCTETS AND BITS

def octets_to_bits(octets):
    data = np.frombuffer(bytes(octets), dtype=np.uint8)
    return np.unpackbits(data, bitorder="little")


def bits_to_octets(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    return np.packbits(bits, bitorder="little").tobytes()


# DELIMITER CRC

# CRC-8 of IEEE Std 802.11-2020, Section 19.3.9.4.4 (CRC calculation for HT-SIG),
# which the A-MPDU delimiter reuses: G(x) = x^8 + x^2 + x + 1, register preset to
# ones, result complemented. Returns the eight output bits in transmit order
# (c7 first).
def crc8_bits(bits):
    register = [1] * 8
    for bit in bits:
        feedback = int(bit) ^ register[7]
        register = [
            feedback,
            register[0] ^ feedback,
            register[1] ^ feedback,
            register[2],
            register[3],
            register[4],
            register[5],
            register[6],
        ]
    return [1 - register[7 - index] for index in range(8)]


def delimiter_crc(eof, length, reserved=0):
    head = delimiter_head(eof, length, reserved)
    bits = [(head >> index) & 1 for index in range(16)]
    return sum(bit << index for index, bit in enumerate(crc8_bits(bits)))


# MPDU delimiter of IEEE Std 802.11-2020, Section 9.7.1 (A-MPDU format), with the
# 14-bit length of VHT and HE: EOF, reserved, length bits 13:12, length bits 11:0.
def delimiter_head(eof, length, reserved=0):
    return (eof & 1) | ((reserved & 1) << 1) | (((length >> 12) & 3) << 2) | ((length & 0xFFF) << 4)


def delimiter(length, eof=0):
    head = delimiter_head(eof, length)
    crc = delimiter_crc(eof, length)
    return bytes([head & 0xFF, head >> 8, crc, DELIMITER_SIGNATURE])


def parse_delimiter(word):
    head = word[0] | (word[1] << 8)
    eof = head & 1
    length = (((head >> 2) & 3) << 12) | (head >> 4)
    good = word[3] == DELIMITER_SIGNATURE and word[2] == delimiter_crc(eof, length, (head >> 1) & 1)
    return good, eof, length


# MPDU AND A-MPDU

@dataclass
class Mpdu:
    address1: bytes
    duration: int = 0
    body: bytes = b""
    address2: bytes = bytes.fromhex("02aabbccddee")
    address3: bytes = bytes.fromhex("02aabbccddee")
    sequence: int = 0
    frame_control: int = 0x0288  # QoS Data, From DS

    def octets(self):
        header = (
            self.frame_control.to_bytes(2, "little")
            + self.duration.to_bytes(2, "little")
            + self.address1
            + self.address2
            + self.address3
            + ((self.sequence & 0xFFF) << 4).to_bytes(2, "little")
            + bytes(2)  # QoS Control
        )
        frame = header + self.body
        return frame + zlib.crc32(frame).to_bytes(4, "little")


@dataclass
class Subframe:
    offset: int       # octet offset of the delimiter
    length: int
    eof: int
    corrupt: bool = False


def ampdu(mpdus, eof_padding=0, corrupt=(), total=None):
    psdu = bytearray()
    subframes = []
    for index, mpdu in enumerate(mpdus):
        frame = mpdu if isinstance(mpdu, (bytes, bytearray)) else mpdu.octets()
        word = bytearray(delimiter(len(frame)))
        if index in corrupt:
            word[2] ^= 0x5A
        subframes.append(Subframe(len(psdu), len(frame), 0, index in corrupt))
        psdu += word + frame
        psdu += bytes(-len(psdu) % 4)
    padding = eof_padding
    if total is not None:
        padding = (total - len(psdu)) // 4
    for _ in range(padding):
        subframes.append(Subframe(len(psdu), 0, 1))
        psdu += delimiter(0, eof=1)
    if total is not None:
        psdu += bytes(total - len(psdu))
    return bytes(psdu), subframes


# CODEWORD LAYOUT

@dataclass
class Layout:
    code: int
    codewords: int
    shorten: int

    @property
    def k(self):
        return codes.CODES[self.code].k

    @property
    def n(self):
        return codes.CODES[self.code].n

    # IEEE Std 802.11-2020, Section 19.3.11.7.5 (LDPC PPDU encoding process): the
    # first N_shrt mod N_cw codewords carry one shortening bit more than the rest.
    def shortening(self, index):
        base, extra = divmod(self.shorten, self.codewords)
        return base + (1 if index < extra else 0)

    def data_bits(self, index):
        return self.k - self.shortening(index)

    def data_start(self, index):
        return sum(self.data_bits(other) for other in range(index))

    def capacity(self):
        return self.codewords * self.k - self.shorten

    def codeword_of_bit(self, bit):
        start = 0
        for index in range(self.codewords):
            start += self.data_bits(index)
            if bit < start:
                return index
        raise ValueError(f"data bit {bit} lies beyond the last codeword")


# PPDU

@dataclass
class Ppdu:
    layout: Layout
    psdu: bytes
    seed: int
    data: np.ndarray                       # scrambled data field, before shortening
    info: list = field(default_factory=list)       # information bits of each codeword, k each
    codewords: list = field(default_factory=list)  # n bits each
    llrs: list = field(default_factory=list)       # n LLRs each


# SERVICE, PSDU and zero padding up to the capacity, scrambled. With cut, a PSDU
# longer than the codewords hold loses its tail, as when PSDU_LEN overstates it.
def data_field(psdu, seed, capacity, cut=False):
    plain = np.concatenate([np.zeros(SERVICE_BITS, dtype=np.uint8), octets_to_bits(psdu)])
    if plain.size > capacity and not cut:
        raise ValueError(f"{plain.size} data bits do not fit in {capacity}")
    plain = plain[:capacity]
    plain = np.concatenate([plain, np.zeros(capacity - plain.size, dtype=np.uint8)])
    return plain ^ scrambler_sequence(seed, capacity)


def build(psdu, code, codewords, shorten=0, seed=0x5D, cut=False):
    if not 1 <= seed <= 127:
        raise ValueError("the scrambler seed must be nonzero and 7 bits")
    layout = Layout(code, codewords, shorten)
    data = data_field(psdu, seed, layout.capacity(), cut)
    ppdu = Ppdu(layout, bytes(psdu), seed, data)
    for index in range(codewords):
        start = layout.data_start(index)
        stop = start + layout.data_bits(index)
        info = np.zeros(layout.k, dtype=np.uint8)
        info[: stop - start] = data[start:stop]
        ppdu.info.append(info)
        ppdu.codewords.append(encoder.encode(code, info))
    return ppdu


# CHANNEL LLRS

# LLR of a bit: positive for 0. Shortened positions go at full confidence, because
# the receiver knows them to be zero. Magnitudes of the other positions are drawn
# between low and high. `errors` positions (never shortened ones) get a wrong sign
# with a magnitude up to error_high.
def channel_llrs(ppdu, rng, low=4, high=LLR_MAX, errors=None, error_high=3):
    layout = ppdu.layout
    ppdu.llrs = []
    for index, codeword in enumerate(ppdu.codewords):
        shortened = np.zeros(layout.n, dtype=bool)
        shortened[layout.data_bits(index): layout.k] = True
        magnitude = rng.integers(low, high + 1, size=layout.n)
        magnitude[shortened] = LLR_MAX
        sign = 1 - 2 * codeword.astype(np.int64)
        llr = sign * magnitude
        count = 0 if errors is None else errors[index] if isinstance(errors, (list, tuple)) else errors
        if count:
            candidates = np.flatnonzero(~shortened)
            chosen = rng.choice(candidates, size=count, replace=False)
            llr[chosen] = -sign[chosen] * rng.integers(1, error_high + 1, size=count)
        ppdu.llrs.append(llr.astype(np.int64))
    return ppdu.llrs


# Beyond correction: the information part stays at full confidence while the parity
# part gets random signs. The parity checks then never hold, so the codeword fails
# at every iteration count, and the information bits usually survive.
def break_codeword(ppdu, index, rng):
    layout = ppdu.layout
    llr = ppdu.llrs[index].copy()
    info_sign = 1 - 2 * ppdu.codewords[index][: layout.k].astype(np.int64)
    llr[: layout.k] = info_sign * LLR_MAX
    parity = layout.n - layout.k
    llr[layout.k:] = rng.choice([-1, 1], size=parity) * rng.integers(1, 6, size=parity)
    ppdu.llrs[index] = llr
    return llr


def lane_words(llr):
    low = np.asarray(llr[0::2], dtype=np.int64) & 0x1F
    high = np.asarray(llr[1::2], dtype=np.int64) & 0x1F
    return (high << 5) | low
