"""Targets of the specification that the sign-off command does not measure, each read from
the file that holds it, printed as a table. Exits 1 when a target is missed or can't be read."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys

LEVELS = {"engine": "vpu_engine", "cluster": "vpu_cluster"}
VIEWS = ("cluster/views/vpu_cluster.v", "cluster/views/vpu_cluster.spef", "engine/views/vpu_engine.v",
         "engine/views/vpu_engine.spef")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable(f"no cell size in {' '.join(paths)}")
    return sizes


class Def:
    """Outline, rows and components of a DEF file, in um."""

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not units or not die or not section:
            raise Unreadable(f"{path} has no units, rectangular DIEAREA or COMPONENTS section")
        scale = float(units.group(1))
        self.die = [int(value) / scale for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
        self.components = []
        entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
        for entry in entries:
            head = re.match(r"(\S+) (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not head:
                raise Unreadable(f"{path}: can't read the component '{entry[:60]}'")
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
            self.components.append((head.group(1), head.group(2), location))
        if len(self.components) != int(section.group(1)):
            raise Unreadable(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]


def physical_only(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(directory, def_path):
    """report.json of a sign-off run, which must have read the current DEF."""
    path = pathlib.Path(directory) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    inputs = report.get("inputs", {})
    recorded = inputs.get(def_path)
    if recorded is None:
        # a tree of links, such as the ECO's build view, names the DEF by another path
        wanted = os.path.realpath(def_path)
        recorded = next((value for key, value in inputs.items() if os.path.realpath(key) == wanted), None)
    if recorded is None:
        raise Unreadable(f"{path} records no hash of {def_path}")
    if not os.path.exists(def_path) or recorded != sha256(def_path):
        raise Unreadable(f"{path} was made from another {def_path}")
    return path, report


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {name}")
    return float(value)


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, judge):
        """judge returns (measured text, source, ok) or raises Unreadable; ok is None for a
        figure that is recorded but not judged."""
        try:
            measured, source, ok = judge()
        except Unreadable as error:
            measured, source, ok = "can't be measured", str(error), False
        except (KeyError, ValueError, ZeroDivisionError, IndexError) as error:
            measured, source, ok = "can't be measured", f"{type(error).__name__}: {error}", False
        result = "recorded" if ok is None else "PASS" if ok else "FAIL"
        self.rows.append((target, limit, measured, source, result))

    def print(self):
        headings = ("target", "limit", "measured", "source", "result")
        widths = [max(len(row[column]) for row in self.rows + [headings]) for column in range(4)]
        line = "  ".join(f"{{:<{width}}}" for width in widths) + "  {}"
        print(line.format(*headings))
        for row in self.rows:
            print(line.format(*row))
        failed = sum(row[4] == "FAIL" for row in self.rows)
        passed = sum(row[4] == "PASS" for row in self.rows)
        print(f"targets: {passed} passed, {failed} failed")
        return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--owncheck", default="build/owncheck")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    lef = pathlib.Path(arguments.platform) / "lef"
    table = Table()

    def final_def(level):
        return Def(str(build / level / "final.def"))

    def report_of(level):
        return signoff_report(pathlib.Path(arguments.signoff) / LEVELS[level], str(build / level / "final.def"))

    # threshold flavours
    for level in LEVELS:
        def slvt(level=level):
            design = final_def(level)
            cells = [master for _, master, _ in design.components if "_ASAP7_75t_" in master and not physical_only(master)]
            if not cells:
                raise Unreadable(f"{design.path} has no standard cell")
            share = 100.0 * sum(master.endswith("_ASAP7_75t_SL") for master in cells) / len(cells)
            return f"{share:.1f}% of {len(cells)} cells", design.path, share <= 32.0
        table.add(f"SLVT share, {level}", "at most 32%", slvt)

    # idle power of the cluster against the workload's, and each level's share recorded beside it
    def idle_figures():
        path = pathlib.Path(arguments.owncheck) / "idle_power.txt"
        values = {}
        hashes = {}
        for number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "sha256":
                hashes[fields[1]] = fields[2]
            elif len(fields) >= 2:
                values[fields[0]] = " ".join(fields[1:])
            elif line.strip():
                raise Unreadable(f"{path}:{number}: can't read '{line[:60]}'")
        for view in VIEWS:
            view_path = str(build / view)
            if view_path not in hashes:
                raise Unreadable(f"{path} records no hash of {view_path}")
            if not os.path.exists(view_path) or hashes[view_path] != sha256(view_path):
                raise Unreadable(f"{path} was made from another {view_path}")
        if values.get("corner") != "TT":
            raise Unreadable(f"{path} names no TT corner")
        return path, values

    def idle_share(part):
        path, values = idle_figures()
        figures = {}
        for window in ("idle", "workload"):
            key = f"{window}_{part}_mw"
            try:
                figures[window] = float(values[key])
            except (KeyError, ValueError):
                raise Unreadable(f"{path} has no {key}")
        share = 100.0 * figures["idle"] / figures["workload"]
        return share, f"{share:.1f}% ({figures['idle']:.3f} of {figures['workload']:.3f} mW)", str(path)

    def idle_cluster():
        share, measured, source = idle_share("standard")
        return measured, source, share <= 15.0
    table.add("idle standard-cell power, cluster", "at most 15% of the workload's", idle_cluster)
    for part, name in (("top", "top alone"), ("engines", "four engines")):
        def idle_level(part=part):
            _, measured, source = idle_share(part)
            return measured, source, None
        table.add(f"idle standard-cell power, {name}", "none", idle_level)

    # Release 1.3 recovers the top's repeaters and power; each figure is held below release
    # 1.2's, from its run release-1.2-clean.
    def top_cells(prefix, limit, fewer):
        def judge():
            design = final_def("cluster")
            count = sum(1 for name, _, _ in design.components if re.match(prefix + r"\d", name))
            return f"{count:,}", design.path, count < limit if fewer else count <= limit
        return judge
    table.add("rebuffer cells, cluster", "at most 7,200", top_cells("rebuffer", 7200, False))
    table.add("hold buffers, cluster", "fewer than 2,768 (release 1.2)", top_cells("hold", 2768, True))

    def idle_below_release():
        share, measured, source = idle_share("standard")
        return measured, source, share < 100.0 * 4.831 / 78.327
    table.add("idle standard-cell power, cluster, against release 1.2", "below 6.168% (4.831 of 78.327 mW)",
              idle_below_release)
    for window, before in (("idle", 2.688), ("workload", 5.873)):
        def top_power(window=window, before=before):
            path, values = idle_figures()
            key = f"{window}_top_mw"
            try:
                value = float(values[key])
            except (KeyError, ValueError):
                raise Unreadable(f"{path} has no {key}")
            return f"{value:.3f} mW", f"{path} {key}", value < before
        table.add(f"{window} standard-cell power, top alone, against release 1.2", f"below {before:.3f} mW", top_power)

    # outline
    # The outline was sized for 52% after the scan swap, before placement and its repairs,
    # which is judged; the other stages are reported beside it.
    def utilization():
        sizes = lef_sizes([str(lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
                          + [str(lef / "fakeregfile_64x64.lef")])

        def share(stage):
            design = Def(str(build / "engine" / f"{stage}.def"))
            area = 0.0
            for name, master, _ in design.components:
                if master not in sizes:
                    raise Unreadable(f"{design.path}: no LEF size for {master} of {name}")
                if master.startswith("FILLER"):
                    continue
                area += sizes[master][0] * sizes[master][1]
            if not design.rows:
                raise Unreadable(f"{design.path} has no rows")
            x0 = min(row[0] for row in design.rows)
            x1 = max(row[2] for row in design.rows)
            heights = sorted(row[1] for row in design.rows)
            row_height = heights[1] - heights[0]
            core = (x1 - x0) * (heights[-1] + row_height - heights[0])
            return 100.0 * area / core

        stages = ["1_floorplan", "3_scan", "4_place_unrepaired", "4_place", "5_cts", "6_route", "7_final"]
        figures = {stage: share(stage) for stage in stages}
        judged = figures["3_scan"]
        text = f"{judged:.1f}% after the scan swap; " + ", ".join(f"{stage} {figures[stage]:.1f}%" for stage in stages)
        return text, str(build / "engine" / "3_scan.def"), abs(judged - 52.0) <= 1.0
    table.add("utilization at RTL freeze, engine", "52% within 1 point", utilization)

    def engine_aspect():
        design = final_def("engine")
        aspect = max(design.width, design.height) / min(design.width, design.height)
        return f"{aspect:.3f} ({design.width:.2f} x {design.height:.2f} um)", design.path, aspect <= 1.5
    table.add("aspect, engine", "at most 1.5", engine_aspect)

    def cluster_aspect():
        design = final_def("cluster")
        aspect = design.width / design.height
        return f"{aspect:.3f} ({design.width:.2f} x {design.height:.2f} um)", design.path, abs(aspect - 1.25) <= 0.02
    table.add("width / height, cluster", "1.25 within 0.02", cluster_aspect)

    def channels():
        design = final_def("cluster")
        lef_path = str(build / "engine" / "views" / "vpu_engine.lef")
        width, height = lef_sizes([lef_path])["vpu_engine"]
        boxes = []
        for name, master, location in design.components:
            if master == "vpu_engine":
                if location is None:
                    raise Unreadable(f"{design.path}: {name} is not placed")
                x, y, orientation = location
                dx, dy = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
                boxes.append((name, x, y, x + dx, y + dy))
        if len(boxes) != 4:
            raise Unreadable(f"{design.path} holds {len(boxes)} engines, not 4")
        gaps = []
        for first in range(4):
            for second in range(first + 1, 4):
                a, b = boxes[first], boxes[second]
                gap_x = max(b[1] - a[3], a[1] - b[3])
                gap_y = max(b[2] - a[4], a[2] - b[4])
                # neighbours face each other across one channel
                if gap_x > 0 > gap_y or gap_y > 0 > gap_x:
                    gaps.append((max(gap_x, gap_y), f"{a[0]}-{b[0]}"))
        if not gaps:
            raise Unreadable(f"{design.path}: no two engines face each other")
        widest = max(gaps)
        return (f"{len(gaps)} channels, widest {widest[0]:.2f} um ({widest[1]})", f"{design.path}; {lef_path}",
                widest[0] <= 12.0)
    table.add("channels between engines, cluster", "at most 12 um", channels)

    # scan chains
    for level in LEVELS:
        def chains(level=level):
            path = build / level / "scan_chains.txt"
            lengths = {}
            members = {}
            current = None
            for number, line in enumerate(read_text(path).splitlines(), 1):
                head = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line)
                if head:
                    current = int(head.group(1))
                    lengths[current] = int(head.group(3))
                    members[current] = 0
                elif line.startswith("  ") and line.strip() and current is not None:
                    members[current] += 1
                elif line.strip():
                    raise Unreadable(f"{path}:{number}: can't read '{line[:60]}'")
            if not lengths:
                raise Unreadable(f"{path} lists no chain")
            wrong = [chain for chain in lengths if members[chain] != lengths[chain]]
            if wrong:
                raise Unreadable(f"{path}: chain {wrong[0]} lists {members[wrong[0]]} flops, its head says {lengths[wrong[0]]}")
            longest = max(lengths.values())
            return f"{len(lengths)} chains, longest {longest}", str(path), longest <= 400
        table.add(f"scan chain length, {level}", "at most 400", chains)

    # static drop, shared between the levels
    drops = {}
    for level, limit in (("engine", 1.0), ("cluster", 2.0)):
        def drop(level=level, limit=limit):
            path, report = report_of(level)
            value = figure(report, path, "ir_drop_pct")
            drops[level] = value
            return f"{value:.2f}%", f"{path} ir_drop_pct", value <= limit
        table.add(f"static IR drop, {level}", f"at most {limit:g}%", drop)

    def drop_sum():
        if len(drops) != 2:
            raise Unreadable("the drop of a level is missing")
        total = drops["engine"] + drops["cluster"]
        return f"{total:.2f}%", "the two rows above", total <= 3.0
    table.add("static IR drop, engine and cluster", "at most 3% per rail", drop_sum)

    # bench figures of the sign-off run
    def sustained():
        path, report = report_of("cluster")
        value = figure(report, path, "bench_mxfp8_sustained_pct")
        return f"{value:.2f}%", f"{path} bench_mxfp8_sustained_pct", value >= 85.0
    table.add("sustained MXFP8 workload", "at least 85% of peak", sustained)

    # The bench measures from the issue transfer to the vmv.x.s result that reads the written
    # register. The specification's section on dependent reads puts that result 9 cycles after
    # an arithmetic write, and the load path (3 cycles to the L1 request, 10 after the write).
    def latency(name, offset, limit):
        def judge():
            path, report = report_of("cluster")
            value = figure(report, path, f"bench_{name}") - offset
            return f"{value:.0f} cycles", f"{path} bench_{name} - {offset}", value <= limit
        return judge
    table.add("issue to accumulator write, vmxdotp.vf", "at most 12 cycles", latency("latency_vf_cycles", 9, 12))
    table.add("issue to accumulator write, vmxdotp.vv", "at most 12 cycles", latency("latency_vv_cycles", 9, 12))
    table.add("L1 load request to register write", "at most 10 cycles", latency("latency_load_cycles", 13, 10))

    return 1 if table.print() else 0


if __name__ == "__main__":
    sys.exit(main())
