#!/usr/bin/env python3
"""Gate-level run inputs: cell wrappers and chain probes."""

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"


# Exit 1 for a chain list that does not match the netlist, 2 for input that cannot be used
def mismatch(message):
    print(f"chains: {message}")
    sys.exit(1)


def unusable(message):
    print(message)
    sys.exit(2)


# Read the ports of every RVT model in the kit
def kit_ports(kit_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name = match.group(1)
            if not name.endswith(KIT_SUFFIX):
                continue
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            cells[name[: -len(KIT_SUFFIX)]] = [(port, directions.get(port, "input")) for port in ports]
    return cells


# List the cells that the netlists use, and whether they have pins
def netlist_cells(paths):
    used = {}
    for path in paths:
        if not os.path.isfile(path):
            unusable(f"cells: no netlist {path}")
        for name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*(\S?)", open(path).read(), re.M):
            used[name] = used.get(name, False) or pins not in ("", ")")
    return used


def write_cells(args):
    kit = kit_ports(args.kit)
    if not kit:
        unusable(f"cells: no kit models found in {args.kit}")

    # Leave out the cells that the project models itself
    own = set()
    for path in args.own:
        own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    lines = ["// Netlist cells mapped onto the kit's RVT models", "`timescale 1ns/10ps", ""]
    wrapped = 0
    empty = 0
    for name, has_pins in sorted(netlist_cells(args.netlist).items()):
        if name in own:
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "", name)

        # Physical cells without pins have no kit model and get an empty module
        if base not in kit:
            if has_pins:
                unusable(f"cells: no kit model for {name}")
            lines += [f"module {name};", "endmodule", ""]
            empty += 1
            continue

        ports = kit[base]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});" if ports else f"module {name};")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {base}{KIT_SUFFIX} model ({connections});", "endmodule", ""]
        wrapped += 1
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"cells: {wrapped} wrappers and {empty} empty cells written to {args.output}")


# Read the chain file: a header line a chain, then its flops in shift order
def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"number": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0])
        else:
            unusable(f"chains: flop before the first chain header in {path}")
    return chains


# Break the chain list as a test case says
def apply_edit(chains, case):
    for line in open(case):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        chain = chains[int(fields[1])]
        if fields[0] == "swap":
            first, second = int(fields[2]), int(fields[3])
            flops = chain["flops"]
            flops[first], flops[second] = flops[second], flops[first]
            print(f"chains: case swaps positions {first} and {second} of chain {fields[1]}")
        elif fields[0] == "move":
            position, target, target_position = int(fields[2]), chains[int(fields[3])], int(fields[4])
            target["flops"].insert(target_position, chain["flops"].pop(position))
            chain["length"] -= 1
            target["length"] += 1
            print(f"chains: case moves position {position} of chain {fields[1]} to position {target_position} of chain {fields[3]}")
        else:
            unusable(f"chains: unknown edit '{line}' in {case}")


def port_index(name, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
    if not match:
        mismatch(f"'{name}' is not a bit of {port}")
    return int(match.group(1))


def write_probes(args):
    if not os.path.isfile(args.chains):
        unusable(f"chains: no chain file {args.chains}")
    chains = read_chains(args.chains)
    if args.case:
        apply_edit(chains, args.case)

    # Check every header against its list
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            mismatch(f"chain {chain['number']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
        if port_index(chain["scan_in"], "scan_in") != chain["number"] or \
                port_index(chain["scan_out"], "scan_out") != chain["number"]:
            mismatch(f"chain {chain['number']} is not on its own scan_in and scan_out bit")

    # Every scan flop of the netlist must sit in exactly one chain, and no other flop may be left
    if not os.path.isfile(args.netlist):
        unusable(f"chains: no netlist {args.netlist}")
    text = open(args.netlist).read()
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width or int(width.group(1)) + 1 != len(chains):
        mismatch(f"{len(chains)} chains for a scan_in of {int(width.group(1)) + 1 if width else 0} bits")
    if sorted(chain["number"] for chain in chains) != list(range(len(chains))):
        mismatch("chain numbers are not 0 to the chain count")
    # A scan flop whose QN drives nothing is a spare and may stay out of the chains
    scan_flops = set()
    spares = 0
    for name, pins in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if ".QN(" in pins:
            scan_flops.add(name.lstrip("\\"))
        else:
            spares += 1
    other_flops = re.findall(r"^\s*((?:DFF|SDFL|DHL|DLL)\w+)\s+(\S+)", text, re.M)
    listed = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        mismatch(f"{len(listed) - len(set(listed))} flops are listed twice")
    if set(listed) != scan_flops:
        missing = sorted(scan_flops - set(listed))
        unknown = sorted(set(listed) - scan_flops)
        mismatch(f"{len(missing)} scan flops in no chain {missing[:3]}, {len(unknown)} listed flops not in the netlist {unknown[:3]}")
    if other_flops:
        mismatch(f"{len(other_flops)} flops are not scan flops, first {other_flops[0][1]} ({other_flops[0][0]})")
    print(f"chains: the {len(listed)} listed flops are the scan flops of {args.netlist}, with {spares} unconnected spares left out")

    # Write lengths and one probe a flop in shift order
    flop_total = sum(len(chain["flops"]) for chain in chains)
    lines = [f"localparam int CHAIN_COUNT = {len(chains)};",
             f"localparam int FLOP_COUNT = {flop_total};",
             "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" +
             ", ".join(str(chain["length"]) for chain in sorted(chains, key=lambda c: c["number"])) + "};",
             "",
             "function automatic void sample_flops(ref logic flop_qn [FLOP_COUNT]);"]
    index = 0
    for chain in sorted(chains, key=lambda c: c["number"]):
        for flop in chain["flops"]:
            name = flop.replace("\\", "")
            lines.append(f"  flop_qn[{index}] = u_lsu.\\{name} .QN;")
            index += 1
    lines.append("endfunction")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    lengths = [chain["length"] for chain in chains]
    print(f"chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {flop_total} probes written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--own", action="append", default=[])
    cells.add_argument("--netlist", action="append", required=True)
    cells.add_argument("output")
    cells.set_defaults(run=write_cells)

    probes = commands.add_parser("chains")
    probes.add_argument("--case")
    probes.add_argument("--netlist", required=True)
    probes.add_argument("chains")
    probes.add_argument("output")
    probes.set_defaults(run=write_probes)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
