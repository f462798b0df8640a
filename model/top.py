from dataclasses import dataclass, field

import numpy as np

import ppdu as ppdu_format


RECORD_DEPTH = 256
MARKER_GAP = 0xFFFF          # units after the last record at which a marker is due
ABORT_OCTET = 13             # last octet of Address 1 in the first MPDU
ADDRESS_END = 10             # MPDU octets up to the end of Address 1
ABORT_KEPT = 12              # octets of an aborted packet


@dataclass
class Config:
    code: int
    codewords: int
    psdu_length: int
    station: bytes
    shorten: int = 0
    ppdu_time: int = 0       # microseconds after the arm
    max_iter: int = 6
    early_stop: int = 1

    def layout(self):
        return ppdu_format.Layout(self.code, self.codewords, self.shorten)


@dataclass
class Decoded:
    bits: np.ndarray         # k information bits, ignored when dropped
    iterations: int = 1
    fail: bool = False
    overrun: bool = False
    truncated: bool = False

    @property
    def dropped(self):
        return self.overrun or self.truncated


@dataclass
class Beat:
    data: int
    keep: int
    last: int
    user: int

    def word(self):
        return self.data | (self.keep << 64) | (self.last << 72) | (self.user << 73)


@dataclass
class Outcome:
    psdu: bytes
    octet_flags: np.ndarray
    beats: list
    records: list            # every record in order, also those past the RAM
    pad_count: int = 0
    crc_errors: int = 0
    first_mpdu: dict = None
    abort: bool = False
    sleep: bool = False
    nav_end_us: int = 0
    abort_codeword: int = 0
    cw_ok: int = 0
    cw_failed: int = 0
    cw_dropped: int = 0
    error_end: bool = False
    abort_reasons: list = field(default_factory=list)

    @property
    def rec_count(self):
        return len(self.records)

    @property
    def rec_overflow(self):
        return len(self.records) > RECORD_DEPTH

    def status(self):
        return (int(self.abort) << 1) | (int(self.rec_overflow) << 3) | (int(self.error_end) << 4)


# DRAIN

# Dropped or truncated codewords become zero filler at the descrambler input, so the
# octet alignment and the descrambler phase hold for the codewords after them.
def drain(config, decoded):
    layout = config.layout()
    data = []
    flags = []
    for index in range(config.codewords):
        result = decoded[index]
        count = layout.data_bits(index)
        if result.dropped:
            bits = np.zeros(count, dtype=np.uint8)
        else:
            bits = np.asarray(result.bits, dtype=np.uint8)[:count]
        data.append(bits)
        flags.append(np.full(count, result.dropped or result.fail, dtype=bool))
    return np.concatenate(data), np.concatenate(flags)


# DESCRAMBLER

def descramble(data):
    sequence = ppdu_format.continue_sequence(data[:7], data.size)
    return data ^ sequence


def psdu_bits(config):
    return max(config.layout().capacity() - ppdu_format.SERVICE_BITS, 0)


# Octets kept on the stream: those inside PSDU_LEN that hold at least one bit of the
# data field.
def carried_octets(config):
    return min(config.psdu_length, -(-psdu_bits(config) // 8))


# Bits past the end of the data field are filler, so a partly carried octet is flagged.
# The descrambler state comes from SERVICE octet 0, and when that octet is flagged every
# PSDU octet is.
def psdu_octets(config, data, flags):
    start = ppdu_format.SERVICE_BITS
    count = carried_octets(config)
    stop = start + 8 * count
    if data.size < stop:
        data = np.concatenate([data, np.zeros(stop - data.size, dtype=np.uint8)])
        flags = np.concatenate([flags, np.ones(stop - flags.size, dtype=bool)])
    plain = descramble(data)
    octets = ppdu_format.bits_to_octets(plain[start:stop])
    octet_flags = flags[start:stop].reshape(-1, 8).any(axis=1)
    if flags[:8].any() or flags.size < 8:
        octet_flags[:] = True
    return octets, octet_flags


# DELIMITER PARSER

def record_word(offset, length, eof, crc_error):
    return (offset & 0xFFFF) | ((length & 0x3FFF) << 16) | ((eof & 1) << 30) | ((crc_error & 1) << 31)


# Walks the PSDU in 4-octet units. A delimiter that fails its CRC or signature is
# recorded once, then every following unit is tried until one passes. Positions
# tried in the search are never recorded. A marker record keeps two consecutive
# records less than 2^16 units apart, so the 16-bit offsets unwrap. A position
# that writes its own record needs no marker.
def parse(psdu, limit=None):
    size = len(psdu) if limit is None else min(limit, len(psdu))
    records = []
    pad_count = 0
    crc_errors = 0
    first_mpdu = None
    last_record = 0
    searching = False
    position = 0
    while 4 * position + 4 <= size:
        word = psdu[4 * position: 4 * position + 4]
        good, eof, length = ppdu_format.parse_delimiter(word)
        recorded = False
        if good and length:
            records.append(record_word(position, length, eof, 0))
            recorded = True
            if position == 0:
                first_mpdu = {"length": length, "eof": eof}
        elif not good and not searching:
            records.append(record_word(position, length, eof, 1))
            crc_errors += 1
            recorded = True
        if recorded:
            last_record = position
        elif position - last_record == MARKER_GAP:
            records.append(record_word(position, 0, 0, 0))
            last_record = position

        if good:
            searching = False
            if length == 0:
                pad_count += 1
            position += 1 + (length + 3) // 4
        else:
            searching = True
            position += 1
    return records, pad_count, crc_errors, first_mpdu


# ABORT AND SLEEP

# The codeword that holds PSDU octet 13, or the last one when the data field ends
# before it.
def abort_codeword(config):
    layout = config.layout()
    bit = ppdu_format.SERVICE_BITS + 8 * ABORT_OCTET + 7
    return layout.codeword_of_bit(min(bit, layout.capacity() - 1))


# abort_us is when the abort is taken, in microseconds after the arm; it only
# matters for the sleep decision.
def decide_abort(config, decoded, psdu, first_mpdu, abort_us):
    reasons = []
    if first_mpdu is None:
        reasons.append("no good delimiter of nonzero length at offset 0")
    elif first_mpdu["length"] < ADDRESS_END:
        reasons.append("first MPDU too short to hold Address 1")
    if config.psdu_length <= ABORT_OCTET:
        reasons.append("PSDU too short for Address 1")
        return False, False, 0, reasons
    if config.layout().capacity() < ppdu_format.SERVICE_BITS + 8 * (ABORT_OCTET + 1):
        reasons.append("data field ends before Address 1")
        return False, False, 0, reasons
    last = abort_codeword(config)
    for index in range(last + 1):
        if decoded[index].dropped:
            reasons.append(f"codeword {index} dropped")
        elif decoded[index].fail:
            reasons.append(f"codeword {index} failed")
    address = bytes(psdu[8:14])
    if address == bytes(config.station):
        reasons.append("own address")
    if address[0] & ppdu_format.GROUP_BIT:
        reasons.append("group address")
    duration = psdu[6] | (psdu[7] << 8)
    nav_end_us = config.ppdu_time + duration
    abort = not reasons
    sleep = abort and not duration & 0x8000 and abort_us < nav_end_us
    return abort, sleep, nav_end_us, reasons


# AXI4-STREAM

# close_after ends the packet early, after that many octets, with TLAST and the
# error flag. The closing beat is the partial beat if there is one, else a beat
# with no octet.
def stream(octets, octet_flags, close_after=None):
    beats = []
    count = len(octets) if close_after is None else min(close_after, len(octets))
    for start in range(0, count, 8):
        chunk = octets[start: min(start + 8, count)]
        data = int.from_bytes(bytes(chunk), "little")
        keep = (1 << len(chunk)) - 1
        flagged = int(bool(np.any(octet_flags[start: start + len(chunk)])))
        beats.append(Beat(data, keep, 0, flagged))
    if close_after is None:
        if beats:
            beats[-1].last = 1
        return beats
    if count % 8 and beats:
        beats[-1].last = 1
        beats[-1].user |= 2
    else:
        beats.append(Beat(0, 0, 1, 2))
    return beats


# TOP

# decoded holds one Decoded per codeword in PPDU order. error_after ends the PPDU
# after that many octets (a lane reset or an arm over an open PPDU). A data field
# that ends short of PSDU_LEN octets ends the packet in error, also when it ends
# inside octet PSDU_LEN-1 and every octet is kept.
def run(config, decoded, abort_us=0, error_after=None):
    data, flags = drain(config, decoded)
    octets, octet_flags = psdu_octets(config, data, flags)

    records, pad_count, crc_errors, first_mpdu = parse(octets, limit=error_after)
    abort, sleep, nav_end_us, reasons = decide_abort(config, decoded, octets, first_mpdu, abort_us)

    outcome = Outcome(octets, octet_flags, [], records, pad_count, crc_errors, first_mpdu)
    outcome.abort = abort
    outcome.sleep = sleep
    outcome.nav_end_us = nav_end_us
    outcome.abort_reasons = reasons
    outcome.abort_codeword = abort_codeword(config) if config.psdu_length > ABORT_OCTET else 0
    outcome.cw_ok = sum(1 for result in decoded if not result.dropped and not result.fail)
    outcome.cw_failed = sum(1 for result in decoded if not result.dropped and result.fail)
    outcome.cw_dropped = sum(1 for result in decoded if result.dropped)

    if error_after is not None:
        outcome.error_end = True
        outcome.beats = stream(octets, octet_flags, close_after=error_after)
    elif abort:
        outcome.beats = stream(octets, octet_flags, close_after=ABORT_KEPT)
    elif len(octets) < config.psdu_length:
        outcome.error_end = True
        outcome.beats = stream(octets, octet_flags, close_after=len(octets))
    elif psdu_bits(config) < 8 * config.psdu_length:
        # The beat of octet PSDU_LEN-1 is the TLAST beat, so it takes the error flag even
        # when it is full, and no beat without octets follows.
        outcome.error_end = True
        outcome.beats = stream(octets, octet_flags)
        outcome.beats[-1].user |= 2
    else:
        outcome.beats = stream(octets, octet_flags)
    return outcome
