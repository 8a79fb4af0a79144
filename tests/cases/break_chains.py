#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import read_chain_list, read_netlist


def instance_span(text, name):
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    start = re.search(" " + re.escape(written) + r"\s+\(", text).start()
    return start, text.index(");", start)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    replacement = f".{pin}({net})"
    if f".{pin}(" in block:
        block = re.sub(rf"\.{pin}\((\\\S+ |[^()\s]*)\)", lambda _: replacement, block, count=1)
    else:
        block += f",\n    {replacement}"
    return text[:start] + block + text[end:]


def disconnect(text, name, pin):
    start, end = instance_span(text, name)
    block = re.sub(rf",?\s*\.{pin}\((\\\S+ |[^()\s]*)\)", "", text[start:end], count=1)
    return text[:start] + block + text[end:]


def verilog_net(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    instances = read_netlist(arguments.netlist)
    chains = read_chain_list(arguments.chains)

    def scan_input(chain, position):
        return verilog_net(instances[chains[chain][1][position]][1]["SI"])

    # scan inputs of two flops swapped, chain 4 positions 200 and 350
    first, second = chains[4][1][200], chains[4][1][350]
    swapped = connect(connect(text, first, "SI", scan_input(4, 350)), second, "SI", scan_input(4, 200))
    (out / "swapped.v").write_text(swapped)

    # chain 7 broken at position 300, its scan input left open
    (out / "broken.v").write_text(disconnect(text, chains[7][1][300], "SI"))

    # flops at positions 100 and 400 of chain 2 trade places, so length and inversion stay as listed
    reordered = text
    for position, source in ((100, 400), (400, 100), (101, 401), (401, 101)):
        reordered = connect(reordered, chains[2][1][position], "SI", scan_input(2, source))
    (out / "reordered.v").write_text(reordered)

    # one clock gate's test enable tied low
    gate = sorted(name for name, (master, _) in instances.items() if master.startswith("ICG"))[0]
    (out / "gate_closed.v").write_text(connect(text, gate, "SE", "1'b0"))
    print(f"swapped {first} and {second}, broke {chains[7][1][300]}, reordered {chains[2][1][100]} and "
          f"{chains[2][1][400]}, tied SE low on {gate}")


if __name__ == "__main__":
    main()
