#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line.rstrip())
            if header:
                chains.append([int(header.group(1)), header.group(2), []])
            elif line.strip():
                chains[-1][2].append(line.strip())
    return chains


def write_chains(path, chains):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        for number, clock, members in chains:
            out.write(f"chain {number} clock {clock} length {len(members)}\n")
            for member in members:
                out.write(f"  {member}\n")


def scan_input(text, name):
    name = name.replace("\\", "")
    start = text.find(f"\\{name} ")
    if start < 0:
        sys.exit(f"error: {name} not found in {args.netlist}")
    end = text.find(");", start)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not pin:
        sys.exit(f"error: {name} has no SI connection in {args.netlist}")
    return start + pin.start(1), start + pin.end(1), pin.group(1)


def scan_output_net(text, name):
    name = name.replace("\\", "")
    start = text.find(f"\\{name} ")
    end = text.find(");", start)
    pin = re.search(r"\.QN\(([^()]*)\)", text[start:end])
    if not pin:
        sys.exit(f"error: {name} has no QN connection in {args.netlist}")
    return pin.group(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def write_netlist(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


chains = read_chains(args.chains)
if len(chains) < 2:
    sys.exit(f"error: {args.chains} needs two chains on one clock for the bad cases")
first, second = chains[0], chains[1]

# wrong length: the last flop of the first chain is listed at the head of the second
moved = [list(chain) for chain in chains]
moved[0][2] = first[2][:-1]
moved[1][2] = [first[2][-1]] + second[2]
write_chains(f"{args.out}/wrong_length/scan_chains.txt", moved)

# over the limit: the first two chains listed as one
merged = [[first[0], first[1], first[2] + second[2]]] + [list(chain) for chain in chains[2:]]
write_chains(f"{args.out}/over_limit/scan_chains.txt", merged)

# missing chain: the last one dropped
write_chains(f"{args.out}/missing_chain/scan_chains.txt", chains[:-1])

with open(args.netlist) as handle:
    text = handle.read()

# Swapped links: the scan inputs of the flops at one position in the first two chains are
# exchanged in the netlist. Both chains keep their length, so only the data shows it.
position = min(len(first[2]), len(second[2])) // 2
first_input = scan_input(text, first[2][position])
second_input = scan_input(text, second[2][position])
swapped = replace(text, [(first_input[0], first_input[1], second_input[2]),
                         (second_input[0], second_input[1], first_input[2])])
write_netlist(f"{args.out}/swapped_links/4_place.v", swapped)
write_chains(f"{args.out}/swapped_links/scan_chains.txt", chains)

# Odd chains, a good case: the last flop of the first chain is moved to the head of the
# second in the netlist and the list alike, so both chains become odd and invert.
last = first[2][-1]
last_input = scan_input(text, last)
head_input = scan_input(text, second[2][0])
last_output = scan_output_net(text, last)
port = re.search(rf"^\s*assign scan_out\[{first[0]}\] = {re.escape(last_output)};", text, re.M)
if not port:
    sys.exit(f"error: scan_out[{first[0]}] is not driven by {last_output} in {args.netlist}")
net_start = port.end() - 1 - len(last_output)
odd = replace(text, [(last_input[0], last_input[1], head_input[2]),
                     (head_input[0], head_input[1], last_output),
                     (net_start, net_start + len(last_output), last_input[2])])
write_netlist(f"{args.out}/odd_chains/4_place.v", odd)
write_chains(f"{args.out}/odd_chains/scan_chains.txt", moved)

print(f"cases in {args.out}: SI of position {position} swapped between chains {first[0]} and {second[0]}, "
      f"flop {last} moved from chain {first[0]} to chain {second[0]}")
