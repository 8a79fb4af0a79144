#!/usr/bin/env python3
import hashlib
import os
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "pmh_top"
SUPPLY = 0.7
SCALE = 1.25
LIMIT = 0.03
DISABLED_MACRO_MW = 0.3
SOURCE_SIZE_UM = 0.1
BIN_UM = 2.0
UNITS_LIB = """library (units) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_voltage : 0.7;
}
"""


class Failure(Exception):
    pass


def absolute(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def loads(power, out, grade):
    table = power / "walk_storm.instances.tsv"
    summary = power / "walk_storm.txt"
    for path in (table, summary):
        if not path.exists():
            raise Failure(f"{path} does not exist: run scripts/power.py first")
    duty = {}
    database = None
    figures = {}
    for line in summary.read_text().splitlines():
        fields = line.split()
        if fields[0] == "macro":
            duty[fields[1]] = float(fields[4])
        elif fields[0] in ("grade", "clk_period_ns"):
            figures[fields[0]] = fields[1]
        elif fields[0] == "database":
            database = Path(fields[1])
            if not database.exists() or hashlib.sha256(database.read_bytes()).hexdigest() != fields[2]:
                raise Failure(f"{database} has changed since the power run")
    if database is None:
        raise Failure(f"{summary} names no database")
    if figures.get("grade") != grade or "clk_period_ns" not in figures:
        raise Failure(f"{summary} is of grade {figures.get('grade', 'not given')}, not {grade}")
    adders = tomllib.loads((ROOT / "signoff/pmh.limits.toml").read_text())["power"]["macro_mw"]

    # cells at their walk-storm power, macros at the specification's figure in place of their Liberty power
    cell_watts = 0.0
    macro_watts = 0.0
    enabled = 0
    rows = []
    for line in table.read_text().splitlines():
        name, master, is_macro, watts = line.split("\t")
        if is_macro == "1":
            if name not in duty:
                raise Failure(f"no enable activity for macro {name}")
            on = duty[name] > 0.0
            enabled += on
            watts = (adders[master] if on else DISABLED_MACRO_MW) / 1000
            macro_watts += watts
        else:
            watts = float(watts)
            cell_watts += watts
        rows.append(f"{name}\t{watts * SCALE:.6e}\n")
    if not rows or cell_watts <= 0.0:
        raise Failure(f"{table} holds no power")
    (out / "loads.tsv").write_text("".join(rows))
    return database, cell_watts, macro_watts, enabled, len(duty), float(figures["clk_period_ns"])


def sources(path, out):
    if not path.exists():
        raise Failure(f"{path} does not exist")
    points = tomllib.loads(path.read_text()).get("sources", {})
    for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
        feeds = points.get(net, [])
        if not feeds:
            raise Failure(f"{path} gives no source points for {net}")
        lines = [f"{x},{y},{SOURCE_SIZE_UM},{volts}\n" for layer, x, y in feeds]
        (out / f"{net}.vsrc").write_text("".join(lines))
    return {net: len(points[net]) for net in ("VDD", "VSS")}


def drop_map(out):
    bins = {}
    for column, net in enumerate(("VDD", "VSS")):
        lines = (out / f"{net}.voltage.csv").read_text().splitlines()[1:]
        if not lines:
            raise Failure(f"{out}/{net}.voltage.csv is empty")
        for line in lines:
            fields = line.split(",")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = SUPPLY - volts if net == "VDD" else volts
            key = (int(x // BIN_UM), int(y // BIN_UM))
            entry = bins.setdefault(key, [0.0, 0.0])
            entry[column] = max(entry[column], drop)
    with open(out / "ir_map.csv", "w") as stream:
        stream.write("x_um,y_um,vdd_drop_mv,vss_drop_mv\n")
        for (i, j), (vdd, vss) in sorted(bins.items()):
            stream.write(f"{i * BIN_UM:.1f},{j * BIN_UM:.1f},{vdd * 1e3:.3f},{vss * 1e3:.3f}\n")

    # VDD on the left, VSS on the right, blue at no drop to red at the limit, white above it
    width = max(i for i, j in bins) + 1
    height = max(j for i, j in bins) + 1
    gap = 4
    scale = 4
    rows = []
    for j in reversed(range(height)):
        row = bytearray()
        for column in (0, 1):
            for i in range(width):
                entry = bins.get((i, j))
                if entry is None:
                    pixel = (40, 40, 40)
                else:
                    share = entry[column] / (LIMIT * SUPPLY)
                    if share > 1.0:
                        pixel = (255, 255, 255)
                    else:
                        pixel = (int(255 * share), 0, int(255 * (1.0 - share)))
                row += bytes(pixel) * scale
            if column == 0:
                row += bytes((0, 0, 0)) * gap * scale
        rows.extend([bytes(row)] * scale)
    png_width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", png_width, len(rows), 8, 2, 0, 0, 0)
    image = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    (out / "ir_map.png").write_bytes(image)


def main():
    build = absolute(sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD", "build/pmh"))
    grade = os.environ.get("GRADE", "")
    if not grade:
        raise Failure("GRADE is not set; the power run of that grade gives the loads")
    out = absolute(os.environ.get("IR_OUT", build / "ir"))
    power = absolute(os.environ.get("POWER_OUT", build / "power"))
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # the database and the loads are those of the power run's walk_storm activity
    odb, cell_watts, macro_watts, enabled, macros, period = loads(power, out, grade)
    mark = "" if odb == build / "final" / f"{DESIGN}.odb" else " (estimate)"
    source_file = absolute(build / "pdn/sources.toml")
    points = sources(source_file, out)
    (out / "units.lib").write_text(UNITS_LIB)
    env = dict(os.environ, IR_ODB=str(odb), IR_OUT=str(out), IR_SUPPLY=str(SUPPLY), PLATFORM_DIR=str(platform))
    with open(out / "ir.log", "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/ir.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if result.returncode != 0:
        tail = (out / "ir.log").read_text(errors="replace").splitlines()[-20:]
        raise Failure("openroad failed:\n" + "\n".join(tail))

    load = (cell_watts + macro_watts) * SCALE
    lines = [f"database {odb}",
             f"grade {grade}, clk period {period:.3f} ns in the walk_storm power run of {power}",
             f"load {load * 1e3:.2f} mW: {SCALE} x (cells {cell_watts * 1e3:.2f} mW at walk_storm, "
             f"macros {macro_watts * 1e3:.2f} mW with {enabled} of {macros} enabled)",
             f"sources {points['VDD']} VDD and {points['VSS']} VSS points from {source_file}", ""]
    failures = []
    results = (out / "ir.txt").read_text().splitlines()
    if sorted(line.split()[0] for line in results) != ["VDD", "VSS"]:
        raise Failure(f"{out}/ir.txt does not hold one result for each of VDD and VSS")
    for line in results:
        net, watts, average, worst = line.split()
        if abs(float(watts) - load) > 0.01 * load:
            failures.append(f"{net}: the solver carried {float(watts) * 1e3:.2f} mW of the {load * 1e3:.2f} mW load")
        share = float(worst) / SUPPLY
        verdict = "ok" if share <= LIMIT else "FAIL"
        lines.append(f"{net} worst drop {float(worst) * 1e3:.2f} mV, {share:.2%} of {SUPPLY} V (limit {LIMIT:.0%}), "
                     f"average {float(average) * 1e3:.2f} mV, {share / SCALE:.2%} at walk-storm power "
                     f"{verdict}{mark}")
        if share > LIMIT:
            failures.append(f"{net} drops {share:.2%}, over {LIMIT:.0%}")
    drop_map(out)
    lines.append(f"map {out}/ir_map.csv and {out}/ir_map.png ({BIN_UM} um bins, worst cell pin in each)")
    lines.append(f"runtime {time.time() - started:.0f} s")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("IR FAIL" if failures else "IR PASS")
    text = "\n".join(lines) + "\n"
    (out / "ir_summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}\nIR FAIL")
        sys.exit(1)
