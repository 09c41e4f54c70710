#!/usr/bin/env python3
"""Run an ECO's own mutants on the benches of its sign-off configuration.

Each mutant in the list makes one textual change to one file of the ECO's
patched copy of the sources. The script first runs every bench that a mutant
names on the unmutated copy, which must pass, and then each mutant, which
must make its bench fail. Anything else is a failure of the check: a mutant
whose bench passes, a text that is not found exactly once, a simulator that
stops with an error or runs out of time, or a log with neither verdict.

The simulator command comes from the caller (the project's tools include),
and the script appends a command file with the sources, the top and the
plusargs of each run.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import tomllib

PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"


class CheckError(Exception):
    pass


def load_benches(design_path, config_path):
    """Benches by top name: the design file's bench and the extra benches."""
    with open(design_path) as handle:
        design = json.load(handle)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    design_files = list(design["files"])
    benches = {}
    bench = design.get("bench")
    if bench:
        benches[bench["top"]] = design_files + list(bench["files"])
    for extra in config.get("extra_bench", []):
        benches[extra["top"]] = design_files + list(extra["files"])
    if not benches:
        raise CheckError(f"no bench in {design_path} or {config_path}")
    return benches


def same_file(a, b):
    return os.path.realpath(a) == os.path.realpath(b)


def mutate(source, old, new):
    with open(source) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        raise CheckError(f"{source}: the text {old!r} occurs {count} times, not once")
    if old == new:
        raise CheckError(f"{source}: the mutant does not change {old!r}")
    return text.replace(old, new)


def run(sim, files, top, plusargs, work, name, timeout):
    """Runs one bench and returns its verdict, 'pass' or 'fail', and the log's first failure."""
    command_file = os.path.join(work, f"{name}.f")
    with open(command_file, "w") as handle:
        for path in files:
            handle.write(path + "\n")
        handle.write(f"--top {top}\n")
        for plusarg in plusargs:
            handle.write(plusarg + "\n")
    log_path = os.path.join(work, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(sim + ["-f", command_file], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no verdict within {timeout} s ({log_path})")
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        tail = "; ".join(lines[-3:])
        raise CheckError(f"{name}: the simulator stopped with status {result.returncode}: {tail} ({log_path})")
    failures = [line for line in lines if FAIL_LINE in line]
    if failures:
        return "fail", failures[0].strip()
    if any(PASS_LINE in line for line in lines):
        return "pass", ""
    raise CheckError(f"{name}: the log has neither {PASS_LINE!r} nor {FAIL_LINE!r} ({log_path})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="the mutant list (TOML)")
    parser.add_argument("--src", required=True, help="the ECO's patched copy of the sources")
    parser.add_argument("--out", required=True, help="folder for the mutated files, command files and logs")
    parser.add_argument("--sim", required=True, help="the simulator command, without sources")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    args = parser.parse_args()

    try:
        with open(args.list, "rb") as handle:
            spec = tomllib.load(handle)
        benches = load_benches(spec["design"], spec["config"])
        mutants = spec.get("mutant", [])
        if not mutants:
            raise CheckError(f"{args.list} lists no mutant")
        sim = shlex.split(args.sim)
        os.makedirs(args.out, exist_ok=True)

        # Each bench and plusarg set that a mutant uses passes unmutated first.
        baselines = {}
        for mutant in mutants:
            if mutant["bench"] not in benches:
                raise CheckError(f"{mutant['name']}: no bench {mutant['bench']} (have {', '.join(sorted(benches))})")
            key = (mutant["bench"], tuple(mutant.get("plusargs", [])))
            baselines.setdefault(key, f"unmutated_{len(baselines) + 1}")
        for (bench, plusargs), name in baselines.items():
            verdict, first = run(sim, benches[bench], bench, list(plusargs), args.out, name, args.timeout)
            if verdict != "pass":
                raise CheckError(f"{name}: {bench} {' '.join(plusargs)} fails on the unmutated copy: {first}")
            print(f"unmutated {' '.join((bench,) + plusargs)}: {PASS_LINE}")

        survivors = []
        for mutant in mutants:
            name = mutant["name"]
            source = os.path.join(args.src, mutant["file"])
            files = benches[mutant["bench"]]
            hits = [i for i, path in enumerate(files) if same_file(path, source)]
            if len(hits) != 1:
                raise CheckError(f"{name}: {source} is {len(hits)} times in the sources of {mutant['bench']}, not once")
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            mutated = os.path.join(folder, os.path.basename(source))
            with open(mutated, "w") as handle:
                handle.write(mutate(source, mutant["from"], mutant["to"]))
            files = list(files)
            files[hits[0]] = mutated
            verdict, first = run(sim, files, mutant["bench"], mutant.get("plusargs", []), args.out, name,
                                 args.timeout)
            if verdict == "fail":
                print(f"killed {name} ({mutant['file']}: {mutant['to']}): {first}")
            else:
                survivors.append(name)
                print(f"SURVIVED {name} ({mutant['file']}: {mutant['to']}): {mutant['bench']} passes")
    except (CheckError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ECO MUTANTS FAIL: {error}")
        return 1

    if survivors:
        print(f"ECO MUTANTS FAIL: {len(survivors)} of {len(mutants)} survived: {', '.join(survivors)}")
        return 1
    print(f"ECO MUTANTS PASS: {len(mutants)} of {len(mutants)} killed, {len(baselines)} unmutated runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
