#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORKLOADS = ("walk_storm", "partial_load", "idle")
BOUNDS = ROOT / "scripts/clock_bounds.toml"


def copy_traces(power, folder, skip=()):
    folder.mkdir(parents=True)
    for workload in WORKLOADS:
        if workload not in skip:
            shutil.copyfile(power / f"{workload}.vcd", folder / f"{workload}.vcd")


def swapped(build, power, folder):
    copy_traces(power, folder)
    (folder / "idle.vcd").rename(folder / "spare.vcd")
    (folder / "walk_storm.vcd").rename(folder / "idle.vcd")
    (folder / "spare.vcd").rename(folder / "walk_storm.vcd")
    return "power", {"BUILD": str(build), "POWER_SIM": "0", "POWER_OUT": str(folder)}


def missing(build, power, folder):
    copy_traces(power, folder, skip=("partial_load",))
    return "power", {"BUILD": str(build), "POWER_SIM": "0", "POWER_OUT": str(folder)}


def renamed_scope(build, power, folder):
    copy_traces(power, folder)
    trace = folder / "walk_storm.vcd"
    text = trace.read_text()
    trace.write_text(re.sub(r"^(\s*)\$scope module dut \$end", r"\1$scope module core $end", text, count=1,
                            flags=re.M))
    return "power", {"BUILD": str(build), "POWER_SIM": "0", "POWER_OUT": str(folder)}


def measured(power, workload, figure):
    text = (power / f"{workload}.txt").read_text()
    return float(re.search(rf"^{figure} (\S+)$", text, re.M).group(1))


# a copy of the bounds with each baseline at a multiple of the measured figure, or left empty where the multiple is None
def bounds_copy(power, folder, walk_storm, idle):
    baselines = {
        "power.walk_storm_clock": ("baseline_mw", walk_storm, measured(power, "walk_storm", "clock_dynamic_mw")),
        "power.idle_clock": ("baseline_mw", idle, measured(power, "idle", "clock_dynamic_mw")),
    }
    text = BOUNDS.read_text()
    for table, (key, multiple, figure) in baselines.items():
        section = re.search(rf"^\[{re.escape(table)}\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
        value = '""' if multiple is None else f"{multiple * figure:.4f}"
        body = re.sub(rf"^{key} = .*$", f"{key} = {value}", section.group(1), flags=re.M)
        body = re.sub(r"^baseline_run = .*$", 'baseline_run = "bad input"', body, flags=re.M)
        text = text[:section.start(1)] + body + text[section.end(1):]
    path = folder / "clock_bounds.toml"
    path.write_text(text)
    return path


def bounded(power, folder, walk_storm, idle):
    copy_traces(power, folder)
    path = bounds_copy(power, folder, walk_storm, idle)
    return {"POWER_SIM": "0", "POWER_OUT": str(folder), "CLOCK_BOUNDS": str(path)}


def walk_storm_clock_over(build, power, folder):
    return "power", dict(bounded(power, folder, 1.0, 2.0), BUILD=str(build))


def idle_clock_over(build, power, folder):
    return "power", dict(bounded(power, folder, 2.0, 1.0), BUILD=str(build))


def no_baseline(build, power, folder):
    return "power", dict(bounded(power, folder, None, 2.0), BUILD=str(build))


# the ratio and leakage bounds tightened just below the measured figures
def tightened(power, folder, name, value):
    copy_traces(power, folder)
    return {"POWER_SIM": "0", "POWER_OUT": str(folder), name: value}


def idle_ratio_over(build, power, folder):
    ratio = measured(power, "idle", "cell_mw") / measured(power, "walk_storm", "cell_mw")
    return "power", dict(tightened(power, folder, "POWER_IDLE_LIMIT", f"{ratio * 0.95:.4f}"), BUILD=str(build))


def partial_ratio_over(build, power, folder):
    ratio = measured(power, "partial_load", "cell_mw") / measured(power, "walk_storm", "cell_mw")
    return "power", dict(tightened(power, folder, "POWER_PARTIAL_LIMIT", f"{ratio * 0.95:.4f}"), BUILD=str(build))


def leakage_over(build, power, folder):
    leakage = 1000 * measured(power, "walk_storm", "cell_leakage_mw")
    return "power", dict(tightened(power, folder, "POWER_LEAKAGE_LIMIT_UW", f"{leakage * 0.95:.2f}"), BUILD=str(build))


def no_points(build, power, folder):
    (folder / "pdn").mkdir(parents=True)
    text = (build / "pdn/sources.toml").read_text()
    (folder / "pdn/sources.toml").write_text(re.sub(r"^sources\.VDD = .*$", "sources.VDD = []", text, flags=re.M))
    return "ir", {"BUILD": str(folder), "POWER_OUT": str(power), "IR_OUT": str(folder / "ir")}


def heavy_cells(build, power, folder):
    folder.mkdir(parents=True)
    shutil.copyfile(power / "walk_storm.txt", folder / "walk_storm.txt")
    rows = []
    for line in (power / "walk_storm.instances.tsv").read_text().splitlines():
        name, master, is_macro, watts = line.split("\t")
        scale = 1.0 if is_macro == "1" else 10.0
        rows.append(f"{name}\t{master}\t{is_macro}\t{float(watts) * scale}\n")
    (folder / "walk_storm.instances.tsv").write_text("".join(rows))
    return "ir", {"BUILD": str(build), "POWER_OUT": str(folder), "IR_OUT": str(folder / "ir")}


def no_power_run(build, power, folder):
    folder.mkdir(parents=True)
    return "ir", {"BUILD": str(build), "POWER_OUT": str(folder), "IR_OUT": str(folder / "ir")}


# idle above walk_storm can only come from the swap, since the design's own idle ratio may fail too
CASES = {
    "swapped": (swapped, r"FAIL idle at [1-9]\d{2,}\.\d% of walk_storm"),
    "missing": (missing, r"FAIL partial_load: no activity file"),
    "renamed_scope": (renamed_scope, r"FAIL walk_storm: 0\.0% of pins annotated"),
    "no_points": (no_points, r"gives no source points for VDD"),
    "heavy_cells": (heavy_cells, r"FAIL VDD drops"),
    "no_power_run": (no_power_run, r"walk_storm\.instances\.tsv does not exist"),
    "walk_storm_clock_over": (walk_storm_clock_over, r"FAIL walk_storm clock power [\d.]+ mW, over"),
    "idle_clock_over": (idle_clock_over, r"FAIL idle clock power [\d.]+ mW, over"),
    "idle_ratio_over": (idle_ratio_over, r"FAIL idle at [\d.]+% of walk_storm, over"),
    "partial_ratio_over": (partial_ratio_over, r"FAIL partial_load at [\d.]+% of walk_storm, over"),
    "leakage_over": (leakage_over, r"FAIL walk_storm leakage [\d.]+ uW, over"),
    "no_baseline": (no_baseline, r"gives no baseline_mw in \[power\.walk_storm_clock\]"),
}


def main():
    if os.environ.get("GRADE", "") == "":
        print("GRADE is not set; the cases run at the grade of the power run that they read")
        return 1
    build, power, scratch = (Path(argument).resolve() for argument in sys.argv[1:4])
    chosen = sys.argv[4:] or list(CASES)
    unknown = set(chosen) - set(CASES)
    if unknown:
        print(f"no case {', '.join(sorted(unknown))}; the cases are {', '.join(CASES)}")
        return 1
    shutil.rmtree(scratch, ignore_errors=True)
    missed = 0
    for name in chosen:
        make, expected = CASES[name]
        script, settings = make(build, power, scratch / name)
        result = subprocess.run([sys.executable, str(ROOT / f"scripts/{script}.py")], capture_output=True, text=True,
                                env=dict(os.environ, **settings), cwd=ROOT)
        (scratch / f"{name}.log").write_text(result.stdout + result.stderr)
        seen = [line for line in result.stdout.splitlines() if re.search(expected, line)]
        if result.returncode == 1 and seen:
            print(f"{name}: failed as it should: {seen[0]}")
        else:
            print(f"{name}: MISSED, exit {result.returncode}, no line with '{expected}'")
            missed += 1
    print(f"{len(chosen) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
