#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases, one file a run.

The symbol lists below follow the order in which tdmap_tb sends them, so a change
here needs the same change in the bench's test of that name.

A case file is one 32-bit hex word a line for $readmemh: the magic word, the mask
count, 256 words per mask, the symbol count, then per symbol RU_CFG, mask index,
generator seed, beats sent, beats without det_first sent ahead of beat 0, expected
ERROR bits, decoder beats, and flags (bit 0 half last beat, bit 1 full data). The
expected beats follow as 15 words each (LLR 0 in bit 0 of the first word) with full
data, else as one zlib CRC-32 each over the 60 bytes of dec_data, LLR 0 first.
"""

import argparse
import pathlib
import random
import sys
import zlib

import tdmap_model as model

FULL_BEATS_LIMIT = 64
MAGIC = 0x7D4AC45E


def make_mask(counts, seed):
    """Random positions for N_SD data tones and the RU's pilots in each segment.

    counts[g] is N_SD of segment g, or None for a segment without an RU.
    """
    rng = random.Random(seed)
    words = [0] * model.MASK_WORDS
    pilots_for = {n_sd: ru - n_sd for ru, n_sd, _ in model.RU_TABLE.values()}
    for segment, n_sd in enumerate(counts):
        if n_sd is None:
            for bin_index in range(model.BINS):
                model.set_mask_code(words, segment, bin_index, rng.choice((0, 0, 2)))
            continue
        pilots = pilots_for.get(n_sd, 16)
        used = rng.sample(range(model.BINS), n_sd + pilots)
        for bin_index in used[:n_sd]:
            model.set_mask_code(words, segment, bin_index, model.CODE_DATA)
        for bin_index in used[n_sd:]:
            model.set_mask_code(words, segment, bin_index, model.CODE_PILOT)
    return words


def bins_with(words, segment, code):
    return [b for b in range(model.BINS) if model.mask_code(words, segment, b) == code]


def recode(words, segment, count, old, new, seed):
    result = list(words)
    rng = random.Random(seed)
    for bin_index in rng.sample(bins_with(words, segment, old), count):
        model.set_mask_code(result, segment, bin_index, new)
    return result


def swap_data(words, segments, count, seed):
    """Moves data tones onto unused bins, keeping every count."""
    result = list(words)
    rng = random.Random(seed)
    for segment in segments:
        data = rng.sample(bins_with(words, segment, model.CODE_DATA), count)
        unused = rng.sample(bins_with(words, segment, model.CODE_UNUSED), count)
        for moved, target in zip(data, unused):
            model.set_mask_code(result, segment, moved, model.CODE_UNUSED)
            model.set_mask_code(result, segment, target, model.CODE_DATA)
    return result


ALL_996 = make_mask([980, 980, 980, 980], 11)
ALL_996_MOVED = swap_data(ALL_996, [0, 3], 4, 12)
MIX_A = make_mask([980, 468, 234, 102], 13)
MIX_B = make_mask([980, 980, 48, 24], 14)
MIX_A_FEW = recode(MIX_A, 0, 10, model.CODE_DATA, model.CODE_UNUSED, 15)
MIX_A_MANY = recode(MIX_A, 0, 10, model.CODE_UNUSED, model.CODE_DATA, 16)
MIX_A_RESERVED = recode(MIX_A, 1, 1, model.CODE_PILOT, model.CODE_RESERVED, 17)


def symbol(ru_cfg, mask, nbeats=model.BINS, stray=0):
    return {"ru_cfg": ru_cfg, "mask": mask, "nbeats": nbeats, "stray": stray}


def case_workload():
    return [ALL_996], [symbol(0xF5, 0) for _ in range(6)]


def case_stalls():
    symbols = [symbol(0xF5, 0) for _ in range(8 + 12 + 3)]
    symbols += [symbol(code, 1) for code in (0x15, 0x24, 0x43, 0x82, 0x82)]
    symbols += [symbol(code, 2) for code in (0x35, 0x41, 0x80, 0x25)]
    return [ALL_996, MIX_A, MIX_B], symbols


def case_rusizes():
    masks = [MIX_A, MIX_B, ALL_996]
    codes = [(0x15, 0), (0x24, 0), (0x43, 0), (0x82, 0), (0x43, 0), (0x82, 0), (0x82, 0), (0x43, 0),
             (0x35, 1), (0x25, 1), (0x41, 1), (0x80, 1), (0x15, 1),
             (0xC5, 2), (0x45, 2), (0x85, 2), (0xF5, 2), (0x35, 2)]
    return masks, [symbol(code, mask) for code, mask in codes]


def case_cfgchange():
    masks = [MIX_A, ALL_996, ALL_996_MOVED]
    codes = [(0x15, 0), (0x24, 0), (0x15, 0),
             (0x15, 1), (0xF5, 1), (0x15, 1), (0x45, 1), (0x35, 1), (0xC5, 1),
             (0xF5, 1), (0xF5, 2),
             (0xF5, 1)]
    return masks, [symbol(code, mask) for code, mask in codes]


def case_framing():
    masks = [MIX_A, MIX_A_FEW, MIX_A_MANY, MIX_A_RESERVED]
    symbols = [symbol(0x15, 0, stray=3),
               symbol(0x15, 0, nbeats=600),
               symbol(0x15, 0, nbeats=1),
               symbol(0x15, 0, nbeats=1023),
               symbol(0x15, 0),
               symbol(0x15, 1),
               symbol(0x15, 2),
               symbol(0x24, 3),
               symbol(0x24, 0)]
    return masks, symbols


def case_resets():
    return [ALL_996], [symbol(0xF5, 0) for _ in range(10)]


def case_poweron():
    return [ALL_996], [symbol(0xF5, 0), symbol(0x35, 0)]


def case_decstall():
    codes = [0xF5, 0xF5, 0xC5, 0x85, 0x35]
    return [ALL_996], [symbol(code, 0) for code in codes]


def case_regs():
    return [ALL_996], [symbol(0x15, 0)]


def case_protocol():
    codes = [0x35] * 3 + [0x15] * 3 + [0xF5] * 3
    return [ALL_996], [symbol(code, 0) for code in codes]


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "rusizes": case_rusizes,
    "cfgchange": case_cfgchange,
    "framing": case_framing,
    "resets": case_resets,
    "decstall": case_decstall,
    "regs": case_regs,
    "protocol": case_protocol,
    "poweron": case_poweron,
}


def run_case(name):
    """Feeds every symbol through the model and returns the words of the case file."""
    masks, symbols = CASES[name]()
    block = model.Tdmap()
    words = [MAGIC, len(masks)]
    for mask in masks:
        words.extend(mask)
    words.append(len(symbols))

    for index, entry in enumerate(symbols):
        entry["seed"] = zlib.crc32(f"{name}:{index}".encode()) | 1
        if entry["nbeats"] < model.BINS:
            assert symbols[index + 1]["mask"] == entry["mask"], "a cut symbol keeps its mask"
    # a cut symbol ends only at the next det_first
    for index, entry in enumerate(symbols):
        block.mask = list(masks[entry["mask"]])
        block.write(model.ADDR_RU_CFG, entry["ru_cfg"])
        block.error = 0
        stray = model.det_beats(model.stray_seed(entry["seed"]), entry["stray"])
        for beat in stray:
            block.det_beat(False, beat)
        late = block.error & model.FIRST_LATE
        for beat_index, beat in enumerate(model.det_beats(entry["seed"], entry["nbeats"])):
            block.det_beat(beat_index == 0, beat)
        entry["late"] = late
    block.det_beat(True, 0)
    outputs = block.outputs[:len(symbols)]

    for entry, output in zip(symbols, outputs):
        assert output["ru_cfg"] == entry["ru_cfg"]
        errors = output["errors"] | entry["late"]
        if entry["nbeats"] < model.BINS:
            errors |= model.FIRST_EARLY
        beats = output["beats"]
        count = len(beats)
        full = count <= FULL_BEATS_LIMIT
        half = beats[-1]["half"]
        words.extend([entry["ru_cfg"], entry["mask"], entry["seed"], entry["nbeats"],
                      entry["stray"], errors, count, int(half) | int(full) << 1])
        for beat in beats:
            if full:
                words.extend(beat["data"] >> (32 * j) & 0xFFFFFFFF for j in range(15))
            else:
                words.append(model.beat_crc(beat["data"]))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names:
        words = run_case(name)
        text = [f"// generated by model/gen_cases.py from model/tdmap_model.py, do not edit"]
        text.extend(f"{word:08x}" for word in words)
        (out / f"{name}.hex").write_text("\n".join(text) + "\n")
        print(f"{name}: {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
