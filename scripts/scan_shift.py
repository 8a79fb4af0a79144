#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD", "build/pmh"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
CELL_GROUPS = ["AO_{}_TT_nldm_211120", "INVBUF_{}_TT_nldm_220122", "OA_{}_TT_nldm_211120",
               "SIMPLE_{}_TT_nldm_211120", "SEQ_{}_TT_nldm_220123"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
STAND_IN_PACKAGE = ROOT / "tests/models/pmh_bench_pkg.sv"
CLOCK_GATE_MODEL = ROOT / "tests/models/asap7_clock_gate.sv"
CHAINS = 16
PCLK_CHAIN = 15


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), {log}:\n" + "\n".join(tail))


# read_liberty leaves out the clock gates, whose latch is a statetable
def clock_gate_models(path, gates):
    with open(path, "w") as output:
        for gate in sorted(gates):
            output.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n\n")
    return path


# cell models from the kit's liberty
def cell_models(work, instances):
    masters = {master for master, _ in instances.values() if master != "assign"}
    wired = {master for master, connections in instances.values() if connections}
    libraries = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            name = "asap7sc7p5t_" + group.format(threshold)
            source = PLATFORM / "lib/NLDM" / (name + ".lib")
            target = work / (name + ".lib")
            if source.exists():
                target.write_bytes(source.read_bytes())
            elif source.with_suffix(".lib.gz").exists():
                target.write_bytes(gzip.decompress(source.with_suffix(".lib.gz").read_bytes()))
            else:
                raise CheckError(f"no liberty {source}")
            libraries.append(target)
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {work / 'cells.v'}"], work / "cells.log", 600)

    gates = {master for master in masters if master.startswith("ICG")}
    clock_gate_models(work / "clock_gates.v", gates)
    modeled = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text(), re.M)) | gates
    for model in MACRO_MODELS:
        modeled |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    missing = sorted(masters - modeled)
    if wired & set(missing):
        raise CheckError("no simulation model for " + ", ".join(sorted(wired & set(missing))))

    # taps, fillers and decaps have no signal pins
    with open(work / "physical_cells.v", "w") as output:
        for master in missing:
            output.write(f"module {master} ();\nendmodule\n\n")
    return [STAND_IN_PACKAGE, CLOCK_GATE_MODEL, work / "clock_gates.v", work / "physical_cells.v", work / "cells.v",
            *MACRO_MODELS]


def port_directions(files):
    directions = {}
    for path in files:
        text = Path(path).read_text()
        for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, name in re.findall(r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s+(\w+)",
                                              body):
                pins[name] = direction
            directions[module] = pins
    return directions


# the flat netlist as instances, pins and nets
def read_netlist(path):
    text = Path(path).read_text()
    match = re.search(r"^module\s+pmh_top\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} holds no module pmh_top")
    body = match.group(1)
    instances = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", body,
                                         re.M | re.S):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
        instances["assign " + target] = ("assign", {"A": source.lstrip("\\"), "Y": target.lstrip("\\")})
    return instances


def is_scan_flop(master):
    return master.startswith("SDFH")


# the source of a net through buffers and inverters, and through clock gates on a clock: (kind, name, inverters, gates)
def trace_back(net, drivers, instances, clock=False):
    inverters = 0
    gates = 0
    for _ in range(1000):
        if not net:
            return ("nothing", "(open)", inverters, gates)
        if net not in drivers:
            return ("port", net, inverters, gates)
        name, pin = drivers[net]
        master, connections = instances[name]
        if is_scan_flop(master) and pin == "QN":
            return ("flop", name, inverters, gates)
        if master == "assign" or re.match(r"(BUF|HB\d)", master):
            net = connections["A"]
        elif master.startswith("INV"):
            inverters += 1
            net = connections["A"]
        elif clock and master.startswith("ICG"):
            gates += 1
            net = connections["CLK"]
        else:
            return ("gate", f"{name} ({master})", inverters, gates)
    raise CheckError(f"buffer loop behind {net}")


# one line a chain, written as a tcl list of database names, which escape their brackets
def read_chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = [re.sub(r"\\(.)", r"\1", braced or bare) for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or fields[1] not in ("clk", "pclk"):
            raise CheckError(f"unparsed line in {path}: {line[:80]}")
        chains[int(fields[0])] = (fields[1], fields[2:])
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(BUILD / "final/pmh_top.v"))
    parser.add_argument("--chains", default=str(BUILD / "stitch/chains.txt"))
    parser.add_argument("--work", default=str(BUILD / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    started = time.time()
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).exists():
            raise CheckError(f"no file {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    instances = read_netlist(arguments.netlist)
    models = cell_models(work, instances)
    directions = port_directions(models)
    directions["assign"] = {"A": "input", "Y": "output"}
    print(f"SCAN netlist {arguments.netlist}, {len(instances)} instances, chain list {arguments.chains}")

    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == "output" and net:
                drivers[net] = (name, pin)

    # expected order from the stitch list, inversions and clocks from the netlist
    chain_list = read_chain_list(arguments.chains)
    flops = {name for name, (master, _) in instances.items() if is_scan_flop(master)}
    listed = [name for _, order in chain_list.values() for name in order]
    lengths = [len(chain_list[chain][1]) for chain in range(CHAINS)]
    print(f"SCAN chain lengths {' '.join(map(str, lengths))} (chains 0 to {CHAINS - 1}), longest {max(lengths)}, "
          f"{len(listed)} listed flops, {len(flops)} scan flops in the netlist")
    if len(set(listed)) != len(listed):
        problems.append("the chain list names a flop twice")
    for name in sorted(flops - set(listed))[:5]:
        problems.append(f"scan flop {name} is on no listed chain")
    for name in sorted(set(listed) - flops)[:5]:
        problems.append(f"listed flop {name} is not a scan flop of the netlist")

    expected = {}
    for chain in range(CHAINS):
        clock, order = chain_list[chain]
        if (clock == "pclk") != (chain == PCLK_CHAIN):
            problems.append(f"chain {chain} is listed on {clock}")
        parities = []
        parity = 0
        inverting_hops = 0
        gated = 0
        previous = ("port", f"scan_in[{chain}]")
        for position, name in enumerate(order):
            if name not in instances:
                parities.append(None)
                continue
            connections = instances[name][1]
            kind, source, inverters, _ = trace_back(connections.get("SI", ""), drivers, instances)
            if (kind, source) != previous:
                problems.append(f"chain {chain} position {position}: {name} SI comes from {kind} {source}, "
                                f"listed after {previous[1]}")
            kind, source, _, gates = trace_back(connections.get("CLK", ""), drivers, instances, clock=True)
            if (kind, source) != ("port", clock):
                problems.append(f"chain {chain} position {position}: {name} is clocked from {kind} {source}")
            if connections.get("SE") is None or trace_back(connections["SE"], drivers, instances)[:3] != \
                    ("port", "scan_en", 0):
                problems.append(f"chain {chain} position {position}: {name} SE is not scan_en")
            parity ^= inverters ^ (position > 0)
            parities.append(parity)
            inverting_hops += inverters % 2
            gated += gates > 0
            previous = ("flop", name)
        kind, source, inverters, _ = trace_back(f"scan_out[{chain}]", drivers, instances)
        if (kind, source) != previous:
            problems.append(f"chain {chain}: scan_out comes from {kind} {source}, listed last is {previous[1]}")
        output_parity = parity ^ 1 ^ inverters
        expected[chain] = (clock, order, parities, output_parity, inverting_hops + inverters % 2, gated)
    clock_gates = sorted(name for name, (master, _) in instances.items() if master.startswith("ICG"))
    for name in clock_gates:
        if trace_back(instances[name][1].get("SE", ""), drivers, instances)[:3] != ("port", "scan_en", 0):
            problems.append(f"clock gate {name} SE is not scan_en")
    for problem in problems[:20]:
        print("SCAN FAIL " + problem)
    if len(problems) > 20:
        print(f"SCAN FAIL and {len(problems) - 20} more")

    # random shift pattern per chain, and the flops read at eight cycles once every chain is full
    longest = max(len(entry[1]) for entry in expected.values())
    peeks = range(longest + 3, longest + 11)
    cycles = 2 * longest + 32
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "scan_in.hex", "w") as output:
        for cycle in range(cycles):
            output.write("%04x\n" % sum(pattern[chain][cycle] << chain for chain in range(CHAINS)))
    probed = [(chain, position, name) for chain, entry in expected.items() for position, name in enumerate(entry[1])
              if name in instances]
    with open(work / "scan_probes.svh", "w") as output:
        output.write(f"localparam int CYCLES = {cycles};\nlocalparam int FIRST_PEEK = {peeks[0]};\n"
                     f"localparam int LAST_PEEK = {peeks[-1]};\n\n")
        output.write("task automatic show_probes(int cycle);\n")
        for chain, position, name in probed:
            output.write(f'  $display("PROBE %0d {chain} {position} %b", cycle, dut.{escaped(name)}.QN);\n')
        for name in clock_gates:
            output.write(f'  $display("GATE %0d {name} %b", cycle, dut.{escaped(name)}.gate.open);\n')
        output.write("endtask\n")

    # simulation
    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_shift_tb", "-I", str(work),
         *map(str, models), str(arguments.netlist), str(ROOT / "tests/scan_shift_tb.sv")], work / "compile.log",
        arguments.timeout)
    simulate_started = time.time()
    run(["vvp", "-n", str(work / "scan.vvp"), f"+vectors={work / 'scan_in.hex'}"], work / "simulate.log",
        arguments.timeout)
    finished = time.time()

    outputs = {}
    probes = {}
    closed = set()
    for line in (work / "simulate.log").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"]:
            outputs[int(fields[1])] = fields[2]
        elif fields[:1] == ["PROBE"]:
            probes[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]
        elif fields[:1] == ["GATE"] and fields[3] != "1":
            closed.add(fields[2])
    if len(outputs) != cycles or len(probes) != len(probed) * len(peeks):
        raise CheckError(f"simulation gave {len(outputs)} of {cycles} cycles and {len(probes)} of "
                         f"{len(probed) * len(peeks)} flop reads, {work / 'simulate.log'}")
    if closed:
        problems.append("closed clock gates")
        print(f"SCAN FAIL {len(closed)} of {len(clock_gates)} clock gates not open in shift, "
              f"{', '.join(sorted(closed)[:3])}")

    # scan_out against the pattern delayed by the listed length, and each flop against its place in the list
    def observed(chain, cycle):
        return outputs[cycle][CHAINS - 1 - chain]

    for chain in range(CHAINS):
        clock, order, parities, output_parity, inverting, gated = expected[chain]
        length = len(order)
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if observed(chain, cycle) != str(pattern[chain][cycle - length + 1] ^ output_parity)]
        misplaced = []
        for position, name in enumerate(order):
            if parities[position] is None:
                continue
            reads = [probes[(cycle, chain, position)] for cycle in peeks]
            wanted = [str(pattern[chain][cycle - position] ^ parities[position] ^ 1) for cycle in peeks]
            if reads != wanted:
                misplaced.append(f"position {position} {name} read {''.join(reads)}, expected {''.join(wanted)}")
        summary = (f"chain {chain:2d} {clock:4s} length {length:4d}, {inverting} hops with an inverter, "
                   f"{gated} flops behind clock gates")
        if not wrong and not misplaced:
            print(f"SCAN {summary}, {cycles - length + 1} bits out as shifted in, every flop in its place")
            continue

        # the shift delay that fits what came out, if any
        fits = []
        for delay in range(1, cycles - 16):
            for inversion in (0, 1):
                if all(observed(chain, cycle) == str(pattern[chain][cycle - delay + 1] ^ inversion)
                       for cycle in range(delay - 1, cycles)):
                    fits.append(f"{delay}{' inverted' if inversion != output_parity else ''}")
        seen = "no length fits the output" if not fits else "the output fits length " + " or ".join(fits)
        problems.append(f"chain {chain}")
        print(f"SCAN FAIL {summary}: {len(wrong)} wrong scan_out bits, {seen}, {len(misplaced)} flops out of place")
        for text in misplaced[:3]:
            print(f"  {text}")

    print(f"SCAN time {compile_started - started:.0f} s models and setup, {simulate_started - compile_started:.0f} s "
          f"compile, {finished - simulate_started:.0f} s simulation of {cycles} cycles")
    if problems:
        print(f"SCAN FAIL {len(problems)} problems")
        return 1
    print(f"SCAN PASS {CHAINS} chains, {len(probed)} flops, {len(clock_gates)} clock gates open")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)
