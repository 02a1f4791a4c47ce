#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py  Removable hold buffers from the corner sessions
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift", "capture", "bist"]
CLASSES = ["LLR inputs", "scan paths", "macro collars", "other"]


def fail(message):
    sys.exit(f"hold_buffers: {message}")


def number(text):
    return None if text == "-" else float(text)


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------

def read_session(path):
    if not path.is_file():
        fail(f"{path} is missing, so its corner was not analysed")
    header = None
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "#":
            header = fields
            continue
        if len(fields) != 12:
            fail(f"{path}: cannot parse line {line!r}")
        name, master, slack_rise, slack_fall, delay_rise, delay_fall = fields[:6]
        slacks = [value for value in (number(slack_rise), number(slack_fall)) if value is not None]
        delays = [value for value in (number(delay_rise), number(delay_fall)) if value is not None]
        if slacks and not delays:
            fail(f"{path}: {name} has a hold slack but no delay")
        rows[name] = {
            "master": master,
            "slack": min(slacks) if slacks else None,
            "delay": max(delays) if delays else None,
            "slews": (number(fields[6]), number(fields[7])),
            "starts": set(filter(None, fields[8].split(","))),
            "ends": set(filter(None, fields[9].split(","))),
            "downstream": tuple(sorted(filter(None, fields[11].split(",")))),
        }
    if header is None or len(header) != 8:
        fail(f"{path} has no session header")
    if not rows or int(header[7]) != len(rows):
        fail(f"{path} lists {len(rows)} hold buffers against {header[7]} found")
    return header, rows


# ----------------------------------------------------------------------------
# Where a buffer sits
# ----------------------------------------------------------------------------

def classify(row, timed_modes):
    if "llr_port" in row["starts"]:
        return "LLR inputs"
    if "macro" in row["ends"]:
        return "macro collars"
    if "scan_port" in row["starts"] or row["ends"] & {"scan_pin", "scan_port"} or timed_modes == {"shift"}:
        return "scan paths"
    return "other"


# ----------------------------------------------------------------------------
# Greedy removal
# ----------------------------------------------------------------------------

def longest_chains(members, removed, slack, delay, upstream, downstream):
    # Heaviest chain of removed buffers through each member, one scene
    memo_up, memo_down = {}, {}

    def up(name):
        if name not in memo_up:
            before = [up(other) for other in upstream[name] if other in removed and slack[other] is not None]
            memo_up[name] = delay[name] + max(before, default=0.0)
        return memo_up[name]

    def down(name):
        if name not in memo_down:
            after = [down(other) for other in downstream[name] if other in removed and slack[other] is not None]
            memo_down[name] = delay[name] + max(after, default=0.0)
        return memo_down[name]

    return {name: up(name) + down(name) - delay[name] for name in members}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--floor", type=float, default=10.0)
    arguments = parser.parse_args()
    floor = arguments.floor

    scenes = [(corner, mode) for corner in CORNERS for mode in MODES]
    headers, tables = {}, {}
    for scene in scenes:
        headers[scene], tables[scene] = read_session(arguments.folder / f"{scene[0]}_{scene[1]}.tsv")

    names = sorted(tables[scenes[0]], key=lambda name: int(name[4:]))
    for scene in scenes[1:]:
        if set(tables[scene]) != set(names):
            fail(f"{scene[0]} {scene[1]} finds other hold buffers than {scenes[0][0]} {scenes[0][1]}")
        for name in names:
            if tables[scene][name]["downstream"] != tables[scenes[0]][name]["downstream"]:
                fail(f"{scene[0]} {scene[1]} traces other buffers after {name}")

    first = tables[scenes[0]]
    downstream = {name: first[name]["downstream"] for name in names}
    upstream = {name: [] for name in names}
    for name in names:
        for other in downstream[name]:
            upstream[other].append(name)
    slack = {scene: {name: tables[scene][name]["slack"] for name in names} for scene in scenes}
    delay = {scene: {name: tables[scene][name]["delay"] for name in names} for scene in scenes}

    # Own margin: the worst slack through a buffer less its own delay, over the scenes that time it
    margin = {}
    for name in names:
        margins = [slack[scene][name] - delay[scene][name] - floor for scene in scenes if slack[scene][name] is not None]
        margin[name] = min(margins) if margins else None

    # Buffers with the fewest series neighbours go first, then the larger margins
    order = sorted(names, key=lambda name: (len(downstream[name]) + len(upstream[name]),
                                            -(margin[name] if margin[name] is not None else 1e9), name))
    removed = set()
    kept_reason = {}
    for name in order:
        if margin[name] is None:
            removed.add(name)
            continue
        if margin[name] < 0:
            kept_reason[name] = "own margin"
            continue
        related = [other for other in (*upstream[name], *downstream[name]) if other in removed]
        if not related:
            removed.add(name)
            continue
        trial = removed | {name}
        members = [name, *related]
        fits = True
        for scene in scenes:
            timed = [member for member in members if slack[scene][member] is not None]
            if not timed:
                continue
            chains = longest_chains(timed, trial, slack[scene], delay[scene], upstream, downstream)
            if any(slack[scene][member] - chains[member] < floor for member in timed):
                fits = False
                break
        if fits:
            removed.add(name)
        else:
            kept_reason[name] = "shared path"

    # Lower bound of the hold slack through the removed buffers afterwards
    after = {}
    for scene in scenes:
        timed = [name for name in removed if slack[scene][name] is not None]
        chains = longest_chains(timed, removed, slack[scene], delay[scene], upstream, downstream)
        after[scene] = min((slack[scene][name] - chains[name] for name in timed), default=None)

    # Report
    timed_modes = {name: {mode for corner, mode in scenes if slack[(corner, mode)][name] is not None} for name in names}
    where = {name: classify(first[name], timed_modes[name]) for name in names}
    untimed = [name for name in names if margin[name] is None]
    masters = sorted({first[name]["master"] for name in names})

    lines = []
    header = headers[scenes[0]]
    lines.append(f"database  {header[3]}")
    lines.append(f"parasitics {header[4]}")
    lines.append(f"hold buffers of the route stage: {len(names)} ({', '.join(masters)}), hold floor +{floor:g} ps")
    lines.append("")
    lines.append(f"{'class':<16}{'hold buffers':>14}{'removable':>12}{'untimed':>10}")
    for name_class in CLASSES:
        members = [name for name in names if where[name] == name_class]
        lines.append(f"{name_class:<16}{len(members):>14}{sum(name in removed for name in members):>12}"
                     f"{sum(name in untimed for name in members):>10}")
    lines.append(f"{'total':<16}{len(names):>14}{len(removed):>12}{len(untimed):>10}")
    lines.append("")
    limiting = {tag: 0 for tag in CORNERS.values()}
    for name, reason in kept_reason.items():
        if reason == "own margin":
            scene = min((scene for scene in scenes if slack[scene][name] is not None),
                        key=lambda scene: slack[scene][name] - delay[scene][name])
            limiting[CORNERS[scene[0]]] += 1
    lines.append(f"kept for their own margin {sum(limiting.values())} ("
                 + ", ".join(f"{tag} {count}" for tag, count in limiting.items())
                 + f"), for a path shared with removed buffers {sum(reason == 'shared path' for reason in kept_reason.values())}")
    lines.append(f"buffers with another hold buffer in series {sum(bool(downstream[name] or upstream[name]) for name in names)}")

    medians = []
    for corner, tag in CORNERS.items():
        values = sorted(delay[(corner, mode)][name] for mode in MODES for name in names
                        if delay[(corner, mode)][name] is not None)
        medians.append(f"{tag} {values[len(values) // 2]:.1f}")
    lines.append(f"median buffer delay, ps: {', '.join(medians)}")

    fast = [scene for scene in scenes if scene[0] == "fast"]
    faster_input = 0
    for name in removed:
        slews = [tables[scene][name]["slews"] for scene in fast if None not in tables[scene][name]["slews"]]
        if slews and slews[0][0] < slews[0][1]:
            faster_input += 1
    lines.append(f"removable buffers with a faster input than output slew at FF: {faster_input}")
    lines.append("")
    lines.append(f"{'corner':<8}{'mode':<9}{'hold WNS':>10}{'setup WNS':>11}{'after, through removed':>25}")
    for scene in scenes:
        bound = "-" if after[scene] is None else f"{after[scene]:.1f}"
        lines.append(f"{CORNERS[scene[0]]:<8}{scene[1]:<9}{float(headers[scene][5]):>10.1f}"
                     f"{float(headers[scene][6]):>11.1f}{bound:>25}")

    text = "\n".join(lines) + "\n"
    (arguments.folder / "report.txt").write_text(text)
    (arguments.folder / "removable.txt").write_text(
        "".join(f"{name}\t{where[name]}\n" for name in names if name in removed))
    print(text, end="")


if __name__ == "__main__":
    main()
