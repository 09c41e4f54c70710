#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from scan_chains import NetlistError, read_netlist

# TARGETS
SLVT_SHARE_LIMIT = 0.35
START_UTILIZATION = 0.56
START_UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
IR_DROP_LIMIT_PCT = 3.0

# Gaps that these regions of top logic fill are unit places, not channels.
LOGIC_REGIONS = ("region_w", "region_s")

# CELL ESTIMATES
# The specification's estimates are reported beside the counts. The counts are
# held to the planned size in planned_size.json instead.
CELL_ESTIMATES = {"msd_tile": 24000, "msd_top": 14000, "total": 400000}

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
# The share is taken over the design's cells, with the spare cells counted
# apart.
def spares_apart(facts):
    if not facts["spare_cells"]:
        return ""
    return f"; {facts['spare_cells']} spare cells apart, {facts['spare_slvt_cells']} of them SLVT"


def slvt_share(results, tile, top, tiles):
    for level, facts in (("msd_tile", tile), ("msd_top", top)):
        share = facts["slvt_cells"] / facts["cells"]
        results.add(f"slvt_{level}", share <= SLVT_SHARE_LIMIT,
                    f"{facts['slvt_cells']} of {facts['cells']} cells SLVT ({100 * share:.1f}%, at most "
                    f"{100 * SLVT_SHARE_LIMIT:.0f}%) in {facts['def']}{spares_apart(facts)}")
    slvt = tiles * tile["slvt_cells"] + top["slvt_cells"]
    cells = tiles * tile["cells"] + top["cells"]
    share = slvt / cells
    spares = {"spare_cells": tiles * tile["spare_cells"] + top["spare_cells"],
              "spare_slvt_cells": tiles * tile["spare_slvt_cells"] + top["spare_slvt_cells"]}
    results.add("slvt_all", share <= SLVT_SHARE_LIMIT,
                f"{slvt} of {cells} cells SLVT over {tiles} tiles and the top ({100 * share:.1f}%){spares_apart(spares)}")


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
# planned_size.json holds the planned size that the plan's Size section
# derives: cells per unit within a tolerance, and bounds for the classes that
# the layout adds and for the totals.
#
# Every register, clock gate and macro carries its module path in its name, but
# most gates carry only a number. A gate counts to the unit whose registers its
# output cone reaches. Where the cone reaches several units it counts to the
# nearest, and where it reaches none (a gate before a tile pin or a port) to
# the unit that drives it. The layout names the cells that it adds by their
# step. Spare gates, spare flops and tie cells (spare_*) are counted apart
# from the design's cells, and no cone passes through them.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
SPARE = re.compile(r"spare_\d+_")
UNATTRIBUTED = "unattributed"


def read_lefs(paths):
    """Class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def read_def_cells(path):
    """Instances and signal nets of a DEF, with DEF escapes removed."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    sections = {}
    for section in ("COMPONENTS", "NETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}", start)
        if start < 0 or end < 0:
            raise CheckError(f"{path} has no {section} section")
        sections[section] = text[start:end]
    cells = {name.replace("\\", ""): master
             for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", sections["COMPONENTS"], re.M)}
    nets = []
    for statement in sections["NETS"].split(";"):
        if not re.match(r"\s*-\s", statement):
            continue
        head = re.split(r"\n\s*\+", statement)[0]
        nets.append([(cell.replace("\\", ""), pin.replace("\\", ""))
                     for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"])
    return cells, nets


def read_netlist_cells(path, top):
    """Instances and nets of a flat netlist, with bus pins split into bits."""
    try:
        modules = read_netlist(path)
    except (OSError, NetlistError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    module = modules[top]
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        if left and right:
            parent[root(left)] = root(right)
    cells = {}
    nets = defaultdict(list)
    for name, (master, pins) in module.instances.items():
        cells[name] = master
        for pin, bits in pins.items():
            for offset, net in enumerate(reversed(bits)):
                if net is not None:
                    nets[root(net)].append((name, pin if len(bits) == 1 else f"{pin}[{offset}]"))
    return cells, list(nets.values())


def cell_kinds(cells, lefs, level_plan, source):
    """Each cell's kind (register, logic, layout class, macro, tap or fill)
    and, where its name gives one, its unit."""
    units = [(re.compile(unit["instances"]), unit["unit"]) for unit in level_plan["units"]]
    classes = [(re.compile(entry["cells"]), name) for name, entry in level_plan["layout"].items()]
    logic_names = re.compile(level_plan["logic_names"])
    kinds = {}
    unknown = []
    for name, master in cells.items():
        lef = lefs.get(master)
        if lef is None:
            raise CheckError(f"no LEF view of {master} ({name} in {source})")
        unit = next((unit for pattern, unit in units if pattern.match(name)), None)
        if lef["class"].startswith("BLOCK"):
            kinds[name] = ("macro", unit)
        elif lef["class"].startswith(PHYSICAL_CLASSES) or master.startswith(("DECAP", "FILLER")):
            kinds[name] = ("tap" if lef["class"] == "CORE WELLTAP" else "fill", None)
        elif SPARE.match(name):
            kinds[name] = ("spare", "tie" if name.endswith("_tie") else "flop" if SEQUENTIAL.match(master) else "gate")
        elif SEQUENTIAL.match(master):
            if unit is None:
                unknown.append(name)
            kinds[name] = ("register", unit)
        elif any(pattern.match(name) for pattern, _ in classes):
            kinds[name] = ("layout", next(layout for pattern, layout in classes if pattern.match(name)))
        elif unit is not None:
            kinds[name] = ("named", unit)
        elif logic_names.match(name):
            kinds[name] = ("logic", None)
        else:
            unknown.append(name)
    if unknown:
        raise CheckError(f"{len(unknown)} cells of {source} belong to no unit or layout class, e.g. "
                         f"{', '.join(sorted(unknown)[:5])}")
    return kinds


def attribute(cells, nets, lefs, kinds, level_plan):
    """The unit of every gate, from the registers around it."""
    order = [unit["unit"] for unit in level_plan["units"]]
    within = {unit["unit"]: unit.get("within") for unit in level_plan["units"]}
    bit = {unit: 1 << index for index, unit in enumerate(order)}
    passing = ("logic", "named", "layout")
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for connections in nets:
        drivers = []
        loads = []
        for cell, pin in connections:
            direction = lefs[cells[cell]]["pins"].get(pin) if cell in cells else None
            if direction == "output":
                drivers.append(cell)
            elif direction == "input":
                loads.append(cell)
        for driver in drivers:
            fanout[driver] += loads
        for load in loads:
            fanin[load] += drivers
    anchors = {name: bit[unit] for name, (kind, unit) in kinds.items() if kind in ("register", "macro") and unit}

    def reach(graph):
        masks = {}

        def mask_of(start):
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if cell in masks and masks[cell] is not None:
                    continue
                if not done:
                    masks[cell] = None
                    stack.append((cell, True))
                    stack += [(other, False) for other in graph[cell]
                              if other not in anchors and other not in masks and kinds[other][0] in passing]
                    continue
                mask = 0
                for other in graph[cell]:
                    if other in anchors:
                        mask |= anchors[other]
                    elif kinds[other][0] in passing:
                        mask |= masks.get(other) or 0
                masks[cell] = mask
            return masks[start]
        return mask_of

    def nearest(start, graph):
        seen = {start}
        frontier = [start]
        while frontier:
            found = Counter()
            following = []
            for cell in frontier:
                for other in graph[cell]:
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in anchors:
                        found[kinds[other][1]] += 1
                    elif kinds[other][0] in passing:
                        following.append(other)
            if found:
                most = max(found.values())
                return min((unit for unit in found if found[unit] == most), key=order.index)
            frontier = following
        return None

    forward = reach(fanout)
    backward = reach(fanin)
    units = {}
    for name, (kind, unit) in kinds.items():
        if kind not in ("logic", "named"):
            continue
        mask = forward(name)
        reached = [other for other in order if mask & bit[other]]
        if kind == "named":
            family = [other for other in reached if other == unit or within[other] == unit]
            units[name] = family[0] if len(family) == 1 else unit
        elif len(reached) == 1:
            units[name] = reached[0]
        elif reached:
            units[name] = nearest(name, fanout)
        else:
            mask = backward(name)
            reached = [other for other in order if mask & bit[other]]
            units[name] = reached[0] if len(reached) == 1 else nearest(name, fanin) or UNATTRIBUTED
    return units


def count_cells(cells, nets, lefs, level_plan, source):
    """Registers and gates of each unit, the cells of each layout class and
    the spares by kind. Clock gates count to the clock tree, and taps and fill
    to nothing."""
    kinds = cell_kinds(cells, lefs, level_plan, source)
    units = attribute(cells, nets, lefs, kinds, level_plan)
    counts = Counter()
    registers = Counter()
    spares = Counter()
    for name, (kind, unit) in kinds.items():
        if kind == "register" and CLOCK_GATE.match(cells[name]):
            counts["clock_tree"] += 1
        elif kind == "register":
            counts[unit] += 1
            registers[unit] += 1
        elif kind in ("logic", "named"):
            counts[units[name]] += 1
        elif kind == "layout":
            counts[unit] += 1
        elif kind == "tap":
            counts["taps"] += 1
        elif kind == "spare":
            spares[unit] += 1
    return counts, registers, spares


def within_tolerance(count, planned, tolerance):
    return abs(count - planned) <= tolerance * planned


def cell_counts(results, plan, layouts, netlists, lefs, tiles, facts):
    checks = []
    table = [f"{'level':<9}{'unit or class':<18}{'registers':>10}{'synthesized':>12}{'placed':>9}{'planned':>16}"]
    placed = {}
    spare_cells = {}
    for level, level_plan in plan["levels"].items():
        counts, registers, spares = count_cells(*read_def_cells(layouts[level]), lefs, level_plan, layouts[level])
        synthesized, _, synthesized_spares = count_cells(*read_netlist_cells(netlists[level], level), lefs, level_plan,
                                                         netlists[level])
        total = sum(count for name, count in counts.items() if name != "taps")
        if total != facts[level]["cells"]:
            raise CheckError(f"{level}: the classes hold {total} cells, the layout {facts[level]['cells']}")
        if sum(spares.values()) != facts[level]["spare_cells"]:
            raise CheckError(f"{level}: {sum(spares.values())} spare cells by name, the layout {facts[level]['spare_cells']}")
        placed[level] = total
        spare_cells[level] = sum(spares.values())
        spare_text = ""
        if spare_cells[level]:
            spare_text = (f"; {spare_cells[level]} spare cells apart ({spares['gate']} gates, {spares['flop']} flops, "
                          f"{spares['tie']} tie cells)")
        tolerance = level_plan["tolerance"]
        for unit in level_plan["units"]:
            name = unit["unit"]
            table.append(f"{level:<9}{name:<18}{registers[name]:>10}{synthesized[name]:>12}{counts[name]:>9}"
                         f"{unit['planned']:>16}")
            checks.append((f"cells_{level}_{name}", within_tolerance(counts[name], unit["planned"], tolerance),
                           f"{counts[name]} placed against {unit['planned']} planned (+-{100 * tolerance:.0f}%), "
                           f"{registers[name]} registers, {synthesized[name]} synthesized"))
        for name, entry in list(level_plan["layout"].items()) + [(UNATTRIBUTED, level_plan["unattributed"])]:
            low, high = entry["bounds"]
            table.append(f"{level:<9}{name:<18}{'':>10}{synthesized[name]:>12}{counts[name]:>9}{f'{low} to {high}':>16}")
            checks.append((f"cells_{level}_{name}", low <= counts[name] <= high,
                           f"{counts[name]} placed, planned {low} to {high}"))
        planned = sum(unit["planned"] for unit in level_plan["units"])
        if planned != level_plan["total"]["logic"]:
            raise CheckError(f"{level}: the planned units add up to {planned}, not {level_plan['total']['logic']}")
        low, high = level_plan["total"]["bounds"]
        table.append(f"{level:<9}{'total':<18}{sum(registers.values()):>10}"
                     f"{sum(synthesized.values()) - synthesized['taps']:>12}{total:>9}{f'{low} to {high}':>16}")
        if spare_cells[level]:
            table.append(f"{level:<9}{'spares apart':<18}{spares['flop']:>10}"
                         f"{sum(synthesized_spares.values()):>12}{spare_cells[level]:>9}{'':>16}")
        checks.append((f"cells_{level}", low <= total <= high,
                       f"{total} placed cells ({counts['taps']} taps apart), planned {low} to {high}, "
                       f"{sum(synthesized.values()) - synthesized['taps']} synthesized; the specification's estimate "
                       f"is {CELL_ESTIMATES[level]} ({total / CELL_ESTIMATES[level]:.2f}){spare_text}"))
    total = tiles * placed["msd_tile"] + placed["msd_top"]
    low, high = plan["total"]["bounds"]
    spare_total = tiles * spare_cells["msd_tile"] + spare_cells["msd_top"]
    checks.append(("cells_total", low <= total <= high,
                   f"{tiles} x {placed['msd_tile']} + {placed['msd_top']} = {total} placed cells, planned {low} to "
                   f"{high}; the specification's estimate is {CELL_ESTIMATES['total']} "
                   f"({total / CELL_ESTIMATES['total']:.2f})"
                   + (f"; {tiles} x {spare_cells['msd_tile']} + {spare_cells['msd_top']} = {spare_total} spare cells apart"
                      if spare_total else "")))
    for line in table:
        print(f"      {line}")
    for check in checks:
        results.add(*check)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-floorplan", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--loop", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--ir-report", action="append", required=True)
    parser.add_argument("--tile-master", default="msd_tile")
    parser.add_argument("--planned-size", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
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
            lambda: cell_counts(results, load(arguments.planned_size), {"msd_tile": tile["def"], "msd_top": top["def"]},
                                {"msd_tile": arguments.tile_netlist, "msd_top": arguments.top_netlist},
                                read_lefs(arguments.lef), tiles, {"msd_tile": tile, "msd_top": top}),
        ]
    except CheckError as error:
        results.add("inputs", False, str(error))
    for step, name in zip(steps, ("slvt", "tile_utilization", "channels", "ir_drop_sum", "loop", "cells")):
        try:
            step()
        except (CheckError, KeyError, TypeError, ValueError, ZeroDivisionError, re.error) as error:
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
