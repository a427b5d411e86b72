#!/usr/bin/env python3
# Chain and crossing tables of the scan shift testbench

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
CELL_PATTERN = re.compile(r"^\s*((?:SDFH|DFF|BUF)\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
CONNECTION_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
CHAIN_PATTERN = re.compile(r"^chain (\d+) (\w+) (\d+) (inverting|non-inverting)$")


def fail(message):
    print(f"FAIL: scan shift simulation, {message}")
    sys.exit(1)


def plain(name):
    # The chain list escapes brackets as the database does (tap_slice\[3\]) and the netlist
    # writes escaped identifiers (\tap_slice[3]), so both lose their backslashes.
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def read_lines(path, what):
    if not path.is_file():
        fail(f"no {what} {path}")
    return path.read_text().splitlines()


def read_chains(path):
    chains = []
    for number, line in enumerate(read_lines(path, "chain list"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_PATTERN.match(line)
        if match:
            index, clock, length, inversion = match.groups()
            if int(index) != len(chains):
                fail(f"{path}:{number}: chain {index} out of order")
            chains.append({"clock": clock, "length": int(length), "inversion": inversion, "flops": []})
        elif line.startswith("  ") and len(line.split()) == 1 and chains:
            chains[-1]["flops"].append(plain(line.strip()))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")

    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains in {path}, expected {CHAIN_COUNT}")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {index} claims {chain['length']} flops and lists {len(chain['flops'])}")
        odd = chain["length"] % 2 == 1
        if (chain["inversion"] == "inverting") != odd:
            fail(f"chain {index} of {chain['length']} flops is marked {chain['inversion']}")
    return chains


def read_netlist(path):
    scan_flops = {}
    plain_flops = set()
    buffer_input = {}
    cell = None
    for line in read_lines(path, "netlist"):
        match = CELL_PATTERN.match(line)
        if match:
            master, name = match.groups()
            cell = {"master": master, "name": plain(name), "pins": {}}
        if cell is None:
            continue
        for pin, net in CONNECTION_PATTERN.findall(line):
            cell["pins"][pin] = net
        if not line.rstrip().endswith(");"):
            continue
        if cell["master"].startswith("SDFH"):
            scan_flops[cell["name"]] = cell["pins"]
        elif cell["master"].startswith("DFF"):
            plain_flops.add(cell["name"])
        elif "A" in cell["pins"] and "Y" in cell["pins"]:
            buffer_input[cell["pins"]["Y"]] = cell["pins"]["A"]
        cell = None
    return scan_flops, plain_flops, buffer_input


# Net behind a chain of buffers
def source(net, buffer_input):
    for _ in range(len(buffer_input) + 1):
        if net not in buffer_input:
            return net
        net = buffer_input[net]
    fail(f"buffer loop at net {net}")


# The netlist must shift through each chain in the listed order.
def check_order(chains, scan_flops, buffer_input):
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for flop in chain["flops"]:
            pins = scan_flops[flop]
            if "SI" not in pins or "QN" not in pins:
                fail(f"{flop} has no SI or QN connection in the netlist")
            if source(pins["SI"], buffer_input) != previous:
                fail(f"chain {index}: {flop} does not shift from {previous} as listed")
            previous = pins["QN"]
        if source(f"scan_out[{index}]", buffer_input) != previous:
            fail(f"chain {index}: scan_out[{index}] does not follow {chain['flops'][-1]} as listed")


def read_crossings(path):
    crossings = []
    for number, line in enumerate(read_lines(path, "crossing list"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line: {line}")
        name, master, clock, sources = fields
        crossings.append({"name": name, "master": master, "clock": clock, "sources": sources})
    if not crossings:
        fail(f"no crossing flop in {path}")
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--crossings", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    scan_flops, plain_flops, buffer_input = read_netlist(arguments.netlist)
    crossings = read_crossings(arguments.crossings)

    # Every scan flop sits in exactly one chain
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan in the netlist, such as {sorted(plain_flops)[0]}")
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(set(chained)) != len(chained):
        fail("a flop appears twice in the chain list")
    missing = set(chained) - set(scan_flops)
    unchained = set(scan_flops) - set(chained)
    if missing:
        fail(f"{len(missing)} chained flops are not in the netlist, such as {sorted(missing)[0]}")
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    for crossing in crossings:
        if crossing["name"] not in scan_flops:
            fail(f"crossing flop {crossing['name']} is not a scan flop of the netlist")
    check_order(chains, scan_flops, buffer_input)

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "scan_chains.svh", "w") as handle:
        handle.write("// Written by tests/scan/scan_bench.py from the chain list\n")
        handle.write(f"localparam int MAX_CHAIN_LENGTH = {max(chain['length'] for chain in chains)};\n")
        handle.write(f"localparam int FLOP_COUNT = {len(chained)};\n")
        handle.write(f"localparam int CROSSING_COUNT = {len(crossings)};\n\n")
        handle.write("initial begin\n")
        for index, chain in enumerate(chains):
            handle.write(f"  chain_length[{index}] = {chain['length']};\n")
            handle.write(f"  chain_clock[{index}] = \"{chain['clock']}\";\n")
        handle.write("end\n")

    with open(arguments.out / "scan_crossings.svh", "w") as handle:
        handle.write("// Written by tests/scan/scan_bench.py from the crossing list\n")
        handle.write("initial begin\n")
        for index, crossing in enumerate(crossings):
            handle.write(f"  crossing_name[{index}] = \"{crossing['name']} ({crossing['sources']} to {crossing['clock']})\";\n")
        handle.write("end\n\n")
        for index, crossing in enumerate(crossings):
            flop = reference(crossing["name"])
            handle.write(f"always @(sample) check_crossing({index}, {flop}.SI, {flop}.D, {flop}.QN);\n")

    print(f"Scan tables: {len(chains)} chains, {len(chained)} flops, {len(crossings)} crossing flops")


if __name__ == "__main__":
    main()
