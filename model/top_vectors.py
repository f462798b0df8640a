import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import codes
import engine
import ppdu
import top


OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "top"

STATION = bytes.fromhex("021122334455")
OTHER = bytes.fromhex("0266778899aa")
GROUP = bytes.fromhex("01005e0000fb")

LANES = 4
LANE_EDGE_NS = 1e3 / 960     # 480 MHz, both edges
CODEWORD_PERIOD_NS = 2500    # one codeword per lane at the lane limit
ABORT_BOUND_CYCLES = 2700

# register map
CTRL, CODE, CW_COUNT, SHORTEN, PSDU_LEN = 0x004, 0x008, 0x00C, 0x010, 0x014
STA_ADDR_LO, STA_ADDR_HI, PPDU_TIME = 0x018, 0x01C, 0x020

# exact-compare mask of the expectation words
EXACT_ALL = 0x7F
EXACT_STATUS = 0x01


# ENGINE RESULTS

def decode(code, llr, max_iter, early_stop):
    result = engine.decode(code, llr, max_iter=max_iter, early_stop=bool(early_stop))
    return np.asarray(result.bits, dtype=np.uint8), result.iterations, bool(result.fail)


# SET DESCRIPTION

@dataclass
class VectorSet:
    name: str
    config: top.Config
    frame: ppdu.Ppdu
    gaps: list
    dropped: set = field(default_factory=set)
    exact: int = EXACT_ALL
    exact_records: int = None
    decoded: list = field(default_factory=list)
    outcome: top.Outcome = None


def mpdus_to(address, sizes, duration, rng):
    frames = []
    for index, size in enumerate(sizes):
        body = rng.integers(0, 256, size=size, dtype=np.uint8).tobytes()
        frames.append(ppdu.Mpdu(address, duration, body, sequence=index))
    return frames


def psdu_capacity(code, codewords, shorten=0):
    layout = ppdu.Layout(code, codewords, shorten)
    return (layout.capacity() - ppdu.SERVICE_BITS) // 8


def filled_ampdu(frames, code, codewords, corrupt=()):
    total = psdu_capacity(code, codewords) // 4 * 4
    return ppdu.ampdu(frames, corrupt=corrupt, total=total)


def make_config(code, codewords, psdu, shorten=0, ppdu_time=0, max_iter=6, early_stop=1):
    return top.Config(code, codewords, len(psdu), STATION, shorten, ppdu_time, max_iter, early_stop)


def prepare(name, config, psdu, rng, seed, errors=3, low=4, cut=False):
    frame = ppdu.build(psdu, config.code, config.codewords, config.shorten, seed=seed, cut=cut)
    counts = [int(rng.integers(0, errors + 1)) for _ in range(config.codewords)]
    ppdu.channel_llrs(frame, rng, low=low, errors=counts)
    return VectorSet(name, config, frame, [0] * config.codewords)


# Latest abort after the arm, in microseconds: the lane time of the codeword that
# holds octet 13 (and of all before it on its lane), plus the abort bound.
def latest_abort_us(vectors):
    last = top.abort_codeword(vectors.config)
    edges = 0
    for index in range(last % LANES, last + 1, LANES):
        edges += vectors.gaps[index] + vectors.frame.layout.n // 2
    return (edges * LANE_EDGE_NS + ABORT_BOUND_CYCLES) / 1e3


def earliest_abort_us(vectors):
    return vectors.frame.layout.n // 2 * LANE_EDGE_NS / 1e3


# SETS

def set_basic():
    rng = np.random.default_rng(101)
    frames = mpdus_to(STATION, [380, 560, 160, 300], 60, rng)
    psdu, _ = filled_ampdu(frames, 11, 8)
    return prepare("basic", make_config(11, 8, psdu, ppdu_time=40), psdu, rng, seed=0x5D)


# BPSK over AWGN at each codeword's own Eb/N0, quantized as for the engine sets: two
# steps per natural-log unit, halves up, clipped to 5 bits. Shortened bits stay at
# full confidence.
def awgn_llrs(frame, rng, ebn0_db):
    layout = frame.layout
    rate = layout.k / layout.n
    frame.llrs = []
    for index, codeword in enumerate(frame.codewords):
        sigma = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db[index] / 10.0)))
        received = 1.0 - 2.0 * codeword + sigma * rng.standard_normal(layout.n)
        llr = np.floor(2.0 * (2.0 * received / sigma ** 2) + 0.5)
        llr = np.clip(llr, -ppdu.LLR_MAX - 1, ppdu.LLR_MAX).astype(np.int64)
        llr[layout.data_bits(index): layout.k] = ppdu.LLR_MAX
        frame.llrs.append(llr)


# The specification's sustained worst case: every lane carries one codeword every
# 2,500 ns, and every codeword runs all six iterations with the early stop off. At
# 3.6 dB the codewords would stop after 3 to 6 iterations. One codeword of each engine,
# inside an MPDU, is sent at 2.5 dB and does not converge, and its decisions after the
# sixth iteration depend on every detail of the decoder. The PSDU fills the data field
# to its last whole octet and so ends 2 octets into a 4-octet unit, which makes the
# stream's last beat depend on the end of the data.
WORKLOAD_UNCONVERGED = (5, 10, 19, 28)


def set_workload():
    rng = np.random.default_rng(102)
    frames = mpdus_to(STATION, [1470] * 4, 120, rng)
    psdu, _ = ppdu.ampdu(frames, total=psdu_capacity(11, 32))
    config = make_config(11, 32, psdu, ppdu_time=120, early_stop=0)
    vectors = prepare("workload", config, psdu, rng, seed=0x3B)
    ebn0_db = [2.5 if index in WORKLOAD_UNCONVERGED else 3.6 for index in range(config.codewords)]
    awgn_llrs(vectors.frame, np.random.default_rng(1020), ebn0_db)
    period_edges = round(CODEWORD_PERIOD_NS / LANE_EDGE_NS)
    idle = period_edges - vectors.frame.layout.n // 2
    vectors.gaps = [0] * LANES + [idle] * (config.codewords - LANES)
    return vectors


# Every codeword at 3.2 dB, close to the decoder's threshold at six iterations with the
# early stop on: about half of them converge late and the others fail, so the stream
# shows small differences in the check messages of any processor. One codeword per lane
# every lane period, as in the workload.
def set_marginal():
    rng = np.random.default_rng(114)
    frames = mpdus_to(STATION, [1470] * 4, 120, rng)
    psdu, _ = ppdu.ampdu(frames, total=psdu_capacity(11, 32))
    config = make_config(11, 32, psdu, ppdu_time=120)
    vectors = prepare("marginal", config, psdu, rng, seed=0x19)
    awgn_llrs(vectors.frame, np.random.default_rng(1140), [3.2] * config.codewords)
    period_edges = round(CODEWORD_PERIOD_NS / LANE_EDGE_NS)
    idle = period_edges - vectors.frame.layout.n // 2
    vectors.gaps = [0] * LANES + [idle] * (config.codewords - LANES)
    return vectors


def set_abort(name, address, duration, ppdu_time, number, seed, code=11):
    rng = np.random.default_rng(number)
    frames = mpdus_to(address, [400, 500, 350], duration, rng)
    psdu, _ = filled_ampdu(frames, code, 8)
    return prepare(name, make_config(code, 8, psdu, ppdu_time=ppdu_time), psdu, rng, seed=seed)


def set_abort_other():
    return set_abort("abort_other", OTHER, 4, 8, 103, 0x11)


# In code 10, which no other top set uses.
def set_abort_group():
    return set_abort("abort_group", GROUP, 4, 8, 104, 0x22, code=10)


def set_duration_bit15():
    return set_abort("duration_bit15", OTHER, 0x8000 | 0x0C01, 8, 105, 0x33)


# NAV end at the arm itself, so it has passed whenever the abort comes.
def set_nav_past():
    return set_abort("nav_past", OTHER, 0, 0, 106, 0x44)


# One codeword of code 0 that holds the SERVICE field and a 5-octet PSDU, so its 56 data
# bits end in the first beat. The PSDU is a delimiter to another station and one octet
# of its MPDU, too short for Address 1, so it never aborts.
def set_short_psdu():
    rng = np.random.default_rng(113)
    frame = ppdu.Mpdu(OTHER, 4, b"").octets()
    psdu = ppdu.delimiter(len(frame)) + frame[:1]
    code = 0
    shorten = codes.CODES[code].k - ppdu.SERVICE_BITS - 8 * len(psdu)
    config = make_config(code, 1, psdu, shorten=shorten, ppdu_time=8)
    return prepare("short_psdu", config, psdu, rng, seed=0x3C)


# The first delimiter fails its CRC, so the search takes over, and every MPDU is addressed
# to another station, Address 1 at PSDU octets 8 to 13 included. The search finds the
# second delimiter, and the PPDU must not abort.
def set_search_other():
    rng = np.random.default_rng(115)
    frames = mpdus_to(OTHER, [400, 500, 350], 4, rng)
    psdu, _ = filled_ampdu(frames, 11, 8, corrupt={0})
    return prepare("search_other", make_config(11, 8, psdu, ppdu_time=8), psdu, rng, seed=0x48)


def set_fail_first():
    vectors = set_abort("fail_first", OTHER, 4, 8, 107, 0x55)
    ppdu.break_codeword(vectors.frame, 0, np.random.default_rng(1070))
    return vectors


# Codeword 1 fails at six iterations and holds its bank well past the arrival of
# codeword 9 on the same lane, while codeword 5 waits in the other bank, so
# codeword 9 finds no bank. The gap before codeword 13 lets codeword 1 finish.
def set_overrun():
    rng = np.random.default_rng(108)
    frames = mpdus_to(STATION, [700, 900, 640, 500], 60, rng)
    psdu, _ = filled_ampdu(frames, 11, 16)
    config = make_config(11, 16, psdu, ppdu_time=40)
    vectors = prepare("overrun", config, psdu, rng, seed=0x66, errors=2)
    ppdu.break_codeword(vectors.frame, 1, np.random.default_rng(1080))
    vectors.gaps[13] = 1000
    vectors.dropped = {9}
    return vectors


def set_crc_resync():
    rng = np.random.default_rng(109)
    frames = mpdus_to(STATION, [300, 260, 420, 380], 60, rng)
    psdu, _ = filled_ampdu(frames, 11, 8, corrupt={1})
    return prepare("crc_resync", make_config(11, 8, psdu, ppdu_time=40), psdu, rng, seed=0x77)


def set_long_ampdu():
    rng = np.random.default_rng(110)
    frames = [ppdu.Mpdu(STATION, 60, b"", sequence=index) for index in range(264)]
    psdu, _ = filled_ampdu(frames, 11, 48)
    return prepare("long_ampdu", make_config(11, 48, psdu, ppdu_time=60), psdu, rng, seed=0x0F, errors=1)


def set_shortening():
    rng = np.random.default_rng(111)
    code = 5
    frames = mpdus_to(STATION, [200, 260], 60, rng)
    psdu, _ = ppdu.ampdu(frames, eof_padding=2)
    codewords = 6
    layout = ppdu.Layout(code, codewords, 0)
    shorten = layout.capacity() - ppdu.SERVICE_BITS - 8 * len(psdu)
    config = make_config(code, codewords, psdu, shorten=shorten, ppdu_time=30)
    return prepare("shortening", config, psdu, rng, seed=0x2A)


# A corrupt delimiter at offset 0, then 2^16 units that hold no valid delimiter,
# then a short A-MPDU. The PSDU between is chosen so that the scrambled data bits
# are zero, which makes most codewords the all-zero codeword and keeps the LLR
# file small. The seed is checked so that no 4-octet unit of that stretch passes
# as a delimiter.
def set_marker_gap():
    rng = np.random.default_rng(112)
    code = 11
    seed = marker_gap_seed()
    gap_units = top.MARKER_GAP + 1
    head = bytearray(ppdu.delimiter(64))
    head[2] ^= 0xA5
    tail_frames = mpdus_to(STATION, [120, 90], 60, rng)
    tail, _ = ppdu.ampdu(tail_frames, eof_padding=2)
    stretch_octets = 4 * gap_units
    length = 4 + stretch_octets + len(tail)
    k = codes.CODES[code].k
    codewords = -(-(ppdu.SERVICE_BITS + 8 * length) // k)
    capacity = codewords * k
    sequence = ppdu.scrambler_sequence(seed, capacity)
    start = ppdu.SERVICE_BITS + 32
    stretch = ppdu.bits_to_octets(sequence[start: start + 8 * stretch_octets])
    psdu = bytes(head) + stretch + tail
    config = make_config(code, codewords, psdu, ppdu_time=400)
    # one magnitude for every LLR, so that equal codewords give equal images
    return prepare("marker_gap", config, psdu, rng, seed=seed, errors=0, low=ppdu.LLR_MAX)


def marker_gap_seed():
    for seed in range(1, 128):
        sequence = ppdu.scrambler_sequence(seed, 127 * 40)
        start = ppdu.SERVICE_BITS + 32
        clean = True
        for unit in range(127):
            bits = sequence[start + 32 * unit: start + 32 * unit + 32]
            good, _, _ = ppdu.parse_delimiter(ppdu.bits_to_octets(bits))
            if good:
                clean = False
                break
        if clean:
            return seed
    raise RuntimeError("no scrambler seed keeps the stretch free of delimiters")


# The first MPDU is 10 octets to another station with Duration bit 15 set, so codeword 0
# carries the SERVICE field and PSDU octets 0 to 13 exactly (844 shortening bits) and the
# abort is known once it has decoded. Codewords 1 and 2 carry 129 data bits each and come
# on lanes 1 and 2 one after the other, the first marker gap_us after codeword 0's.
def set_abort_lanes(name, early_stop, gap_us=None):
    rng = np.random.default_rng(116)
    first = ppdu.Mpdu(OTHER, 0x8000).octets()[:10]
    second = rng.integers(0, 256, size=22, dtype=np.uint8).tobytes()
    psdu, _ = ppdu.ampdu([first, second], total=46)
    config = make_config(8, 3, psdu, shorten=2530, ppdu_time=30, early_stop=early_stop)
    vectors = prepare(name, config, psdu, rng, seed=0x6B, errors=0)
    edges = vectors.frame.layout.n // 2
    gap = edges if gap_us is None else round(gap_us * 1e3 / LANE_EDGE_NS)
    vectors.gaps = [0, gap, gap + edges]
    return vectors


# PSDU_LEN 120 in one codeword of code 8 with 772 data bits, so the data field ends 4 bits
# into PSDU octet 94.
def set_data_short():
    rng = np.random.default_rng(117)
    frames = mpdus_to(STATION, [30, 10], 60, rng)
    psdu, _ = ppdu.ampdu(frames, total=120)
    config = make_config(8, 1, psdu, shorten=200, ppdu_time=30)
    return prepare("data_short", config, psdu, rng, seed=0x2D, cut=True)


# PSDU_LEN 157 in one codeword of code 9 with 1,267 data bits, so the data field ends 3 bits
# into PSDU octet 156, the last inside PSDU_LEN. Every octet is kept and the packet still
# ends in error.
def set_data_partial():
    rng = np.random.default_rng(120)
    frames = mpdus_to(STATION, [30, 10], 60, rng)
    psdu, _ = ppdu.ampdu(frames, total=157)
    config = make_config(9, 1, psdu, shorten=29, ppdu_time=30)
    return prepare("data_partial", config, psdu, rng, seed=0x35, cut=True)


# PSDU_LEN 200 in two codewords of code 8 with 805 and 806 data bits, so the data field ends
# 3 bits into PSDU octet 199. Codeword 1 comes two codeword lengths late on lane 1, so the data
# path runs dry between the codewords. After that the closing beat is taken in a cycle that
# completes a stream beat, which the one-codeword sets do not give, and a full stream queue can
# then stop the data path before the word with the partial octet goes out.
def set_data_partial_late():
    rng = np.random.default_rng(121)
    frames = mpdus_to(STATION, [30, 10], 60, rng)
    psdu, _ = ppdu.ampdu(frames, total=200)
    config = make_config(8, 2, psdu, shorten=333, ppdu_time=30)
    vectors = prepare("data_partial_late", config, psdu, rng, seed=0x35, cut=True)
    vectors.gaps = [0, 2 * (vectors.frame.layout.n // 2)]
    return vectors


# Codeword 0 beyond correction, with wrong decisions on data bits 0 to 6 at full
# confidence, so the descrambler takes a wrong state. The engine model must confirm both.
def spoil_service(vectors, rng):
    frame = vectors.frame
    llr = ppdu.break_codeword(frame, 0, rng)
    llr[:7] = -llr[:7]
    bits, _, fail = decode(vectors.config.code, llr, vectors.config.max_iter, vectors.config.early_stop)
    if not fail or np.array_equal(bits[:7], frame.info[0][:7]):
        raise RuntimeError(f"{vectors.name}: codeword 0 converged or kept its first seven bits")
    return vectors


# Code 9 with SHORTEN 0: the PSDU fills four codewords to their last bit.
def set_service_fail():
    rng = np.random.default_rng(118)
    frames = mpdus_to(STATION, [200, 250], 60, rng)
    psdu, _ = ppdu.ampdu(frames, total=646)
    config = make_config(9, 4, psdu, ppdu_time=30)
    vectors = prepare("service_fail", config, psdu, rng, seed=0x13, errors=0)
    return spoil_service(vectors, np.random.default_rng(1180))


# A one-octet PSDU in two codewords of code 9, shortened as 802.11 does it: codeword 0
# carries 12 SERVICE bits and codeword 1 the rest of SERVICE and the octet.
def set_service_fail_short():
    rng = np.random.default_rng(119)
    psdu = bytes([0xA7])
    config = make_config(9, 2, psdu, shorten=2568, ppdu_time=30)
    vectors = prepare("service_fail_short", config, psdu, rng, seed=0x29, errors=0)
    return spoil_service(vectors, np.random.default_rng(1190))


SETS = {
    "basic": set_basic,
    "workload": set_workload,
    "marginal": set_marginal,
    "abort_other": set_abort_other,
    "abort_group": set_abort_group,
    "duration_bit15": set_duration_bit15,
    "nav_past": set_nav_past,
    "short_psdu": set_short_psdu,
    "fail_first": set_fail_first,
    "search_other": set_search_other,
    "overrun": set_overrun,
    "crc_resync": set_crc_resync,
    "long_ampdu": set_long_ampdu,
    "marker_gap": set_marker_gap,
    "shortening": set_shortening,
    "abort_lanes": lambda: set_abort_lanes("abort_lanes", early_stop=0),
    "abort_lanes_4us": lambda: set_abort_lanes("abort_lanes_4us", early_stop=1, gap_us=4),
    "abort_lanes_12us": lambda: set_abort_lanes("abort_lanes_12us", early_stop=1, gap_us=12),
    "data_short": set_data_short,
    "data_partial": set_data_partial,
    "data_partial_late": set_data_partial_late,
    "service_fail": set_service_fail,
    "service_fail_short": set_service_fail_short,
}


# EXPECTED RESULTS

def evaluate(vectors):
    config = vectors.config
    frame = vectors.frame
    vectors.decoded = []
    seen = {}
    for index in range(config.codewords):
        if index in vectors.dropped:
            vectors.decoded.append(top.Decoded(np.zeros(frame.layout.k, np.uint8), 0, False, overrun=True))
            continue
        key = frame.llrs[index].tobytes()
        if key not in seen:
            seen[key] = decode(config.code, frame.llrs[index], config.max_iter, config.early_stop)
        bits, iterations, fail = seen[key]
        vectors.decoded.append(top.Decoded(bits, iterations, fail))

    early = earliest_abort_us(vectors)
    outcome = top.run(config, vectors.decoded, abort_us=early)
    if outcome.abort:
        late_outcome = top.run(config, vectors.decoded, abort_us=latest_abort_us(vectors))
        if late_outcome.sleep != outcome.sleep:
            raise RuntimeError(f"{vectors.name}: the NAV end falls inside the abort window")
        vectors.exact = EXACT_STATUS
        vectors.exact_records = 1
    vectors.outcome = outcome
    return outcome


# FILES

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def register_writes(config):
    station = config.station
    code = config.code | (config.max_iter << 4) | (config.early_stop << 8)
    writes = [
        (CODE, code),
        (CW_COUNT, config.codewords),
        (SHORTEN, config.shorten),
        (PSDU_LEN, config.psdu_length),
        (STA_ADDR_LO, int.from_bytes(station[:4], "little")),
        (STA_ADDR_HI, int.from_bytes(station[4:], "little")),
        (PPDU_TIME, config.ppdu_time),
        (CTRL, 1),
    ]
    return [(address << 32) | data for address, data in writes]


def images_and_schedule(vectors):
    images = []
    index_of = {}
    schedule = []
    for index, llr in enumerate(vectors.frame.llrs):
        words = ppdu.lane_words(llr)
        key = words.tobytes()
        if key not in index_of:
            index_of[key] = len(images)
            images.append(words)
        result = vectors.decoded[index]
        status = (result.iterations & 7) | (int(result.fail) << 3) | (int(result.dropped) << 4)
        schedule.append(index_of[key] | (vectors.gaps[index] << 16) | (status << 32))
    return images, schedule


def expectation(vectors):
    outcome = vectors.outcome
    records = outcome.records
    exact_records = len(records) if vectors.exact_records is None else vectors.exact_records
    return [
        outcome.status(),
        outcome.cw_ok,
        outcome.cw_failed,
        outcome.cw_dropped,
        outcome.rec_count,
        outcome.crc_errors,
        outcome.pad_count,
        int(outcome.abort),
        int(outcome.sleep),
        outcome.nav_end_us if outcome.abort else 0,
        outcome.abort_codeword,
        len(outcome.beats),
        vectors.exact,
        min(exact_records, top.RECORD_DEPTH),
    ]


def files(vectors):
    images, schedule = images_and_schedule(vectors)
    outcome = vectors.outcome
    regs = register_writes(vectors.config)
    records = outcome.records[: top.RECORD_DEPTH]
    name = vectors.name
    llr_lines = "".join(hex_lines(image, 3) for image in images)
    contents = {
        f"{name}.regs.memh": hex_lines([len(regs)], 11) + hex_lines(regs, 11),
        f"{name}.sched.memh": hex_lines([len(schedule)], 10) + hex_lines(schedule, 10),
        f"{name}.llr.memh": llr_lines,
        f"{name}.beats.memh": hex_lines([len(outcome.beats)], 19)
        + hex_lines([beat.word() for beat in outcome.beats], 19),
        f"{name}.records.memh": hex_lines([len(records)], 8) + hex_lines(records, 8),
        f"{name}.expect.memh": hex_lines(expectation(vectors), 8),
    }
    header = f"// generated by model/top_vectors.py, set {name}\n"
    return {file_name: header + text for file_name, text in contents.items()}


def generate(name):
    vectors = SETS[name]()
    evaluate(vectors)
    return vectors, files(vectors)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top vector sets.")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("sets", nargs="*", default=list(SETS))
    args = parser.parse_args(argv)
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
    differences = 0
    for name in args.sets:
        vectors, contents = generate(name)
        size = 0
        for file_name, text in contents.items():
            path = args.out / file_name
            size += len(text)
            if not args.check:
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                print(f"{path} differs from its generator")
                differences += 1
        outcome = vectors.outcome
        print(f"{name:18s} codewords {vectors.config.codewords:5d}  octets {len(outcome.psdu):7d}  "
              f"beats {len(outcome.beats):6d}  records {outcome.rec_count:4d}  "
              f"abort {int(outcome.abort)}  sleep {int(outcome.sleep)}  {size / 1024:7.1f} kB")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
