#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORKLOADS = ("walk_storm", "partial_load", "idle")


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
}


def main():
    build, power, scratch = (Path(argument).resolve() for argument in sys.argv[1:4])
    shutil.rmtree(scratch, ignore_errors=True)
    missed = 0
    for name, (make, expected) in CASES.items():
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
    print(f"{len(CASES) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
