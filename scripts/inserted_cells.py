#!/usr/bin/env python3
"""Cells that the layout flow inserted into a routed top, by kind and by the interface they serve.

Each inserted buffer is followed through its chain of buffers to the logic at both ends, and the
chain is put into a class by the ports and slice pins it reaches.
"""

import argparse
import collections
import re
import sys

KINDS = [("port_buffer_", "port buffers"), ("scan_en_buffer_", "scan enable tree"),
         ("load_slew", "slew and load repair"), ("rebuffer", "setup repair"), ("split", "setup repair"),
         ("hold", "hold repair"), ("clkbuf", "clock tree"), ("clkload", "clock tree")]

# Classes, first match wins: (name, ports, slice pins, spine instances)
CLASSES = [
    ("flush handshakes", r"mem\d_flush_(req|ack)$", None, None),
    ("memory ports", r"mem\d_", r"mem_", None),
    ("scan chains", r"scan_(in|out)\[", r"scan_(in|out)\[", None),
    ("request bus", r"req_", r"in_(valid|ready|mark|line|word|opcode|size|tag|operand|bad)", r"u_req_port\."),
    ("completion columns", r"cpl_", r"out_(valid|ready|data)", r"(gen_column|u_cpl_output)"),
    ("register and undo-log readback", r"ahb_", r"(log_rd_|release_held|drained)", r"(u_regfile|u_ahb_slave|u_flush_seq)\."),
]


def kind_of(name):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return None


def read_def(path):
    masters, nets, pins = {}, {}, collections.defaultdict(list)
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                stripped = line.strip()
                match = re.match(r"- (\S+)", stripped)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    stripped = stripped[match.end():]
                if current is None or stripped.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    continue
                if "+ ROUTED" in stripped:
                    stripped = stripped.split("+ ROUTED")[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    nets[current].append((instance, pin))
                    pins[instance].append((pin, current))
    return masters, nets, pins


def count(def_file, block="pac_slice"):
    """Table of inserted cells {kind: {class: count}}, the other cells and the cells not followed."""
    masters, nets, pins = read_def(def_file)
    if not masters or not nets:
        raise ValueError(f"no components or nets in {def_file}")

    def is_buffer(instance):
        return kind_of(instance) is not None and re.match(r"(BUF|HB|INV)", masters.get(instance, "")) is not None

    def reach(start):
        """Logic pins, ports and block pins at the ends of a net, through inserted buffers."""
        ends = set()
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    ends.add(("port", pin))
                elif masters.get(instance) == block:
                    ends.add(("block", pin))
                elif is_buffer(instance):
                    pending.extend(other_net for other_pin, other_net in pins[instance]
                                   if other_pin != pin and other_pin in ("A", "Y"))
                else:
                    ends.add(("cell", instance))
        return ends

    def class_of(ends):
        for name, port, block_pins, spine in CLASSES:
            for what, text in ends:
                if what == "port" and port and re.match(port, text):
                    return name
                if what == "block" and block_pins and re.match(block_pins, text):
                    return name
        for name, port, block_pins, spine in CLASSES:
            for what, text in ends:
                if what == "cell" and spine and re.match(spine, text):
                    return name
        return "other spine logic"

    table = collections.defaultdict(collections.Counter)
    unknown = 0
    for instance, master in masters.items():
        kind = kind_of(instance)
        if kind is None:
            continue
        if kind == "clock tree":
            table[kind]["clock"] += 1
            continue
        if kind == "scan enable tree":
            table[kind]["scan chains"] += 1
            continue
        net = next((net for pin, net in pins[instance] if pin == "A"), None)
        if net is None:
            unknown += 1
            continue
        ends = reach(net)
        table[kind][class_of(ends)] += 1

    logic = sum(1 for instance in masters if kind_of(instance) is None
                and masters[instance] != block
                and not re.match(r"(FILLER|DECAP|TAP)", masters[instance]))
    return table, logic, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--block", default="pac_slice", help="master of the hardened blocks")
    arguments = parser.parse_args()

    try:
        table, logic, unknown = count(arguments.def_file, arguments.block)
    except (OSError, ValueError) as error:
        print(f"FAIL inserted cells: {error}")
        return 1

    classes = [name for name, *_ in CLASSES] + ["other spine logic", "clock"]
    kinds = sorted(table, key=lambda kind: [k for _, k in KINDS].index(kind))
    width = max(len(name) for name in classes)
    print(f"{'class':{width}s}  " + "  ".join(f"{kind:>22s}" for kind in kinds) + "  total")
    for name in classes:
        counts = [table[kind][name] for kind in kinds]
        if sum(counts):
            print(f"{name:{width}s}  " + "  ".join(f"{count:22d}" for count in counts) + f"  {sum(counts):5d}")
    totals = [sum(table[kind].values()) for kind in kinds]
    print(f"{'total':{width}s}  " + "  ".join(f"{count:22d}" for count in totals) + f"  {sum(totals):5d}")
    print(f"other cells (synthesized logic, flops and tie cells): {logic}")
    if unknown:
        print(f"FAIL inserted cells: {unknown} inserted cells without an input net")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
