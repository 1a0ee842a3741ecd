import argparse
import re
import sys


def read_macro(path):
    """Size, pins and obstructions of the one macro of an abstract, each as its statements."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: cannot read {path}: {error.strerror}")
    macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} has {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[pin] = statements(pin_body)
    obstructions = re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if not pins:
        sys.exit(f"compare_lef: {path} has no pins")
    return name, size.group(1).split(), pins, [statement for part in obstructions for statement in statements(part)]


def statements(text):
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser(description="compares the size, pins and obstructions of two abstracts")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    candidate = read_macro(args.candidate)
    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"macro {candidate[0]}, not {reference[0]}")
    if reference[1] != candidate[1]:
        faults.append(f"size {' '.join(candidate[1])}, not {' '.join(reference[1])}")
    for pin in sorted(set(reference[2]) | set(candidate[2])):
        if pin not in candidate[2]:
            faults.append(f"pin {pin} is missing")
        elif pin not in reference[2]:
            faults.append(f"pin {pin} is new")
        elif reference[2][pin] != candidate[2][pin]:
            faults.append(f"pin {pin} differs")
    if reference[3] != candidate[3]:
        faults.append(f"obstructions differ ({len(candidate[3])} statements, {len(reference[3])} before)")

    shapes = sum(1 for pin in reference[2].values() for statement in pin if statement.startswith("RECT"))
    obstruction_shapes = sum(1 for statement in reference[3] if statement.startswith("RECT"))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.candidate} equals {args.reference}: macro {reference[0]}, size {' '.join(reference[1])}, "
          f"{len(reference[2])} pins with {shapes} shapes, {obstruction_shapes} obstruction shapes")


if __name__ == "__main__":
    main()
