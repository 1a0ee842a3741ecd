#!/usr/bin/env python3
import argparse
import re
import sys

# the QN output of every SDFH inverts the data it passes on
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
INVERTING = SCAN_FLOP
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def parse_range(text):
    numbers = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        numbers.extend(range(int(low), int(high or low) + 1))
    return numbers


def read_chains(path, problems):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line.rstrip())
            if header:
                chain = int(header.group(1))
                if chain in chains:
                    problems.append(f"{path}:{number}: chain {chain} listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
                chains[chain] = current
            elif line.startswith("  ") and current is not None:
                current["members"].append(line.strip().replace("\\", ""))
            else:
                problems.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return chains


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"error: no module {top} in {path}")
    end = text.find("\nendmodule", start.start())
    body = text[start.start():end]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    masters = {}
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[name.lstrip("\\")] = master
    return ports, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True, help="scan port bits that must carry a chain, as 0-19")
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--out", required=True, help="testbench include")
    parser.add_argument("--instance", required=True, help="instantiation of the netlist for the testbench")
    args = parser.parse_args()

    problems = []
    chains = read_chains(args.chains, problems)
    ports, masters = read_netlist(args.netlist, args.top)

    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            problems.append(f"netlist {args.top} has no port {name}")

    expected = parse_range(args.expect)
    for chain in expected:
        if chain not in chains:
            problems.append(f"chain {chain} missing from {args.chains}")
    for chain in sorted(set(chains) - set(expected)):
        problems.append(f"chain {chain} is not one of the level's chains ({args.expect})")

    listed = set()
    inversions = {}
    for chain, entry in sorted(chains.items()):
        members = entry["members"]
        if entry["length"] != len(members):
            problems.append(f"chain {chain}: header length {entry['length']}, {len(members)} flops listed")
        if len(members) > args.limit:
            problems.append(f"chain {chain}: {len(members)} flops, over the limit of {args.limit}")
        if entry["clock"] not in ports:
            problems.append(f"chain {chain}: clock {entry['clock']} is not a port of {args.top}")
        inverting = 0
        for member in members:
            master = masters.get(member)
            if master is None:
                problems.append(f"chain {chain}: {member} is not in the netlist")
            elif not SCAN_FLOP.match(master):
                problems.append(f"chain {chain}: {member} is a {master}, not a scan flop")
            elif INVERTING.match(master):
                inverting += 1
            if member in listed:
                problems.append(f"chain {chain}: {member} is listed in two chains")
            listed.add(member)
        inversions[chain] = inverting % 2

    unlisted = sorted(name for name, master in masters.items() if SCAN_FLOP.match(master) and name not in listed)
    for name in unlisted[:10]:
        problems.append(f"scan flop {name} is in no chain")
    if len(unlisted) > 10:
        problems.append(f"{len(unlisted) - 10} more scan flops are in no chain")

    if not chains:
        problems.append(f"{args.chains} lists no chain")

    if problems:
        for problem in problems:
            print(f"error: {problem}")
        sys.exit(f"scan chain list rejected: {len(problems)} problems")

    scan_width = ports["scan_in"][1] - ports["scan_in"][2] + 1
    clocks = sorted({entry["clock"] for entry in chains.values()})
    numbers = sorted(chains)
    with open(args.out, "w") as out:
        out.write(f"// written by tests/scan/scan_chains.py from {args.chains} and {args.netlist}\n")
        out.write(f"localparam int SCAN_WIDTH = {scan_width};\n")
        out.write(f"localparam int CHAIN_COUNT = {len(numbers)};\n")
        out.write(f"localparam int CHAIN_LIMIT = {args.limit};\n")
        out.write(f"localparam int CHAIN_PORT [CHAIN_COUNT] = '{{{', '.join(str(n) for n in numbers)}}};\n")
        lengths = ", ".join(str(chains[n]["length"]) for n in numbers)
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        inverts = ", ".join(str(inversions[n]) for n in numbers)
        out.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")
        names = ", ".join(f'"{chains[n]["clock"]}"' for n in numbers)
        out.write(f"localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{{{names}}};\n")

    # Every input that is not a clock or a scan control is driven unknown, so that a chain
    # that depends on functional logic shows as a mismatch.
    with open(args.instance, "w") as out:
        out.write(f"// written by tests/scan/scan_chains.py from {args.netlist}\n")
        connections = []
        for name, (direction, msb, lsb) in sorted(ports.items()):
            if name in clocks:
                connections.append(f".{name}(shift_clock)")
            elif name in ("scan_en", "test_mode"):
                connections.append(f".{name}(1'b1)")
            elif name == "scan_in":
                connections.append(".scan_in(scan_in)")
            elif name == "scan_out":
                connections.append(".scan_out(scan_out)")
            elif direction == "input":
                width = 1 if msb is None else abs(msb - lsb) + 1
                connections.append(f".{name}({width}'bx)")
            else:
                connections.append(f".{name}()")
        out.write(f"{args.top} dut (\n    " + ",\n    ".join(connections) + "\n);\n")

    print(f"{len(numbers)} chains of {args.top}: lengths {min(c['length'] for c in chains.values())} "
          f"to {max(c['length'] for c in chains.values())}, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
