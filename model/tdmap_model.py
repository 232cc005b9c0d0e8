#!/usr/bin/env python3
"""Reference model of the tone demapper at its pins.

Run it with --self-test to check the tone maps and the beat counts against the
RU size table of the interface.
"""

import argparse
import sys
import zlib

STREAMS = 2
SEGMENTS = 4
LANES = STREAMS * SEGMENTS
BINS = 1024
LLRS_PER_TONE = 12
LLR_BITS = 5
IN_TONE_BITS = 66
BLOCK_LLRS = 6
DEC_LLRS = 96
DEC_BITS = DEC_LLRS * LLR_BITS
MASK_WORDS = 256

# RU_SIZE code -> (RU, N_SD, D)
RU_TABLE = {
    0: (26, 24, 1),
    1: (52, 48, 3),
    2: (106, 102, 6),
    3: (242, 234, 9),
    4: (484, 468, 12),
    5: (996, 980, 20),
}

CODE_UNUSED = 0
CODE_DATA = 1
CODE_PILOT = 2
CODE_RESERVED = 3

# ERROR bits
FIRST_EARLY = 1 << 0
FIRST_LATE = 1 << 1
TONE_COUNT = 1 << 2
MASK_CODE = 1 << 3
CFG_INVALID = 1 << 4
CORE_RESET = 1 << 5

# register addresses
ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_RU_CFG = 0x002
ADDR_STATUS = 0x003
ADDR_ERROR = 0x004
ADDR_IRQ_ENABLE = 0x005
ADDR_MASK = 0x100

ID_VALUE = 0x7D4A0104
RU_CFG_RESET = 0x000000F5


class Xorshift32:
    """Generator shared with the testbench (tdmap_tb, function prng_next)."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF
        if self.state == 0:
            self.state = 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def det_beats(seed, count):
    """Detector beats of one symbol from its seed.

    Each tone takes three draws, tone 0 of beat 0 first: the first gives bits 31:0,
    the second bits 63:32 and the low two bits of the third bits 65:64. Beats sent
    without det_first ahead of beat 0 use the seed from stray_seed().
    """
    prng = Xorshift32(seed)
    beats = []
    for _ in range(count):
        beat = 0
        for tone in range(LANES):
            low = prng.next()
            high = prng.next()
            top = prng.next() & 0x3
            beat |= (low | (high << 32) | (top << 64)) << (IN_TONE_BITS * tone)
        beats.append(beat)
    return beats


def stray_seed(seed):
    return seed ^ 0xA5A5A5A5


def signed5(value):
    value &= 0x1F
    return value - 32 if value & 0x10 else value


def weigh(llr, weight):
    product = llr * weight + 16
    value = product // 32
    return max(-15, min(15, value))


def ru_params(ru_size):
    ru, n_sd, distance = RU_TABLE[ru_size]
    columns = n_sd // distance
    words = distance * ((columns + 1) // 2)
    return ru, n_sd, distance, columns, words


def cfg_valid(ru_size, seg_mask):
    if seg_mask in (0b0001, 0b0010, 0b0100, 0b1000):
        return ru_size <= 5
    if seg_mask in (0b0011, 0b1100, 0b1111):
        return ru_size == 5
    return False


def active_segments(seg_mask):
    return [g for g in range(SEGMENTS) if seg_mask >> g & 1]


def beats_per_symbol(ru_size, seg_mask):
    """Decoder beats and whether the last one is half full."""
    n_sd = RU_TABLE[ru_size][1]
    llrs = len(active_segments(seg_mask)) * n_sd * STREAMS * LLRS_PER_TONE
    full, rest = divmod(llrs, DEC_LLRS)
    if rest == 0:
        return full, False
    assert rest == DEC_LLRS // 2
    return full + 1, True


def mask_code(mask_words, segment, bin_index):
    word = mask_words[bin_index // 4]
    return word >> (2 * (4 * segment + bin_index % 4)) & 0x3


def set_mask_code(mask_words, segment, bin_index, code):
    shift = 2 * (4 * segment + bin_index % 4)
    word = mask_words[bin_index // 4] & ~(0x3 << shift)
    mask_words[bin_index // 4] = word | (code << shift)


def tone_map(n_sd, distance):
    """Codeword index k -> data tone t of one segment."""
    columns = n_sd // distance
    mapping = []
    for k in range(n_sd):
        row, column = divmod(k, columns)
        mapping.append(distance * column + row)
    return mapping


def demap_symbol(beats, mask_words, ru_size, seg_mask):
    """Decoder beats and error bits of one symbol of 1,024 detector beats."""
    _, n_sd, distance, _, _ = ru_params(ru_size)
    segments = active_segments(seg_mask)
    errors = 0

    # selection and weighting
    tones = [[[] for _ in range(SEGMENTS)] for _ in range(STREAMS)]
    for segment in segments:
        for bin_index in range(BINS):
            code = mask_code(mask_words, segment, bin_index)
            if code == CODE_RESERVED:
                errors |= MASK_CODE
            if code != CODE_DATA:
                continue
            for stream in range(STREAMS):
                lane = 4 * stream + segment
                tone_bits = beats[bin_index] >> (IN_TONE_BITS * lane)
                weight = tone_bits >> 60 & 0x3F
                llrs = [weigh(signed5(tone_bits >> (LLR_BITS * j)), weight)
                        for j in range(LLRS_PER_TONE)]
                tones[stream][segment].append(llrs)

    # zero fill and truncation
    for segment in segments:
        for stream in range(STREAMS):
            kept = tones[stream][segment]
            if len(kept) != n_sd:
                errors |= TONE_COUNT
            del kept[n_sd:]
            kept.extend([[0] * LLRS_PER_TONE for _ in range(n_sd - len(kept))])

    # tone demapping
    mapping = tone_map(n_sd, distance)
    codeword = [[None] * SEGMENTS for _ in range(STREAMS)]
    for segment in segments:
        for stream in range(STREAMS):
            data = tones[stream][segment]
            codeword[stream][segment] = [data[mapping[k]] for k in range(n_sd)]

    # segment and stream deparsers
    blocks_per_segment = 2 * n_sd
    stream_blocks = []
    for stream in range(STREAMS):
        sequence = []
        for m in range(len(segments) * blocks_per_segment):
            segment = segments[m % len(segments)]
            block = m // len(segments)
            tone = codeword[stream][segment][block // 2]
            sequence.append(tone[BLOCK_LLRS * (block % 2):BLOCK_LLRS * (block % 2 + 1)])
        stream_blocks.append(sequence)
    output_llrs = []
    for n in range(STREAMS * len(stream_blocks[0])):
        output_llrs.extend(stream_blocks[n % 2][n // 2])

    # packing
    count, half = beats_per_symbol(ru_size, seg_mask)
    dec_beats = []
    for index in range(count):
        chunk = output_llrs[DEC_LLRS * index:DEC_LLRS * (index + 1)]
        data = 0
        for position, llr in enumerate(chunk):
            data |= (llr & 0x1F) << (LLR_BITS * position)
        last = index == count - 1
        dec_beats.append({"data": data, "first": index == 0, "last": last,
                          "half": last and half})
    return dec_beats, errors


def beat_crc(data):
    return zlib.crc32(data.to_bytes(DEC_BITS // 8, "little"))


class Tdmap:
    """Pin behaviour: framing, register map and one symbol at a time.

    Timing is not modelled. Beats go in through det_beat() and symbols come out of
    outputs in order, each with the configuration it was taken with.
    """

    def __init__(self):
        self.mask = [0] * MASK_WORDS
        self.core_reset()
        self.cfg_reset()

    def core_reset(self):
        self.ctrl = 0
        self.ru_cfg = RU_CFG_RESET
        self.symbols_sent = 0
        self.expect_bin = 0
        self.current = []
        self.current_cfg = None
        self.outputs = []
        self.error = getattr(self, "error", 0) | CORE_RESET

    def cfg_reset(self):
        self.error = 0
        self.irq_enable = 0

    # register port
    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_RU_CFG:
            return self.ru_cfg
        if address == ADDR_STATUS:
            idle = 1 if self.expect_bin == 0 else 0
            return (self.symbols_sent & 0xFFFF) << 16 | idle << 1 | idle
        if address == ADDR_ERROR:
            return self.error
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if ADDR_MASK <= address < ADDR_MASK + MASK_WORDS:
            return self.mask[address - ADDR_MASK]
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 0x1
        elif address == ADDR_RU_CFG:
            ru_size = data & 0x7
            seg_mask = data >> 4 & 0xF
            if cfg_valid(ru_size, seg_mask):
                self.ru_cfg = seg_mask << 4 | ru_size
            else:
                self.error |= CFG_INVALID
        elif address == ADDR_ERROR:
            self.error &= ~data & 0x3F
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        elif ADDR_MASK <= address < ADDR_MASK + MASK_WORDS:
            self.mask[address - ADDR_MASK] = data

    def irq(self):
        return int(self.error & self.irq_enable != 0)

    # detector port
    def det_beat(self, first, data):
        if self.expect_bin == 0:
            if not first:
                self.error |= FIRST_LATE
                return
            self.current_cfg = self.ru_cfg
            self.current = [data]
            self.expect_bin = 1
        elif first:
            self.error |= FIRST_EARLY
            self._close_symbol()
            self.det_beat(first, data)
            return
        else:
            self.current.append(data)
            self.expect_bin += 1
        if self.expect_bin == BINS:
            self._close_symbol()

    def _close_symbol(self):
        beats = self.current + [0] * (BINS - len(self.current))
        ru_size = self.current_cfg & 0x7
        seg_mask = self.current_cfg >> 4 & 0xF
        dec_beats, errors = demap_symbol(beats, self.mask, ru_size, seg_mask)
        self.error |= errors
        self.outputs.append({"ru_cfg": self.current_cfg, "beats": dec_beats,
                             "errors": errors})
        self.symbols_sent += 1
        self.expect_bin = 0
        self.current = []


def self_test():
    failures = 0

    def check(condition, message):
        nonlocal failures
        if not condition:
            failures += 1
            print("FAIL", message)

    # tone maps are permutations and bank words fit
    expected_beats = {0: 6, 1: 12, 2: 26, 3: 59, 4: 117, 5: 245}
    expected_words = {0: 12, 1: 24, 2: 54, 3: 117, 4: 240, 5: 500}
    for ru_size, (ru, n_sd, distance) in RU_TABLE.items():
        mapping = tone_map(n_sd, distance)
        check(sorted(mapping) == list(range(n_sd)), f"RU{ru} tone map is not a permutation")
        check(ru_params(ru_size)[4] == expected_words[ru_size], f"RU{ru} word count")
        check(ru_params(ru_size)[4] <= 512, f"RU{ru} exceeds a bank pair")
        count, half = beats_per_symbol(ru_size, 0b0001)
        check(count == expected_beats[ru_size], f"RU{ru} gives {count} beats")
        check(half == (ru_size in (2, 3)), f"RU{ru} half flag")
    check(beats_per_symbol(5, 0b0011) == (490, False), "2x996 beat count")
    check(beats_per_symbol(5, 0b1111) == (980, False), "4x996 beat count")

    # weighting corners
    check(weigh(15, 32) == 15 and weigh(-16, 32) == -15, "unity weight")
    check(weigh(1, 16) == 1 and weigh(-1, 16) == 0, "rounding of halves")
    check(weigh(-16, 63) == -15 and weigh(15, 63) == 15, "saturation")
    check(weigh(7, 0) == 0, "zero weight")

    # every input LLR of a full symbol reaches exactly one output position
    for ru_size, seg_mask in [(0, 0b0100), (2, 0b0001), (3, 0b1000), (5, 0b0011), (5, 0b1111)]:
        n_sd = RU_TABLE[ru_size][1]
        mask = [0] * MASK_WORDS
        segments = active_segments(seg_mask)
        for segment in segments:
            for bin_index in range(n_sd):
                set_mask_code(mask, segment, 3 + bin_index, CODE_DATA)
        # tag each LLR by its (stream, segment, tone, llr) through a marker pass
        seen = set()
        for stream in range(STREAMS):
            for segment in segments:
                beats = [0] * BINS
                for tone in range(n_sd):
                    # unity weight and LLR value 1 at LLR (tone % 12) of this lane only
                    llr = tone % LLRS_PER_TONE
                    lane = 4 * stream + segment
                    beats[3 + tone] = (32 << 60 | 1 << (LLR_BITS * llr)) << (IN_TONE_BITS * lane)
                dec_beats, errors = demap_symbol(beats, mask, ru_size, seg_mask)
                check(errors == 0, f"errors {errors} in a clean symbol")
                positions = []
                for index, beat in enumerate(dec_beats):
                    for position in range(DEC_LLRS):
                        if beat["data"] >> (LLR_BITS * position) & 0x1F:
                            positions.append(index * DEC_LLRS + position)
                check(len(positions) == n_sd, f"RU code {ru_size} lane {stream},{segment}: "
                      f"{len(positions)} marked LLRs")
                check(not seen.intersection(positions), "two lanes share an output position")
                seen.update(positions)
        count, half = beats_per_symbol(ru_size, seg_mask)

    # framing and registers
    block = Tdmap()
    check(block.read(ADDR_STATUS) & 0x3 == 0x3, "idle after reset")
    block.write(ADDR_RU_CFG, 0x17)
    check(block.read(ADDR_RU_CFG) == RU_CFG_RESET and block.error & CFG_INVALID,
          "invalid RU_CFG write is dropped")
    block.write(ADDR_ERROR, 0xFF)
    check(block.read(ADDR_ERROR) == 0, "RW1C")
    block.write(ADDR_RU_CFG, 0x10)
    mask = [0] * MASK_WORDS
    for bin_index in range(24):
        set_mask_code(mask, 0, 100 + bin_index, CODE_DATA)
    for word, value in enumerate(mask):
        block.write(ADDR_MASK + word, value)
    beats = det_beats(7, BINS)
    block.det_beat(False, 0)
    for index, beat in enumerate(beats[:200]):
        block.det_beat(index == 0, beat)
    check(block.error == FIRST_LATE, "late first")
    block.det_beat(True, beats[0])
    check(block.error == FIRST_LATE | FIRST_EARLY and len(block.outputs) == 1, "early first")
    for beat in beats[1:]:
        block.det_beat(False, beat)
    check(len(block.outputs) == 2, "symbol count")
    reference, _ = demap_symbol(beats, mask, 0, 0b0001)
    check(block.outputs[1]["beats"] == reference, "framing changes a clean symbol")
    truncated, _ = demap_symbol(beats[:200] + [0] * (BINS - 200), mask, 0, 0b0001)
    check(block.outputs[0]["beats"] == truncated, "zero fill after an early first")

    print("model self-test:", "FAIL" if failures else "PASS")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
