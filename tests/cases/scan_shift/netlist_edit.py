"""Edits of a netlist's pins, for the damaged cases of the scan shift check"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift  # noqa: E402


class Netlist:
    def __init__(self, path, top="pac_slice"):
        with open(path) as file:
            self.text = file.read()
        modules, summaries, _ = scan_shift.trace_design([path], top)
        self.module = modules[top]
        self.chains = summaries[top].members

    def chain(self, index):
        return self.chains[f"scan_in[{index}]"]

    def instances(self, pattern):
        return [name for cell, name, _ in self.module.instances if re.match(pattern, cell)]

    def span(self, instance, pin):
        start = re.search(re.escape(instance) + r"\s+\(", self.text)
        if start is None:
            sys.exit(f"netlist edit: no instance {instance}")
        end = self.text.index(";", start.end())
        connection = re.compile(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)").search(self.text, start.end(), end)
        if connection is None:
            sys.exit(f"netlist edit: {instance} has no pin {pin}")
        return connection.span(1)

    def pin(self, instance, pin):
        first, last = self.span(instance, pin)
        return self.text[first:last]

    def connect(self, instance, pin, net):
        first, last = self.span(instance, pin)
        self.text = self.text[:first] + net + self.text[last:]
        print(f"netlist edit: {instance}/{pin} now on {net}")

    def write(self, path):
        with open(path, "w") as file:
            file.write(self.text)


def main(damage):
    netlist = Netlist(sys.argv[1])
    damage(netlist)
    netlist.write(sys.argv[2])
