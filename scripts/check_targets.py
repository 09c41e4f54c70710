#!/usr/bin/env python3
import argparse
import json
import re
import sys

# TARGETS
SLVT_SHARE_LIMIT = 0.35
START_UTILIZATION = 0.56
START_UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
IR_DROP_LIMIT_PCT = 3.0

# Gaps that these regions of top logic fill are unit places, not channels.
LOGIC_REGIONS = ("region_w", "region_s")

# CELL ESTIMATES
# The counts may lie a quarter above or below the specification's estimates,
# as the architects accept 12 of the 16 planned tiles.
CELL_ESTIMATES = {"msd_tile": 24000, "msd_top": 14000}
TOTAL_CELL_ESTIMATE = 400000
CELL_COUNT_TOLERANCE = 0.25

EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_disable_timing", "set_case_analysis", "set_clock_groups")
LOOP_NAME = "survivor_select"


class CheckError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


class Results:
    def __init__(self):
        self.rows = []

    def add(self, item, passed, text):
        self.rows.append((item, passed, text))
        print(f"{'PASS' if passed else 'FAIL'}  {item:<18} {text}")

    def failed(self):
        return [item for item, passed, _ in self.rows if not passed]


# THRESHOLD FLAVORS
def slvt_share(results, tile, top, tiles):
    for level, facts in (("msd_tile", tile), ("msd_top", top)):
        share = facts["slvt_cells"] / facts["cells"]
        results.add(f"slvt_{level}", share <= SLVT_SHARE_LIMIT,
                    f"{facts['slvt_cells']} of {facts['cells']} cells SLVT ({100 * share:.1f}%, at most "
                    f"{100 * SLVT_SHARE_LIMIT:.0f}%) in {facts['def']}")
    slvt = tiles * tile["slvt_cells"] + top["slvt_cells"]
    cells = tiles * tile["cells"] + top["cells"]
    share = slvt / cells
    results.add("slvt_all", share <= SLVT_SHARE_LIMIT,
                f"{slvt} of {cells} cells SLVT over {tiles} tiles and the top ({100 * share:.1f}%)")


# UTILIZATION
def start_utilization(results, floorplan):
    utilization = floorplan["cell_area_um2"] / floorplan["core_area_um2"]
    results.add("tile_utilization", abs(utilization - START_UTILIZATION) <= START_UTILIZATION_TOLERANCE,
                f"{floorplan['cell_area_um2']:.1f} of {floorplan['core_area_um2']:.1f} um2 "
                f"({100 * utilization:.1f}%, {100 * START_UTILIZATION:.0f}% +- {100 * START_UTILIZATION_TOLERANCE:.0f} "
                f"points) in {floorplan['def']}")


# CHANNELS
# A channel is the gap between two macros that face each other along a row or
# a column with no macro between them. Macros that share a logic region face
# each other across that region's logic, which is no channel. Where a logic
# region lies between two macros, whether or not it holds one of them, the
# part that it covers is left out, and what is left must be plain and narrow.
# (Region S's reorder SRAMs face the next unit's SRAM across 20 um of region
# S's logic and a 5 um channel.)
def inside(box, region):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in region["boxes"])


def covered_length(low, high, band_low, band_high, axis, regions):
    pieces = []
    for region in regions:
        for box in region["boxes"]:
            start, end = (box[0], box[2]) if axis == 0 else (box[1], box[3])
            across_low, across_high = (box[1], box[3]) if axis == 0 else (box[0], box[2])
            if across_high <= band_low or across_low >= band_high:
                continue
            start, end = max(start, low), min(end, high)
            if end > start:
                pieces.append((start, end))
    covered = 0.0
    reach = low
    for start, end in sorted(pieces):
        start = max(start, reach)
        if end > start:
            covered += end - start
            reach = end
    return covered


def channels(results, top):
    macros = top["macros"]
    regions = [region for region in top["regions"] if region["name"] in LOGIC_REGIONS]
    missing = sorted(set(LOGIC_REGIONS) - {region["name"] for region in regions})
    if missing:
        raise CheckError(f"no region {', '.join(missing)} in {top['def']}")
    found = []
    within = 0
    for axis in (0, 1):
        across = 1 - axis
        for first in macros:
            for second in macros:
                low, high = first["box"][axis + 2], second["box"][axis]
                if first is second or high < low - 1e-6:
                    continue
                band_low = max(first["box"][across], second["box"][across])
                band_high = min(first["box"][across + 2], second["box"][across + 2])
                if band_high <= band_low:
                    continue
                between = False
                for other in macros:
                    if other is first or other is second:
                        continue
                    box = other["box"]
                    if box[axis] < high and box[axis + 2] > low and box[across] < band_high and box[across + 2] > band_low:
                        between = True
                        break
                if between:
                    continue
                holding = [region for region in regions if inside(first["box"], region) or inside(second["box"], region)]
                if any(inside(first["box"], region) and inside(second["box"], region) for region in holding):
                    within += 1
                    continue
                gap = max(0.0, high - low)
                plain = gap - covered_length(low, high, band_low, band_high, axis, regions)
                found.append((plain, gap, "east" if axis == 0 else "north", first["name"], second["name"]))
    if not found:
        raise CheckError(f"no channel between macros in {top['def']}")
    widest = max(found)
    wide = [entry for entry in found if entry[0] > CHANNEL_LIMIT_UM + 1e-6]
    for plain, gap, direction, first, second in wide[:5]:
        print(f"      {first} to {second} ({direction}): {plain:.3f} um plain of a {gap:.3f} um gap")
    results.add("channels", not wide,
                f"{len(found)} channels, widest plain part {widest[0]:.3f} um ({widest[3]} to {widest[4]}), "
                f"{len(wide)} over {CHANNEL_LIMIT_UM:.0f} um, {within} gaps inside logic regions left out")


# STATIC DROP
# The levels' drops add, so the sum of the two worst rails is held to the
# specification's limit for one rail.
def ir_drop(results, reports):
    drops = []
    for path in reports:
        report = load(path)
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise CheckError(f"{path} has no ir_drop_pct (verdict {report.get('verdict')}): the ir check did not run")
        drops.append((path, float(figure)))
    total = sum(drop for _, drop in drops)
    results.add("ir_drop_sum", total <= IR_DROP_LIMIT_PCT,
                " + ".join(f"{drop:.3f}%" for _, drop in drops) + f" = {total:.3f}% (at most {IR_DROP_LIMIT_PCT}%)")


# SURVIVOR-SELECT LOOP
def sdc_commands(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command and not command.startswith("#"):
                yield command


def loop(results, timing, sdc_files):
    touching = []
    for path in sdc_files:
        for command in sdc_commands(path):
            if command.split()[0] in EXCEPTION_COMMANDS and LOOP_NAME in command:
                touching.append(f"{path}: {command[:80]}")
    for line in touching[:5]:
        print(f"      {line}")
    results.add("loop_exceptions", not touching,
                f"{len(touching)} exceptions name the loop in {len(sdc_files)} constraint files")

    paths = [timing[key] for key in ("loop", "into_loop", "out_of_loop")]
    if not all(path["found"] for path in paths):
        raise CheckError("no timed path through the loop registers")
    worst = min(path["slack_ps"] for path in paths)
    plain = (timing["registers"] == timing["endpoints"] == timing["single_cycle_endpoints"]
             and not any(path["path_delay"] for path in paths))
    for pin in timing["other_endpoints"]:
        print(f"      no single-cycle check at {pin}")
    results.add("loop_timing", plain and worst >= 0.0,
                f"{timing['single_cycle_endpoints']} of {timing['registers']} loop registers end a single-cycle "
                f"check, worst slack {worst:.1f} ps within the loop, into and out of it "
                f"({timing['loop']['from']} to {timing['loop']['to']}), {timing['def']}, "
                f"parasitics {timing['parasitics']}")


# CELL COUNTS
def cell_counts(results, tile, top, tiles):
    counts = {"msd_tile": tile["cells"], "msd_top": top["cells"]}
    for level, count in counts.items():
        ratio = count / CELL_ESTIMATES[level]
        results.add(f"cells_{level}", abs(ratio - 1) <= CELL_COUNT_TOLERANCE,
                    f"{count} cells against {CELL_ESTIMATES[level]} ({ratio:.2f}, tolerance "
                    f"{100 * CELL_COUNT_TOLERANCE:.0f}%)")
    total = tiles * counts["msd_tile"] + counts["msd_top"]
    ratio = total / TOTAL_CELL_ESTIMATE
    results.add("cells_total", abs(ratio - 1) <= CELL_COUNT_TOLERANCE,
                f"{tiles} x {counts['msd_tile']} + {counts['msd_top']} = {total} cells against "
                f"{TOTAL_CELL_ESTIMATE} ({ratio:.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-floorplan", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--loop", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--ir-report", action="append", required=True)
    parser.add_argument("--tile-master", default="msd_tile")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    results = Results()
    steps = []
    try:
        tile = load(arguments.tile)
        top = load(arguments.top)
        tiles = sum(1 for macro in top["macros"] if macro["master"] == arguments.tile_master)
        if tiles == 0:
            raise CheckError(f"no {arguments.tile_master} in {top['def']}")
        steps = [
            lambda: slvt_share(results, tile, top, tiles),
            lambda: start_utilization(results, load(arguments.tile_floorplan)),
            lambda: channels(results, top),
            lambda: ir_drop(results, arguments.ir_report),
            lambda: loop(results, load(arguments.loop), arguments.sdc),
            lambda: cell_counts(results, tile, top, tiles),
        ]
    except CheckError as error:
        results.add("inputs", False, str(error))
    for step, name in zip(steps, ("slvt", "tile_utilization", "channels", "ir_drop_sum", "loop", "cells")):
        try:
            step()
        except (CheckError, KeyError, TypeError, ZeroDivisionError) as error:
            results.add(name, False, f"cannot be judged: {error!r}")

    with open(arguments.output, "w") as handle:
        json.dump([{"item": item, "passed": passed, "text": text} for item, passed, text in results.rows], handle,
                  indent=1)
    failed = results.failed()
    if failed:
        print(f"TARGETS FAIL: {' '.join(failed)}")
        sys.exit(1)
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
