#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;")
STITCH = re.compile(r"^scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def display(name):
    return name.lstrip("\\")


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        statement = None
        for line in netlist:
            if statement is None:
                match = INSTANCE.match(line)
                if match is None or match.group(1) in KEYWORDS:
                    assign = ASSIGN.match(line)
                    if assign:
                        cells[f"assign {assign.group(1)}"] = ("assign", {"A": assign.group(2), "X": assign.group(1)})
                    continue
                statement = [match.group(1), match.group(2), line[match.end():]]
            else:
                statement[2] += line
            if line.rstrip().endswith(");"):
                master, name, text = statement
                cells[name] = (master, dict(CONNECTION.findall(text)))
                statement = None
    return cells


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the bench's chain map.")
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", default="", help="flow log with the stitch stage's chain report, or empty to skip")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL: {text}")

    # read cells and their connections
    print(f"scan trace: reading {arguments.netlist}")
    text = Path(arguments.netlist).read_text()
    ports = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", text)
    del text
    if ports is None:
        print("FAIL: the netlist has no scan_in bus")
        return 1
    chain_count = int(ports.group(1)) + 1
    cells = read_netlist(arguments.netlist)
    flops = {name for name, (master, pins) in cells.items() if "SCD" in pins and "SCE" in pins}
    print(f"scan trace: {len(cells)} cells, {len(flops)} scan flops, {chain_count} scan inputs")

    # index the loads that the trace can pass through or stop at
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        if name in flops:
            for pin in ("SCD", "SCE"):
                loads[pins[pin]].append((name, pin))
        elif master == "assign" or BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins:
                loads[pins["A"]].append((name, "A"))

    def follow(net, inverted, stop_pin):
        reached = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out["):
                reached.append(("port", net, inverted))
            for name, pin in loads.get(net, ()):
                master, pins = cells[name]
                if name in flops:
                    if pin == stop_pin:
                        reached.append(("flop", name, inverted))
                    continue
                output = pins.get("X") or pins.get("Y")
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
        return reached

    # walk each chain from its scan input
    chains = []
    owner = {}
    taps = {}
    for chain in range(chain_count):
        members = []
        output_inverted = None
        reached = follow(f"scan_in[{chain}]", False, "SCD")
        while True:
            heads = [item for item in reached if item[0] == "flop"]
            exits = [item for item in reached if item[0] == "port"]
            where = f"after {display(members[-1][0])}" if members else f"at scan_in[{chain}]"
            if len(heads) > 1:
                fault(f"chain {chain} forks {where} into {len(heads)} scan inputs")
                break
            if not heads:
                own_exit = [item for item in exits if item[1] == f"scan_out[{chain}]"]
                if own_exit:
                    output_inverted = own_exit[0][2]
                else:
                    elsewhere = ", ".join(item[1] for item in exits) or "no scan output"
                    fault(f"chain {chain} ends {where} at {elsewhere} after {len(members)} flops")
                break
            if exits:
                fault(f"chain {chain} drives {', '.join(item[1] for item in exits)} {where} and goes on")
            _, name, inverted = heads[0]
            if name in owner:
                fault(f"chain {chain} reaches {display(name)} {where}, already position {owner[name][1]} of chain {owner[name][0]}")
                break
            members.append((name, inverted))
            owner[name] = (chain, len(members))
            pins = cells[name][1]
            reached = []
            if pins.get("Q"):
                taps[name] = (pins["Q"], inverted)
                reached += follow(pins["Q"], inverted, "SCD")
            if pins.get("Q_N"):
                taps.setdefault(name, (pins["Q_N"], not inverted))
                reached += follow(pins["Q_N"], not inverted, "SCD")
            if name not in taps:
                fault(f"chain {chain} stops at {display(name)}, whose output is unconnected")
                break
        chains.append((members, output_inverted))
        ends = f"from {display(members[0][0])} to {display(members[-1][0])}" if members else "empty"
        print(f"scan trace: chain {chain} has {len(members)} flops, {ends}")

    # every scan flop on one chain, every one enabled
    loose = sorted(flops - owner.keys())
    if loose:
        fault(f"{len(loose)} scan flops are on no chain, first {display(loose[0])}")
    enabled = {name for kind, name, inverted in follow("scan_en", False, "SCE") if kind == "flop" and not inverted}
    if flops - enabled:
        fault(f"{len(flops - enabled)} scan flops do not take scan_en on SCE, first {display(sorted(flops - enabled)[0])}")
    lengths = [len(members) for members, _ in chains]
    if max(lengths) - min(lengths) > 1:
        fault(f"chain lengths {', '.join(map(str, lengths))} differ by more than one")

    # compare with the stitch stage's own report
    if arguments.stitch_log:
        reports = {}
        log = Path(arguments.stitch_log)
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                match = STITCH.match(line)
                if match:
                    reports[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
        if len(reports) != chain_count:
            fault(f"{log} reports {len(reports)} of {chain_count} chains")
        for chain, (length, first, last) in sorted(reports.items()):
            members = chains[chain][0] if chain < chain_count else []
            traced = (len(members), display(members[0][0]), display(members[-1][0])) if members else (0, "", "")
            if traced != (length, first, last):
                fault(f"chain {chain} is stitched as {length} flops from {first} to {last}, traced as {traced[0]} from {traced[1]} to {traced[2]}")
        if len(reports) == chain_count and not any("stitched as" in text for text in faults):
            print(f"scan trace: lengths and ends agree with the stitch report in {log}")
    else:
        print("scan trace: no stitch report given, lengths and ends not compared")

    # write the chain report and the bench's map
    flop_count = len(owner)
    longest = max(lengths)
    with open(out / "chains.txt", "w") as report:
        for chain, (members, output_inverted) in enumerate(chains):
            for position, (name, inverted) in enumerate(members, 1):
                report.write(f"{chain} {position} {int(inverted)} {display(name)}\n")
    ordered = [(chain, position, name) for chain, (members, _) in enumerate(chains) for position, (name, _) in enumerate(members, 1)]
    with open(out / "scan_shift_map.memh", "w") as memory:
        for chain, position, name in ordered:
            memory.write(f"{(chain << 20) | (int(taps[name][1]) << 16) | position:08x}\n")
    with open(out / "scan_shift_chains.svh", "w") as header:
        header.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        header.write(f"localparam int FLOP_COUNT = {max(flop_count, 1)};\n")
        header.write(f"localparam int LONGEST = {max(longest, 1)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        inversions = ", ".join(str(int(bool(inverted))) for _, inverted in chains)
        header.write(f"localparam bit OUTPUT_INVERTED [CHAIN_COUNT] = '{{{inversions}}};\n")
        header.write("logic [FLOP_COUNT-1:0] flop_state;\n")
        for index, (chain, position, name) in enumerate(ordered):
            net = taps[name][0]
            reference = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
            header.write(f"assign flop_state[{index}] = {reference};\n")
    print(f"scan trace: {len(chains)} chains of {', '.join(map(str, lengths))} flops, {flop_count} of {len(flops)} scan flops")

    if faults:
        print(f"scan trace: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
