#!/usr/bin/env python3
# Asynchronous reset copy walk

import json
import re
import sys
from collections import defaultdict, deque

# asynchronous set, reset and load pins of the single-bit flip-flops and latches
ASYNC_PINS = ("R", "S", "L")


def is_storage(kind):
    return kind.startswith("$_") and re.search(r"DFF|DLATCH|SR_|FF_", kind) is not None


def is_gate(kind):
    return kind.startswith("$_") and not is_storage(kind)


def bit_label(names, bit):
    return names.get(bit, "net %s" % bit)


def base_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def place(cell):
    source = cell.get("attributes", {}).get("src", "no source line").split("|")[0]
    return re.sub(r"^.*/", "", re.sub(r"\.\d+$", "", source))


def main():
    if len(sys.argv) != 2:
        print("usage: check_reset_copies.py NETLIST.json")
        return 2
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("FAIL: the netlist has %d top modules" % len(tops))
        return 1
    module = tops[0]

    # name every bit by its deepest public name, since the top level only passes the bit on
    names = {}
    ranks = {}
    copies = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
            rank = (-name.count("."), len(label), label)
            if bit not in names or rank < ranks[bit]:
                names[bit] = label
                ranks[bit] = rank
        if net.get("attributes", {}).get("reset_copy"):
            copies[net["bits"][0]] = name
    if not copies:
        print("FAIL: no asynchronous reset copy found")
        return 1
    print("reset_copies: %d asynchronous copies: %s" % (len(copies), ", ".join(sorted(copies.values()))))

    # index the gate inputs by bit
    readers = defaultdict(list)
    storage = []
    gates = 0
    clock_gates = 0
    macros = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        attributes = cell.get("attributes", {})
        if is_gate(kind):
            gates += 1
        elif is_storage(kind):
            storage.append(cell_name)
        elif attributes.get("clock_gate"):
            clock_gates += 1
        elif attributes.get("sram_macro"):
            macros += 1
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                continue
            for bit in bits:
                if not isinstance(bit, str):
                    readers[bit].append((cell_name, pin))
    print("reset_copies: %d gates, %d flip-flops, %d clock gates, %d SRAM macros" %
          (gates, len(storage), clock_gates, macros))
    if clock_gates == 0 or macros == 0:
        print("FAIL: the clock gates or SRAM macros were not marked")
        return 1

    # follow bits forward through gates alone
    def cone(start_bits):
        seen = {}
        queue = deque()
        for bit in start_bits:
            seen[bit] = None
            queue.append(bit)
        while queue:
            bit = queue.popleft()
            for cell_name, _ in readers.get(bit, ()):
                cell = module["cells"][cell_name]
                if not is_gate(cell["type"]):
                    continue
                for out in cell["connections"]["Y"]:
                    if not isinstance(out, str) and out not in seen:
                        seen[out] = bit
                        queue.append(out)
        return seen

    # find the copy of each storage cell from its asynchronous pins
    copy_cones = {bit: cone([bit]) for bit in copies}
    copy_of = {}
    for cell_name in storage:
        connections = module["cells"][cell_name]["connections"]
        for pin in ASYNC_PINS:
            for bit in connections.get(pin, ()):
                for copy_bit, reached in copy_cones.items():
                    if bit in reached:
                        copy_of[cell_name] = copy_bit
    sources = defaultdict(list)
    for cell_name, copy_bit in copy_of.items():
        sources[copy_bit].append(cell_name)
    for copy_bit, name in sorted(copies.items(), key=lambda item: item[1]):
        print("reset_copies: %s resets %d flip-flops" % (name, len(sources[copy_bit])))

    # walk from the output of each flip-flop on a copy to the first storage, clock gate or macro
    offences = defaultdict(set)
    for copy_bit, cells in sources.items():
        for cell_name in cells:
            cell = module["cells"][cell_name]
            source = "%s (%s)" % (base_name(bit_label(names, cell["connections"]["Q"][0])), place(cell))
            reached = cone(cell["connections"]["Q"])
            for bit, parent in reached.items():
                for reader, pin in readers.get(bit, ()):
                    target = module["cells"][reader]
                    kind = target["type"]
                    if is_gate(kind):
                        continue
                    if is_storage(kind):
                        if copy_of.get(reader) == copy_bit:
                            continue
                        sink = "flip-flop %s (%s)" % (base_name(bit_label(names, target["connections"]["Q"][0])),
                                                      place(target))
                    elif target.get("attributes", {}).get("clock_gate"):
                        sink = "clock gate %s pin %s" % (reader, pin)
                    elif target.get("attributes", {}).get("sram_macro"):
                        sink = "SRAM macro %s pin %s" % (reader, pin)
                    else:
                        sink = "cell %s (%s) pin %s" % (reader, kind, pin)

                    # name the public nets on the way back to the source
                    path = []
                    step = bit
                    while step is not None:
                        if step in names:
                            label = base_name(names[step])
                            if not source.startswith(label + " ") and label not in path:
                                path.append(label)
                        step = reached[step]
                    via = " via " + ", ".join(reversed(path)) if path else ""
                    offences[(source, copies[copy_bit], sink)].add(via)

    if offences:
        for (source, copy_name, sink), vias in sorted(offences.items()):
            print("FAIL: %s (reset by %s) reaches %s%s" % (source, copy_name, sink, sorted(vias)[0]))
        sinks = len(set(key[2] for key in offences))
        print("reset_copies: %d paths from asynchronous copies into %d sinks outside them" % (len(offences), sinks))
        return 1
    print("PASS: every flip-flop on an asynchronous reset copy reaches only ports and flip-flops on the same copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
