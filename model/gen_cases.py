#!/usr/bin/env python3
import argparse
import filecmp
import glob
import json
import os
import shutil
import sys
import tempfile

import numpy

import msd
import stimulus

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
GENERATOR = "model/gen_cases.py"

TILE_KEYS = {"name", "level", "purpose", "blocks", "seed", "channel", "config",
             "block_configs", "random_config", "tap_error", "gaps"}
TOP_KEYS = {"name", "level", "purpose", "num_tiles", "words", "blocks", "seed",
            "channel", "segments"}
TILE_CONFIG_KEYS = {"h0", "h1", "t0", "t1", "shift"}


# CASE SPECS

def load_specs(pattern):
    specs = []
    names = {}
    for path in sorted(glob.glob(pattern)):
        with open(path) as handle:
            listed = json.load(handle)
        if not isinstance(listed, list):
            raise ValueError(f"{path}: a case file holds a JSON list of case specs")
        for spec in listed:
            name = spec.get("name")
            if not isinstance(name, str) or not name:
                raise ValueError(f"{path}: a case has no name")
            if name in names:
                raise ValueError(f"{path}: case {name} is also defined in {names[name]}")
            names[name] = path
            specs.append(spec)
    return specs


def check_keys(spec, allowed):
    unknown = set(spec) - allowed
    if unknown:
        raise ValueError(f"case {spec['name']}: unknown keys {sorted(unknown)}")


def draw(rng, bounds):
    return int(rng.integers(bounds[0], bounds[1] + 1))


# TILE CASES

def tile_configs(spec):
    blocks = spec["blocks"]
    base = {"h0": 256, "h1": 0, "t0": 32, "t1": 8, "shift": 2}
    base.update(spec.get("config", {}))
    configs = [dict(base) for _ in range(blocks)]

    random_config = spec.get("random_config")
    if random_config:
        rng = numpy.random.default_rng(random_config["seed"])
        for config in configs:
            config["h0"] = draw(rng, random_config.get("h0", [-512, 511]))
            config["h1"] = draw(rng, random_config.get("h1", [-512, 511]))
            config["t0"] = draw(rng, random_config.get("t0", [-128, 127]))
            config["t1"] = draw(rng, random_config.get("t1", [-128, 127]))
            config["shift"] = draw(rng, random_config.get("shift", [0, 7]))

    for index, override in enumerate(spec.get("block_configs", [])):
        unknown = set(override) - TILE_CONFIG_KEYS
        if unknown:
            raise ValueError(f"case {spec['name']}: unknown block config keys {sorted(unknown)}")
        configs[index].update(override)

    error = spec.get("tap_error")
    if error:
        for config in configs:
            config["h0"] += error[0]
            config["h1"] += error[1]
    return configs


def tile_gaps(spec):
    blocks = spec["blocks"]
    gaps = spec.get("gaps", 0)
    if isinstance(gaps, int):
        values = [gaps] * blocks
    elif isinstance(gaps, list):
        values = list(gaps)
    else:
        rng = numpy.random.default_rng(gaps["seed"])
        values = [draw(rng, [0, gaps["max"]]) for _ in range(blocks)]
    if len(values) != blocks:
        raise ValueError(f"case {spec['name']}: {len(values)} gaps for {blocks} blocks")
    for value in values:
        msd.check_range("gap", value, 0, 0xFFFF)
    return values


def tile_case(spec):
    check_keys(spec, TILE_KEYS)
    blocks = spec["blocks"]
    samples, _symbols = stimulus.rail_stream(msd.DECIDED * blocks + 2 * msd.OVERLAP,
                                             spec["seed"], spec.get("channel"))
    configs = tile_configs(spec)
    gaps = tile_gaps(spec)

    files = {name: [] for name in ("count", "blk_h0", "blk_h1", "blk_t0", "blk_t1",
                                   "blk_shift", "samples", "dec", "grad0", "grad1", "gap")}
    files["count"].append(f"{blocks:08x}")
    for block, config in enumerate(configs):
        block_samples = samples[msd.DECIDED * block:msd.DECIDED * block + msd.BLOCK_SAMPLES]
        tile = msd.run_tile(block_samples, config["h0"], config["h1"],
                            config["t0"], config["t1"], config["shift"])
        files["blk_h0"].append(f"{msd.to_unsigned(config['h0'], 10):03x}")
        files["blk_h1"].append(f"{msd.to_unsigned(config['h1'], 10):03x}")
        files["blk_t0"].append(f"{msd.to_unsigned(config['t0'], 8):02x}")
        files["blk_t1"].append(f"{msd.to_unsigned(config['t1'], 8):02x}")
        files["blk_shift"].append(f"{config['shift']:01x}")
        files["samples"].extend(f"{msd.to_unsigned(value, 8):02x}" for value in block_samples)
        files["dec"].extend(f"{symbol:01x}" for symbol in tile.decisions)
        files["grad0"].append(f"{msd.to_unsigned(tile.gradient[0], 26):07x}")
        files["grad1"].append(f"{msd.to_unsigned(tile.gradient[1], 26):07x}")
        files["gap"].append(f"{gaps[block]:04x}")
    return files


# TOP CASES

def top_word_count(spec):
    if "words" in spec and "blocks" in spec:
        raise ValueError(f"case {spec['name']}: give words or blocks, not both")
    if "words" in spec:
        return spec["words"]
    return msd.BLOCK_STRIDE_WORDS * spec["blocks"] + msd.SHARED_WORDS


def segment_line(segment):
    value = segment["first_block"] << 48
    value |= msd.to_unsigned(segment["tap_init"][0], 10) << 38
    value |= msd.to_unsigned(segment["tap_init"][1], 10) << 28
    value |= msd.to_unsigned(segment["t0"], 8) << 20
    value |= msd.to_unsigned(segment["t1"], 8) << 12
    value |= segment["shift"] << 9
    value |= segment["mu"] << 4
    value |= segment["freeze"] << 1
    value |= segment["enable"]
    return f"{value:016x}"


def top_case(spec):
    check_keys(spec, TOP_KEYS)
    word_count = top_word_count(spec)
    samples, _symbols = stimulus.rail_stream(msd.WORD_LANES * word_count, spec["seed"],
                                             spec.get("channel"))
    words = [msd.pack_word(samples[msd.WORD_LANES * index:msd.WORD_LANES * (index + 1)])
             for index in range(word_count)]
    segments = msd.full_segments(spec.get("segments", [{}]))
    result = msd.run_top(words, segments, spec.get("num_tiles", 16))

    files = {}
    files["count"] = [f"{word_count:08x}", f"{len(result.beats):08x}", f"{len(segments):08x}"]
    files["words"] = [f"{word:032x}" for word in words]
    files["dec"] = [f"{beat:08x}" for beat in result.beats]
    files["cfg"] = [segment_line(segment) for segment in segments]
    files["taps"] = [f"{(msd.to_unsigned(h1, 10) << 10) | msd.to_unsigned(h0, 10):05x}"
                     for h0, h1 in result.taps]
    files["sat"] = [f"{count:04x}" for count in result.sat_counts]
    return files


# OUTPUT

def write_case(spec, root):
    level = spec.get("level")
    if level == "tile":
        files = tile_case(spec)
    elif level == "top":
        files = top_case(spec)
    else:
        raise ValueError(f"case {spec['name']}: level must be tile or top")
    if not spec["name"].startswith(level + "_"):
        raise ValueError(f"case {spec['name']}: a {level} case name starts with {level}_")

    folder = os.path.join(root, spec["name"])
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name, lines in files.items():
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    record = dict(spec)
    record["generated_by"] = GENERATOR
    with open(os.path.join(folder, "case.json"), "w") as handle:
        handle.write(json.dumps(record, indent=2, sort_keys=True) + "\n")


def remove_stale(root, names):
    for folder in sorted(glob.glob(os.path.join(root, "*", "case.json"))):
        case = os.path.dirname(folder)
        if os.path.basename(case) in names:
            continue
        with open(folder) as handle:
            if json.load(handle).get("generated_by") == GENERATOR:
                shutil.rmtree(case)


def same_tree(left, right):
    comparison = filecmp.dircmp(left, right)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _match, mismatch, errors = filecmp.cmpfiles(left, right, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(left, sub), os.path.join(right, sub))
               for sub in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(MODEL_DIR, "cases", "*.json"))
    parser.add_argument("--out", default=os.path.join(REPO_DIR, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("--only", nargs="*", help="case names to write")
    args = parser.parse_args()

    specs = load_specs(args.cases)
    if args.only:
        unknown = set(args.only) - {spec["name"] for spec in specs}
        if unknown:
            parser.error(f"unknown cases {sorted(unknown)}")
        specs = [spec for spec in specs if spec["name"] in args.only]

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            for spec in specs:
                write_case(spec, scratch)
            failed = [spec["name"] for spec in specs
                      if not os.path.isdir(os.path.join(args.out, spec["name"]))
                      or not same_tree(os.path.join(scratch, spec["name"]),
                                       os.path.join(args.out, spec["name"]))]
        for name in failed:
            print(f"differs: {name}")
        print(f"{len(specs) - len(failed)} of {len(specs)} cases match")
        return 1 if failed else 0

    os.makedirs(args.out, exist_ok=True)
    for spec in specs:
        write_case(spec, args.out)
        print(f"wrote {spec['name']}")
    if not args.only:
        remove_stale(args.out, {spec["name"] for spec in specs})
    return 0


if __name__ == "__main__":
    sys.exit(main())
