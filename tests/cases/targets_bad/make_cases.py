"""Writes a build tree in which every target of scripts/check_targets.py is missed or can't be
read: SLVT cells in the majority, a tall engine, a square top with wide channels, a low
utilization, a chain of 401 flops, a chain list with a line of another format, drops over
their shares, a cluster idle power of 60% of the workload's with the top's own figures missing,
a top with 7,201 rebuffer cells and 2,768 hold buffers, and bench figures below the
specification."""

import argparse
import hashlib
import json
import pathlib


def write_def(path, design, die, components):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"ROW ROW_0 asap7sc7p5t 0 0 N DO {die[0] // 54} BY 1 STEP 54 0 ;",
             f"ROW ROW_1 asap7sc7p5t 0 270 FS DO {die[0] // 54} BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = pathlib.Path(parser.parse_args().out)
    build = out / "build"

    cells = [("u_a", "INVx1_ASAP7_75t_SL", 0, 0), ("u_b", "NAND2xp5_ASAP7_75t_SL", 540, 0),
             ("u_c", "INVx1_ASAP7_75t_R", 1080, 0)]
    engine_hash = write_def(build / "engine" / "final.def", "vpu_engine", (100008, 160002), cells)
    write_def(build / "engine" / "1_floorplan.def", "vpu_engine", (100008, 160002), cells)
    engines = [("u_engine0", "vpu_engine", 0, 0), ("u_engine1", "vpu_engine", 0, 145550),
               ("u_engine2", "vpu_engine", 109520, 0), ("u_engine3", "vpu_engine", 109520, 145550)] + cells
    engines += [(f"rebuffer{index}", "BUFx2_ASAP7_75t_SL", 0, 0) for index in range(7201)]
    engines += [(f"hold{index}", "BUFx2_ASAP7_75t_SL", 0, 0) for index in range(2768)]
    cluster_hash = write_def(build / "cluster" / "final.def", "vpu_cluster", (300024, 300024), engines)
    (build / "engine" / "views").mkdir(parents=True, exist_ok=True)
    (build / "engine" / "views" / "vpu_engine.lef").write_text(
        "MACRO vpu_engine\n  CLASS BLOCK ;\n  SIZE 89.52 BY 125.55 ;\nEND vpu_engine\n")

    chain = ["chain 0 clock clk length 401"] + [f"  u_flop_{index}" for index in range(401)]
    (build / "engine" / "scan_chains.txt").write_text("\n".join(chain) + "\n")
    (build / "cluster" / "scan_chains.txt").write_text("chain 0 clk 12\n")

    signoff = out / "signoff"
    reports = {
        "vpu_engine": ({"build/engine/final.def": engine_hash},
                       {"power_mw": 12.0, "macro_power_mw": 2.0, "ir_drop_pct": 1.4}),
        "vpu_cluster": ({"build/cluster/final.def": cluster_hash},
                        {"power_mw": 30.0, "macro_power_mw": 10.0, "ir_drop_pct": 1.9,
                         "bench_mxfp8_sustained_pct": 80.0, "bench_latency_vf_cycles": 22.0,
                         "bench_latency_vv_cycles": 23.0, "bench_latency_load_cycles": 24.0}),
    }
    for name, (inputs, figures) in reports.items():
        (signoff / name).mkdir(parents=True, exist_ok=True)
        (signoff / name / "report.json").write_text(json.dumps({"inputs": inputs, "figures": figures}))

    owncheck = out / "owncheck"
    owncheck.mkdir(parents=True, exist_ok=True)
    views = []
    for view in ("cluster/views/vpu_cluster.v", "cluster/views/vpu_cluster.spef", "engine/views/vpu_engine.v",
                 "engine/views/vpu_engine.spef"):
        path = build / view
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"// {view}\n")
        views.append(f"sha256 build/{view} {hashlib.sha256(path.read_bytes()).hexdigest()}")
    figures = ["corner TT", "idle_standard_mw 6.0", "workload_standard_mw 10.0", "idle_engines_mw 1.0",
               "workload_engines_mw 8.0"]
    (owncheck / "idle_power.txt").write_text("\n".join(views + figures) + "\n")


if __name__ == "__main__":
    main()
