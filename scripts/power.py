#!/usr/bin/env python3
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "pmh_top"
DESIGN_JSON = os.environ.get("DESIGN_JSON", "design.json")
WORKLOADS = ("walk_storm", "partial_load", "idle")
PERIODS_NS = {"900mhz": 1.111, "1ghz": 1.0}
# leakage does not scale with the clock, so the 900 MHz grade reads the higher idle ratio and takes the tighter limit
IDLE_LIMITS = {"900mhz": 0.145, "1ghz": 0.15}
PARTIAL_LIMIT = 0.40
LEAKAGE_LIMIT_UW = 97.0
# the clock-tree baselines were measured at 900 MHz, so the other grade's tree power is reported without a bound
CLOCK_BOUND_GRADE = "900mhz"
MIN_ANNOTATED = 0.90
DISABLED_MACRO_MW = 0.3
THREADS = 3
ROUTED_STAGES = ("route", "eco")
BOUNDS = Path(os.environ.get("CLOCK_BOUNDS", ROOT / "scripts/clock_bounds.toml"))
TREE_STAGE = "cts"
SCOPE = "power_trace/tb/dut"
ICG_MODEL = """module {name} (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise Failure(f"{command[0]} failed ({log}):\n" + "\n".join(tail))


# POWER_IDLE_LIMIT, POWER_PARTIAL_LIMIT and POWER_LEAKAGE_LIMIT_UW tighten a bound, never loosen it, so that a
# check can be seen to fail on a run that meets it
def tightened(variable, bound):
    value = os.environ.get(variable, "")
    return min(float(value), bound) if value else bound


def openroad(script, log, settings):
    env = dict(os.environ, **settings)
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], log, env)


def config_value(name):
    text = (ROOT / "flow/config.mk").read_text()
    found = re.search(rf"^export {name}\s*\??=\s*(.+)$", text, re.M)
    if not found:
        raise Failure(f"flow/config.mk sets no {name}")
    return found.group(1).strip()


def settings(build, grade):
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    cell_libs = sorted(glob.glob(str(build / "lib/*_TT_nldm_*.lib")))
    if not cell_libs:
        raise Failure(f"no typical cell Liberty in {build}/lib")
    design = json.loads((ROOT / DESIGN_JSON).read_text())
    macro_libs = [str(platform / "lib/NLDM" / f"{macro}.lib") for macro in design["macros"]]
    return {
        "PLATFORM_DIR": str(platform),
        "SDC_FILE": str(ROOT / design["flow"]["sdc"][0]),
        "POWER_LIBS": " ".join(cell_libs + macro_libs),
        "POWER_SCOPE": SCOPE,
        "GRADE": grade,
    }, cell_libs, design


def clock_bound(name, key):
    # the fraction, and the baseline with its run, or None where the baseline run has not given it yet
    try:
        entry = tomllib.loads(BOUNDS.read_text()).get("power", {}).get(name, {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{BOUNDS}: {error}")
    fraction = entry.get("fraction")
    if not isinstance(fraction, (int, float)):
        raise Failure(f"{BOUNDS} gives no fraction in [power.{name}]")
    baseline = entry.get(key, "")
    if baseline == "":
        return fraction, None, None
    run = entry.get("baseline_run", "")
    if not isinstance(baseline, (int, float)) or not run:
        raise Failure(f"{BOUNDS} [power.{name}] needs {key} as a number and the run that gave it in baseline_run")
    return fraction, float(baseline), run


def views(build, out, stage, common, reuse):
    if stage == "final":
        files = [build / "final" / f"{DESIGN}.{kind}" for kind in ("odb", "v", "spef")]
        for path in files:
            if not path.exists():
                raise Failure(f"{path} does not exist")
        return files
    odb = out / "views" / f"{DESIGN}.odb"
    netlist = out / "views" / f"{DESIGN}.v"
    spef = out / "views" / f"{DESIGN}.spef"
    if reuse:
        for path in (odb, netlist, spef):
            if not path.exists():
                raise Failure(f"{path} does not exist")
        return odb, netlist, spef
    source = build / stage / f"{DESIGN}.odb"
    if not source.exists():
        raise Failure(f"{source} does not exist")

    # a copy, since the flow may rewrite the stage while the runs go on
    odb.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, odb)
    openroad(ROOT / "scripts/power.tcl", out / "views" / "views.log",
             dict(common, POWER_STEP="views", POWER_ODB=str(odb), POWER_NETLIST=str(netlist),
                  POWER_SPEF=str(spef), POWER_ROUTED="1" if stage in ROUTED_STAGES else "0"))
    return odb, netlist, spef


def cell_models(netlist, cell_libs, sim):
    models = sim / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -overwrite {lib}; " for lib in cell_libs)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], sim / "cells.log")
    known = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))
    for model in (ROOT / "tb/models").glob("*.sv"):
        known.update(re.findall(r"^module (\w+)", model.read_text(), re.M))

    # netlist masters without a model, where clock gates get a latch and cells without pins an empty module
    text = netlist.read_text()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)) - {"module"}
    unconnected = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\);", text, re.M))
    connected = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\.", text, re.M))
    extra = []
    for master in sorted(used - known):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master in unconnected and master not in connected:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise Failure(f"no simulation model for {master}")
    (sim / "extra_cells.v").write_text("\n".join(extra))
    return [models, sim / "extra_cells.v"]


def build_bench(netlist, models, design, sim):
    # the bench and its package, as the design file lists them
    sources = [*models, *sorted((ROOT / "tb/models").glob("*.sv")), netlist]
    sources += [ROOT / name for name in design["files"] if name.endswith("_pkg.sv")]
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources.append(ROOT / "tests/power_trace.sv")
    digest = hashlib.sha256()
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = sim / "bench.sha"
    binary = sim / "obj/Vpower_trace"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary

    # the C++ is built without optimization, since compiling it dominates and the runs are short
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--trace", "--trace-underscore", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "power_trace", "-Mdir", str(sim / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, sources)]
    run(command, sim / "verilator.log")
    stamp.write_text(digest.hexdigest())
    return binary


def window_marks(workload, log):
    if not log.exists():
        raise Failure(f"{workload}: no simulation log {log}, so the clk period of its trace is not known")
    marks = dict(re.findall(r"^POWER (\w+) (\S+)$", log.read_text(errors="replace"), re.M))
    if not {"window_start_ns", "window_end_ns", "window_cycles", "window_requests"} <= marks.keys():
        raise Failure(f"{workload}: no window marks in {log}")
    requests = int(marks["window_requests"])
    if (workload == "idle") != (requests == 0):
        raise Failure(f"{workload}: {requests} requests accepted in the window")

    # the window opens and closes on a rising clk edge, so it gives the period that the bench ran at
    start = float(marks["window_start_ns"])
    end = float(marks["window_end_ns"])
    period = (end - start) / int(marks["window_cycles"])
    return start, end, requests, int(marks.get("window_offered", 0)), period


def simulate(binary, workload, out, period):
    trace = out / f"{workload}.full.vcd"
    log = out / f"{workload}.sim.log"
    run([str(binary), f"+test={workload}", f"+trace={trace}", f"+period_ns={period}"], log)
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Failure(f"{workload}: the bench did not pass on the netlist ({log})")
    marks = window_marks(workload, log)

    # the trace runs on to the end of the bench, so it is cut at the end of the window
    end_ps = round(marks[1] * 1000)
    window = out / f"{workload}.vcd"
    with open(trace) as source, open(window, "w") as target:
        for line in source:
            if line.startswith("#") and int(line[1:]) > end_ps:
                break
            target.write(line)
        target.write(f"#{end_ps}\n")
    trace.unlink()
    return marks


def analyse(workload, odb, spef, out, common):
    vcd = out / f"{workload}.vcd"
    if not vcd.exists():
        raise Failure(f"{workload}: no activity file {vcd}")
    prefix = out / workload
    Path(f"{prefix}.txt").unlink(missing_ok=True)
    openroad(ROOT / "scripts/power.tcl", out / f"{workload}.power.log",
             dict(common, POWER_STEP="report", POWER_ODB=str(odb), POWER_SPEF=str(spef), POWER_VCD=str(vcd),
                  POWER_REPORT=str(prefix)))
    figures = {"pins": {}, "macros": []}
    for line in Path(f"{prefix}.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] in ("database", "grade"):
            continue
        if fields[0] == "pins":
            figures["pins"][fields[1]] = int(fields[2])
        elif fields[0] == "macro":
            figures["macros"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        else:
            figures[fields[0]] = float(fields[1])
    pins = sum(figures["pins"].values())
    figures["annotated"] = figures["pins"].get("vcd", 0) / pins if pins else 0.0
    return figures


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD", "build/pmh"))
    build = build if build.is_absolute() else ROOT / build
    grade = os.environ.get("GRADE", "")
    if grade not in PERIODS_NS:
        raise Failure(f"GRADE is '{grade}', not one of {', '.join(PERIODS_NS)}")
    period = PERIODS_NS[grade]
    out = Path(os.environ.get("POWER_OUT", build / "power"))
    out = out if out.is_absolute() else ROOT / out
    stage = os.environ.get("POWER_STAGE", "final")
    simulate_runs = os.environ.get("POWER_SIM", "1") != "0"
    estimate = stage != "final"
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []

    common, cell_libs, design = settings(build, grade)
    odb, netlist, spef = views(build, out, stage, common, reuse=not simulate_runs)
    windows = {}
    if simulate_runs:
        sim = out / "sim"
        sim.mkdir(exist_ok=True)
        binary = build_bench(netlist, cell_models(netlist, cell_libs, sim), design, sim)
        with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
            jobs = {workload: pool.submit(simulate, binary, workload, out, period) for workload in WORKLOADS}
    for workload in WORKLOADS:
        try:
            if simulate_runs:
                windows[workload] = jobs[workload].result()
            else:
                windows[workload] = window_marks(workload, out / f"{workload}.sim.log")
        except Failure as failure:
            failures.append(str(failure))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        jobs = {workload: pool.submit(analyse, workload, odb, spef, out, common) for workload in WORKLOADS}
    for workload, job in jobs.items():
        try:
            results[workload] = job.result()
        except Failure as failure:
            failures.append(str(failure))

    # standard-cell power of each workload
    mark = " (estimate)" if estimate else ""
    method = "extracted" if stage in ROUTED_STAGES else "estimated"
    source = "" if stage == "final" else f" ({method} here from {stage})"
    lines = [f"netlist {netlist}", f"parasitics {spef}{source}"]
    if simulate_runs:
        lines.append(f"bench {design['bench']['top']} of {DESIGN_JSON}")
    given = f"given to every workload as +period_ns={period}" if simulate_runs else "traces of an earlier run"
    lines.append(f"grade {grade}, clk period {period} ns, {given}")
    lines.append("")
    lines.append(f"{'workload':14} {'cell mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
                 f"{'annotated':>9} {'window ns':>19} {'lookups':>8} {'offered':>8} {'clk ns':>7}")
    for workload in WORKLOADS:
        if workload not in results:
            lines.append(f"{workload:14} not measured")
            continue
        figures = results[workload]
        window = windows.get(workload)
        span = f"{window[0]:.1f}-{window[1]:.1f}" if window else "not known"
        counts = f"{window[2]:8} {window[3]:8} {window[4]:7.3f}" if window else ""
        lines.append(f"{workload:14} {figures['cell_mw']:9.3f} {figures['cell_internal_mw']:9.3f} "
                     f"{figures['cell_switching_mw']:9.3f} {figures['cell_leakage_mw']:9.4f} "
                     f"{figures['annotated']:9.1%} {span:>19} {counts}")
        if figures["annotated"] < MIN_ANNOTATED:
            failures.append(f"{workload}: {figures['annotated']:.1%} of pins annotated, under {MIN_ANNOTATED:.0%}")
        if window and abs(window[4] - period) > 0.0005:
            failures.append(f"{workload}: clk ran at {window[4]:.4f} ns, not the {period} ns of {grade}")
        if abs(figures["clk_period_ns"] - period) > 0.0005:
            failures.append(f"{workload}: the constraints give clk {figures['clk_period_ns']:.4f} ns at {grade}, "
                            f"not {period} ns")
    lines.append("")

    # split of each workload, macros at their Liberty power and as the specification counts them for IR
    limits = tomllib.loads((ROOT / "signoff/pmh.limits.toml").read_text())
    adders = limits["power"]["macro_mw"]
    lines.append(f"{'workload':14} {'clock':>9} {'sequential':>10} {'combinational':>13} {'leakage':>9} "
                 f"{'cells':>9} {'macros':>9} {'total':>9} {'macros 4/0.3':>12}")
    for workload in WORKLOADS:
        if workload not in results:
            continue
        figures = results[workload]
        parts = ("clock_dynamic_mw", "sequential_dynamic_mw", "combinational_dynamic_mw")
        missing = [part for part in parts if part not in figures]
        if missing:
            failures.append(f"{workload}: no {', '.join(missing)} in the power report")
            continue
        counted = sum(adders.get(master, 0.0) if duty > 0.0 else DISABLED_MACRO_MW
                      for name, master, watts_mw, duty in figures["macros"])
        split = sum(figures[part] for part in parts) + figures["cell_leakage_mw"]
        if abs(split - figures["cell_mw"]) > 0.001 * max(figures["cell_mw"], 1e-3):
            failures.append(f"{workload}: groups add up to {split:.3f} mW, cells to {figures['cell_mw']:.3f} mW")
        lines.append(f"{workload:14} {figures['clock_dynamic_mw']:9.3f} {figures['sequential_dynamic_mw']:10.3f} "
                     f"{figures['combinational_dynamic_mw']:13.3f} {figures['cell_leakage_mw']:9.4f} "
                     f"{figures['cell_mw']:9.3f} {figures['macro_mw']:9.3f} {figures['total_mw']:9.3f} "
                     f"{counted:12.1f}")
    lines.append("")

    if "walk_storm" in results:
        full = results["walk_storm"]["cell_mw"]
        trial = {}

        # the tree stage's clock nets have wires, so its idle ratio is judged as the final one (run r23 read 13.90%
        # there against 13.41% final)
        limits = {"idle": tightened("POWER_IDLE_LIMIT", IDLE_LIMITS[grade]),
                  "partial_load": tightened("POWER_PARTIAL_LIMIT", PARTIAL_LIMIT)}
        for workload, limit in limits.items():
            if workload not in results:
                continue
            ratio = results[workload]["cell_mw"] / full if full > 0 else float("inf")
            trial[workload] = f"{ratio:.2%}"
            verdict = "ok" if ratio <= limit else "FAIL"
            lines.append(f"ratio {workload}/walk_storm {ratio:.2%} at {grade} (limit {limit:.1%}) {verdict}{mark}")
            if ratio > limit:
                failures.append(f"{workload} at {ratio:.1%} of walk_storm, over {limit:.1%}")

        # leakage at the typical corner, where all three workloads are read
        leakage = results["walk_storm"]["cell_leakage_mw"] * 1000
        limit = tightened("POWER_LEAKAGE_LIMIT_UW", LEAKAGE_LIMIT_UW)
        verdict = "ok" if leakage <= limit else "FAIL"
        lines.append(f"leakage walk_storm {leakage:.1f} uW at TT, 0.7 V, 25 C (limit {limit:g} uW) {verdict}{mark}")
        if leakage > limit:
            failures.append(f"walk_storm leakage {leakage:.1f} uW, over {limit:g} uW")

        # clock-tree power against the baseline
        for workload in ("walk_storm", "idle"):
            if "clock_dynamic_mw" not in results.get(workload, {}):
                continue
            figure = results[workload]["clock_dynamic_mw"]
            trial[f"{workload}_clock"] = f"{figure:.3f} mW"
            if grade != CLOCK_BOUND_GRADE:
                lines.append(f"clock {workload} {figure:.3f} mW at {grade}, no bound (estimate)")
                continue
            name = f"{workload}_clock"
            try:
                fraction, baseline, run = clock_bound(name, "baseline_mw")
            except Failure as failure:
                lines.append(f"clock {workload} {figure:.3f} mW (bound not read) FAIL (estimate)")
                failures.append(str(failure))
                continue
            if baseline is None:
                lines.append(f"clock {workload} {figure:.3f} mW (bound {fraction:.0%} of the baseline, not given) "
                             f"FAIL (estimate)")
                failures.append(f"{BOUNDS} gives no baseline_mw in [power.{name}], so {workload} clock power is "
                                f"not judged")
                continue
            bound = fraction * baseline
            verdict = "ok" if figure <= bound else "FAIL"
            lines.append(f"clock {workload} {figure:.3f} mW at {grade} (bound {fraction:.0%} of {baseline:g} mW "
                         f"from {run}, {bound:.3f} mW) {verdict} (estimate)")
            if figure > bound:
                failures.append(f"{workload} clock power {figure:.3f} mW, over {bound:.3f} mW")
        if stage == TREE_STAGE:
            lines.append(f"trial power: walk-storm tree {trial.get('walk_storm_clock', 'not measured')}, idle tree "
                         f"{trial.get('idle_clock', 'not measured')}, idle ratio {trial.get('idle', 'not measured')} "
                         f"at {grade}")
        lines.append("")

        # macro power as sign-off counts it, each macro's Liberty power plus its adder
        designed = float(config_value("PDN_MACRO_MW"))
        liberty = 0.0
        counted = 0.0
        lines.append(f"{'macro':40} {'master':18} {'Liberty mW':>10} {'enable duty':>11}")
        for name, master, watts_mw, duty in results["walk_storm"]["macros"]:
            lines.append(f"{name:40} {master:18} {watts_mw:10.3f} {duty:11.3f}")
            if master not in adders:
                failures.append(f"signoff/pmh.limits.toml gives no macro_mw for {master}")
            liberty += watts_mw
            counted += watts_mw + adders.get(master, 0.0)
        lines.append(f"macro power counted by sign-off {counted:.2f} mW (Liberty {liberty:.2f} mW plus "
                     f"{counted - liberty:.1f} mW), grid designed for {designed:.1f} mW{mark}")

    lines.append(f"runtime {time.time() - started:.0f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("POWER FAIL" if failures else "POWER PASS")
    text = "\n".join(lines) + "\n"
    (out / "power.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}\nPOWER FAIL")
        sys.exit(1)
