"""Switching activity of one window of a cluster bench run, read from its VCD and mapped onto
the routed netlists of both levels by register, clock gate, macro and port names. Writes a Tcl
file for scripts/idle_power.tcl. Exits 1 on anything it can't read or map."""

import argparse
import re
import sys

import numpy

ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
CLOCKS = ("clk", "ring_clk")
MACRO_OUTPUTS = {"fakeram_256x64": "rd_out", "fakeregfile_64x64": "rdata_out"}
MASK_64 = (1 << 64) - 1
UNKNOWN_AS_ZERO = bytes.maketrans(b"xXzZ", b"0000")


def fail(message):
    sys.exit(f"window activity: {message}")


def read_window(log_path, test):
    with open(log_path) as file:
        text = file.read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{log_path} has no BENCH PASS")
    bounds = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {test}_{edge}_ns ([0-9.]+)$", text, re.M)
        if not match:
            fail(f"{log_path} gives no {test}_{edge}_ns")
        bounds.append(round(float(match.group(1)) * 1000))
    if bounds[1] <= bounds[0]:
        fail(f"{log_path}: the {test} window is empty")
    return bounds


def read_registers(path):
    """(source, instance, pin, inverted) of every register that synthesis kept."""
    kept = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: can't read '{line.strip()[:60]}'")
            source, fate, instance, pin, polarity, _ = fields
            if fate == "removed":
                continue
            if fate != "kept" or polarity not in ("inverted", "direct"):
                fail(f"{path}:{number}: fate '{fate}', polarity '{polarity}'")
            kept.append((source, instance, pin, polarity == "inverted"))
    if not kept:
        fail(f"{path} lists no register")
    return kept


def read_netlist(path):
    """Input ports, clock gates and macros of a netlist, by instance name."""
    with open(path) as file:
        text = file.read()
    inputs = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.append(name)
        else:
            inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    gates = re.findall(r"^\s*ICG\S+\s+\\?(\S+)\s+\(", text, re.M)
    macros = [(name, master) for master, name in
              re.findall(r"^\s*(fakeram_256x64|fakeregfile_64x64)\s+\\?(\S+)\s+\(", text, re.M)]
    if not inputs:
        fail(f"{path} has no input port")
    return inputs, gates, macros


class Vcd:
    """Toggle counts and high times of the wanted variables over [start, end) in ps."""

    def __init__(self, path, start, end):
        self.path = path
        self.start = start
        self.end = end
        self.variables = {}
        self.codes = {}
        self.unit_ps = None
        self.file = open(path, "rb")
        self.read_header()

    def read_header(self):
        scopes = []
        header = []
        for line in self.file:
            header.append(line)
            if b"$enddefinitions" in line:
                break
        else:
            fail(f"{self.path} has no $enddefinitions")
        text = b"".join(header)
        for command in re.findall(rb"\$(\w+)(.*?)\$end", text, re.S):
            keyword, body = command[0].decode(), command[1].decode().split()
            if keyword == "scope":
                scopes.append(body[1])
            elif keyword == "upscope":
                scopes.pop()
            elif keyword == "timescale":
                match = re.fullmatch(r"(1|10|100)(fs|ps|ns)", "".join(body))
                if not match:
                    fail(f"{self.path}: timescale {' '.join(body)}")
                self.unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1000}[match.group(2)]
            elif keyword == "var":
                width, code, reference = int(body[1]), body[2], body[3]
                low = 0
                if len(body) > 4:
                    bits = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", body[4])
                    if not bits:
                        fail(f"{self.path}: can't read the range of {reference}")
                    low = int(bits.group(2) if bits.group(2) is not None else bits.group(1))
                self.variables[".".join(scopes + [reference])] = (code, width, low)
        if self.unit_ps is None:
            fail(f"{self.path} has no timescale")

    def find(self, name):
        """(code, width, bit) of one bit, named as the RTL names it."""
        if name in self.variables:
            code, width, low = self.variables[name]
            if width == 1:
                return code, 1, 0
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in self.variables:
            code, width, low = self.variables[match.group(1)]
            bit = int(match.group(2)) - low
            if 0 <= bit < width:
                return code, width, bit
        return None

    def measure(self, wanted):
        """Per code: (toggles per bit, high time per bit in ps, unknown bits at the start)."""
        widths = dict(wanted)
        start_value = {}
        changes = {code: [] for code in widths}
        time = 0
        for raw in self.file:
            line = raw.strip()
            if not line:
                continue
            head = line[:1]
            if head == b"#":
                time = round(int(line[1:]) * self.unit_ps)
                if time >= self.end:
                    break
                continue
            if head in (b"b", b"B"):
                value, code = line[1:].split(b" ", 1)
            elif head in (b"r", b"R", b"$"):
                continue
            else:
                value, code = line[:1], line[1:]
            code = code.decode()
            if code not in widths:
                continue
            if time < self.start:
                start_value[code] = value
            else:
                changes[code].append((time, value))
        else:
            fail(f"{self.path} ends at {time} ps, before the window's end at {self.end} ps")
        self.file.close()

        results = {}
        for code, width in widths.items():
            if code not in start_value:
                fail(f"{self.path}: variable '{code}' has no value at the window's start")
            values = [start_value[code]] + [value for _, value in changes[code]]
            times = numpy.array([self.start] + [time for time, _ in changes[code]] + [self.end], dtype=numpy.int64)
            first = values[0].decode().lower().rjust(width, "0")[-width:]
            unknown = numpy.array([character not in "01" for character in reversed(first)])
            numbers = [int(value.translate(UNKNOWN_AS_ZERO), 2) for value in values]
            columns = []
            for low in range(0, width, 64):
                chunk = numpy.array([(number >> low) & MASK_64 for number in numbers], dtype=numpy.uint64)
                shifts = numpy.arange(min(64, width - low), dtype=numpy.uint64)
                columns.append(((chunk[:, None] >> shifts) & numpy.uint64(1)).astype(numpy.int8))
            bits = numpy.concatenate(columns, axis=1)
            toggles = numpy.count_nonzero(numpy.diff(bits, axis=0), axis=0)
            high = (bits * numpy.diff(times)[:, None]).sum(axis=0)
            results[code] = (toggles, high, unknown)
        return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--test", required=True, help="bench test whose window is measured, such as idle")
    parser.add_argument("--scope", default="tb_vpu_cluster.dut")
    parser.add_argument("--top-registers", required=True)
    parser.add_argument("--engine-registers", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start, end = read_window(arguments.log, arguments.test)
    vcd = Vcd(arguments.vcd, start, end)
    scope = arguments.scope
    top_inputs, top_gates, top_macros = read_netlist(arguments.top_netlist)
    _, engine_gates, engine_macros = read_netlist(arguments.engine_netlist)

    # (netlist pin, RTL bit, inverted) for each annotated pin
    pins = []
    missing = []

    def add(pin, rtl_name, inverted=False):
        found = vcd.find(rtl_name)
        if found is None:
            missing.append(rtl_name)
        else:
            pins.append((pin, found, inverted))

    # registers, clock gates and macro outputs of the top, then of each engine
    levels = [("", scope, arguments.top_registers, top_gates, top_macros)]
    levels += [(f"{engine}/", f"{scope}.{engine}", arguments.engine_registers, engine_gates, engine_macros)
               for engine in ENGINES]
    for prefix, rtl, registers, gates, macros in levels:
        for source, instance, pin, inverted in read_registers(registers):
            add(f"{prefix}{instance}/{pin}", f"{rtl}.{source}", inverted)
        for gate in gates:
            wrapper = gate.rsplit(".u_icg", 1)[0]
            add(f"{prefix}{gate}/ENA", f"{rtl}.{wrapper}.enable")
            add(f"{prefix}{gate}/SE", f"{rtl}.{wrapper}.test_enable")
            add(f"{prefix}{gate}/GCLK", f"{rtl}.{wrapper}.gclk")
        for macro, master in macros:
            output = MACRO_OUTPUTS[master]
            for bit in range(64):
                add(f"{prefix}{macro}/{output}[{bit}]", f"{rtl}.{macro}.{output}[{bit}]")

    ports = []
    for port in top_inputs:
        if port in CLOCKS:
            continue
        found = vcd.find(f"{scope}.{port}")
        if found is None:
            missing.append(f"{scope}.{port}")
        else:
            ports.append((port, found))

    clock = vcd.find(f"{scope}.clk")
    if clock is None:
        missing.append(f"{scope}.clk")
    if missing:
        fail(f"{len(missing)} names are not in {arguments.vcd}, for example {', '.join(missing[:3])}")

    wanted = {code: width for _, (code, width, _), _ in pins}
    wanted.update({code: width for _, (code, width, _) in ports})
    wanted[clock[0]] = clock[1]
    results = vcd.measure(wanted.items())
    cycles = (results[clock[0]][0][0] + 1) // 2
    if cycles < 1:
        fail(f"clk does not run in the {arguments.test} window")

    unknown = 0
    lines = [f"set activity_window {{{arguments.test} {start / 1000:.3f} {end / 1000:.3f} {cycles}}}",
             "set activity_pins {"]
    for pin, (code, _, bit), inverted in pins:
        toggles, high, undefined = results[code]
        unknown += bool(undefined[bit])
        duty = high[bit] / (end - start)
        if inverted:
            duty = 1.0 - duty
        lines.append(f"    {{{pin} {toggles[bit] / cycles:.6f} {duty:.6f}}}")
    lines += ["}", "set activity_ports {"]
    for port, (code, _, bit) in ports:
        toggles, high, undefined = results[code]
        unknown += bool(undefined[bit])
        lines.append(f"    {{{port} {toggles[bit] / cycles:.6f} {high[bit] / (end - start):.6f}}}")
    lines += ["}", f"set activity_unknown_bits {unknown}"]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"window activity {arguments.test}: {cycles} cycles, {len(pins)} pins and {len(ports)} ports, "
          f"{unknown} bits unknown at the start")


if __name__ == "__main__":
    main()
