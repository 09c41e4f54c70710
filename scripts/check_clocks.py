#!/usr/bin/env python3
import argparse
import json
import sys

# A session's mean must agree with sign-off's figure for the same level, mode
# and corner, or it does not time the level as sign-off does.
MEAN_TOLERANCE_PS = 0.5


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
        self.lines = []

    def add(self, item, passed, text):
        self.rows.append((item, passed, text))
        self.say(f"{'PASS' if passed else 'FAIL'}  {item:<44} {text}")

    def note(self, item, text):
        self.say(f"      {item:<44} {text}")

    def say(self, line):
        self.lines.append(line)
        print(line)

    def failed(self):
        return [item for item, passed, _ in self.rows if not passed]


def offset_range(group, mean):
    offsets = group["offsets"][mean]
    return float(offsets["min_ps"]), float(offsets["max_ps"])


def farthest(pair):
    return max(abs(pair[0]), abs(pair[1]))


def judged(group):
    return group.get("budget") in ("mean", "mixed")


# LEVEL VIEW
def level_view(results, session, signoff, label, bar_pct):
    figures = signoff["figures"]
    for clock, facts in session["clocks"].items():
        key = f"clock_arrival_{clock}_{session['mode']}_{session['corner']}_ns"
        if key not in figures:
            raise CheckError(f"sign-off report has no {key}")
        expected = 1000 * figures[key]
        results.add(f"{label} {clock} mean", abs(facts["mean_ps"] - expected) <= MEAN_TOLERANCE_PS,
                    f"{facts['mean_ps']:.2f} ps over {facts['registers']} registers, sign-off {expected:.2f} ps")
    for name, group in sorted(session["groups"].items()):
        item = f"{label} {name}"
        if group["registers"] == 0:
            results.note(item, f"no register at this level ({group['macro_ends']} macro ends)")
            continue
        pair = offset_range(group, "session")
        text = (f"{group['registers']} registers, {group['min_ps']}..{group['max_ps']} ps, skew {group['skew_ps']} ps, "
                f"offset {pair[0]:+.1f}..{pair[1]:+.1f} ps")
        if not judged(group):
            results.note(item, f"{text}; budget counts from the clock source")
            continue
        bar = bar_pct / 100 * session["clocks"][group["clock"]]["period_ps"]
        results.add(item, farthest(pair) <= bar, f"{text}, bar {bar:.1f} ps")


# FLAT VIEW, TOP PORTS
# The flat offset counts from the flat mean, which the constraints resolve to
# in that session. The shift is the change of each end of the group's offset
# from the level view to the flat one.
def flat_top(results, flat, level, label, bar_pct, shift_bar):
    rows = {}
    for name, group in sorted(flat["groups"].items()):
        item = f"{label} {name}"
        if group["registers"] == 0:
            results.note(item, f"no register ({group['macro_ends']} macro ends)")
            continue
        pair = offset_range(group, "session")
        own = offset_range(group, "top")
        text = (f"{group['registers']} registers, {group['min_ps']}..{group['max_ps']} ps, offset {pair[0]:+.1f}..{pair[1]:+.1f} "
                f"ps (top's own mean {own[0]:+.1f}..{own[1]:+.1f})")
        shift = None
        before = level["groups"].get(name)
        if before and before["registers"]:
            level_pair = offset_range(before, "session")
            shift = (pair[0] - level_pair[0], pair[1] - level_pair[1])
            text += f", shift {shift[0]:+.1f}/{shift[1]:+.1f} ps"
        else:
            text += ", no level counterpart"
        rows[name] = {"offset": pair, "top_offset": own, "shift": shift}
        if not judged(group):
            results.note(item, f"{text}; budget counts from the clock source")
            continue
        bar = bar_pct / 100 * flat["clocks"][group["clock"]]["period_ps"]
        passed = farthest(pair) <= bar and (shift is None or farthest(shift) <= shift_bar)
        results.add(item, passed, f"{text}, bars {bar:.1f} and {shift_bar:.1f} ps")
    return rows


# FLAT VIEW, TILE PINS
# Each tile's groups count from that tile's own mean, as its budgets do. The
# shift compares where the flat view puts a tile's port registers against the
# top's own mean with where the two levels put them: the clock pin's arrival
# in the top's view plus the tile's own arrival from the start of its tree.
def flat_tiles(results, flat, tile_level, top_level, label, bar_pct, shift_bar):
    worst = {}
    for tile, facts in sorted(flat["tiles"].items()):
        block = top_level["blocks"].get(tile)
        if block is None:
            raise CheckError(f"{tile} has no clock pin arrival in the top's level view")
        for name, group in facts["groups"].items():
            before = tile_level["groups"].get(name)
            if before is None or group["registers"] == 0:
                raise CheckError(f"{tile} group {name} has no registers or no counterpart in the tile's level view")
            if not judged(before):
                continue
            clock = group["clock"]
            own = offset_range(group, "tile")
            top_mean = flat["clocks"][clock]["top_mean_ps"]
            root = tile_level["clocks"][clock]["root_ps"]
            predicted = [block["arrival_ps"] + float(before[end]) - root - top_level["clocks"][clock]["mean_ps"]
                         for end in ("min_ps", "max_ps")]
            actual = [float(group[end]) - top_mean for end in ("min_ps", "max_ps")]
            shift = (actual[0] - predicted[0], actual[1] - predicted[1])
            entry = worst.setdefault(name, {"offset": (0.0, ""), "shift": (0.0, ""), "registers": group["registers"],
                                            "period": flat["clocks"][clock]["period_ps"]})
            if farthest(own) >= abs(entry["offset"][0]):
                entry["offset"] = (own[0] if abs(own[0]) > abs(own[1]) else own[1], tile)
            if farthest(shift) >= abs(entry["shift"][0]):
                entry["shift"] = (shift[0] if abs(shift[0]) > abs(shift[1]) else shift[1], tile)
    for name, entry in sorted(worst.items()):
        bar = bar_pct / 100 * entry["period"]
        offset, offset_tile = entry["offset"]
        shift, shift_tile = entry["shift"]
        results.add(f"{label} {name}", abs(offset) <= bar and abs(shift) <= shift_bar,
                    f"{len(flat['tiles'])} tiles of {entry['registers']} registers, farthest offset {offset:+.1f} ps "
                    f"({offset_tile}), largest shift {shift:+.1f} ps ({shift_tile}), bars {bar:.1f} and {shift_bar:.1f} ps")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tile", default="msd_tile")
    parser.add_argument("--top", default="msd_top")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--offset-pct", type=float, required=True)
    parser.add_argument("--shift-ps", action="append", required=True, help="LEVEL=picoseconds")
    arguments = parser.parse_args()

    results = Results()
    summary = {}
    try:
        reports = {level: load(path) for level, path in (entry.split("=", 1) for entry in arguments.signoff)}
        shift_bars = {level: float(value) for level, value in (entry.split("=", 1) for entry in arguments.shift_ps)}
        for level in (arguments.tile, arguments.top):
            if level not in reports or level not in shift_bars:
                raise CheckError(f"no sign-off report or shift bar for {level}")
    except (CheckError, ValueError) as error:
        results.add("inputs", False, str(error))
        reports = None
    for mode in arguments.mode if reports else ():
        for corner in arguments.corner:
            session = f"{mode} {corner}"
            try:
                tile = load(f"{arguments.dir}/{arguments.tile}_{mode}_{corner}.json")
                top = load(f"{arguments.dir}/{arguments.top}_{mode}_{corner}.json")
                flat = load(f"{arguments.dir}/flat_{mode}_{corner}.json")
                results.say("")
                for clock, facts in flat["clocks"].items():
                    results.note(f"flat {session} {clock} means",
                                 f"flat {facts['mean_ps']:.2f} ps, top's own {facts['top_mean_ps']:.2f} ps, "
                                 f"top level {top['clocks'][clock]['mean_ps']:.2f} ps")
                level_view(results, tile, reports[arguments.tile], f"{arguments.tile} {session}", arguments.offset_pct)
                level_view(results, top, reports[arguments.top], f"{arguments.top} {session}", arguments.offset_pct)
                top_rows = flat_top(results, flat, top, f"flat top {session}", arguments.offset_pct,
                                    shift_bars[arguments.top])
                tile_rows = flat_tiles(results, flat, tile, top, f"flat tiles {session}", arguments.offset_pct,
                                       shift_bars[arguments.tile])
                summary[session] = {"top": top_rows, "tiles": tile_rows}
            except (CheckError, KeyError, TypeError, ValueError) as error:
                results.add(f"session {session}", False, f"cannot be judged: {error!r}")

    with open(f"{arguments.dir}/summary.txt", "w") as handle:
        handle.write("\n".join(results.lines) + "\n")
    with open(f"{arguments.dir}/summary.json", "w") as handle:
        json.dump({"offset_pct": arguments.offset_pct, "shift_ps": shift_bars if reports else None,
                   "items": [{"item": item, "passed": passed, "text": text} for item, passed, text in results.rows],
                   "sessions": summary}, handle, indent=1)
    failed = results.failed()
    if failed:
        print(f"PORT CLOCKS FAIL: {len(failed)} items, first {failed[0]}")
        sys.exit(1)
    print(f"PORT CLOCKS PASS: {len(results.rows)} items")


if __name__ == "__main__":
    main()
