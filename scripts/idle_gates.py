"""Reads the clock gate log of the idle run and writes, for the gates of one level, the share
of the idle window in which each gate was open, as a Tcl list for the idle power analysis."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--scope", required=True, help="hierarchy of the level in the run, such as tb_vpu_cluster.dut.u_engine0")
    parser.add_argument("--exclude", default="", help="sub-scopes of other levels, comma separated")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.log) as file:
        text = file.read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"idle gates: {arguments.log} has no BENCH PASS")
    start = re.search(r"^FIGURE idle_start_ns ([0-9.]+)$", text, re.M)
    end = re.search(r"^FIGURE idle_end_ns ([0-9.]+)$", text, re.M)
    if not start or not end:
        sys.exit(f"idle gates: {arguments.log} has no idle window")
    start, end = float(start.group(1)), float(end.group(1))

    changes = {}
    prefix = arguments.scope + "."
    excluded = [prefix + scope + "." for scope in arguments.exclude.split(",") if scope]
    for path, time, state in re.findall(r"^GATE (\S+)\.u_gate_monitor ([0-9.]+) ([01xz])$", text, re.M):
        if not path.startswith(prefix) or any(path.startswith(scope) for scope in excluded):
            continue
        changes.setdefault(path[len(prefix):] + ".u_icg", []).append((float(time), state))
    if not changes:
        sys.exit(f"idle gates: no gate under {arguments.scope} in {arguments.log}")

    lines = [f"set idle_window_ns {{{start} {end}}}", "set idle_gates {"]
    for gate, events in sorted(changes.items()):
        open_time = 0.0
        for index, (time, state) in enumerate(events):
            following = events[index + 1][0] if index + 1 < len(events) else end
            low, high = max(time, start), min(following, end)
            if high <= low:
                continue
            if state not in "01":
                sys.exit(f"idle gates: {gate} is {state} in the idle window")
            if state == "1":
                open_time += high - low
        lines.append(f"    {{{gate} {open_time / (end - start):.6f}}}")
    lines.append("}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
