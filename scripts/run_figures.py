#!/usr/bin/env python3
"""Slack figures of a sign-off build for a run record: the worst setup and hold slack of each
level, mode and corner from the sign-off's report.json, and the three worst setup paths at SS
and hold paths at FF of each level and mode from its timing reports. A report for the run
records, not a check: it exits 1 when a report is missing or a line can't be read."""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = {"vpu_engine": "engine", "vpu_cluster": "top"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ITEM = re.compile(r"^(-?[0-9.]+) ns \(at least 0\), (.*)$")


class Unreadable(Exception):
    pass


def slack_items(report_path):
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{report_path}: {error}")
    slacks = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3:
            raise Unreadable(f"{report_path}: slack item {item['name']}")
        kind, mode, corner = parts
        if kind not in ("setup", "output_setup", "hold", "output_hold"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise Unreadable(f"{report_path}: can't read '{item['text']}'")
        side = "setup" if kind.endswith("setup") else "hold"
        value = float(match.group(1)) * 1000.0
        key = (mode, corner, side)
        slacks[key] = min(slacks.get(key, value), value)
    return slacks


def worst_paths(report_path, count=3):
    try:
        text = report_path.read_text()
    except OSError as error:
        raise Unreadable(f"{report_path}: {error}")
    paths = []
    start = end = None
    for line in text.splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if start is None or end is None:
                raise Unreadable(f"{report_path}: a slack without its start or end")
            paths.append((float(line.split()[0]) * 1000.0, start, end))
            start = end = None
    if len(paths) < count:
        raise Unreadable(f"{report_path}: {len(paths)} paths, {count} wanted")
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder with one sign-off folder a level")
    args = parser.parse_args()
    root = Path(args.signoff)
    try:
        rows = []
        lines = []
        for design, level in LEVELS.items():
            slacks = slack_items(root / design / "report.json")
            for mode in MODES:
                for corner in CORNERS:
                    setup = slacks.get((mode, corner, "setup"))
                    hold = slacks.get((mode, corner, "hold"))
                    if setup is None or hold is None:
                        raise Unreadable(f"{design}: no setup or hold slack for {mode} {corner}")
                    rows.append(f"{level:7} {mode:6} {corner:6} {setup:+.1f} / {hold:+.1f}")
            for mode in MODES:
                for side, corner in (("setup", "SS"), ("hold", "FF")):
                    for slack, start, end in worst_paths(root / design / "timing" / mode / corner / f"{side}.rpt"):
                        lines.append(f"{level} {mode} {side} {corner} {slack:+.1f} {start} -> {end}")
    except Unreadable as error:
        print(f"run figures: {error}", file=sys.stderr)
        return 1
    print("level   mode   corner setup / hold (ps)")
    print("\n".join(rows))
    print()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
