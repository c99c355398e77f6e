#!/usr/bin/env python3
import argparse
import re
import sys

FLOATING_NET = "gatesim_floating"


def escaped(instance):
    return "\\" + instance + " " if re.search(r"[^\w$]", instance) else instance


class Netlist:
    def __init__(self, text):
        self.text = text

    def statement(self, instance):
        match = re.search(r"^\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\(", self.text, re.M)
        if not match:
            sys.exit(f"mutate_netlist: instance {instance} not found")
        end = self.text.index(");", match.end())
        return match.start(), end

    def pin(self, instance, pin):
        start, end = self.statement(instance)
        match = re.search(r"\." + pin + r"\((.*?)\)(?=,|\s*$|\s*\))", self.text[start:end + 1], re.S)
        if not match:
            sys.exit(f"mutate_netlist: {instance} has no connection on {pin}")
        return match.group(1)

    def connect(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end + 1]
        new_body, count = re.subn(r"\." + pin + r"\((.*?)\)(?=,|\s*$|\s*\))", lambda _: f".{pin}({net})", body, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"mutate_netlist: {instance} has no connection on {pin}")
        self.text = self.text[:start] + new_body + self.text[end + 1:]
        print(f"mutate_netlist: {instance}.{pin} now on {net.strip()}")

    def add_floating_net(self):
        if FLOATING_NET not in self.text:
            self.text = re.sub(r"^(\s*wire\s)", f" wire {FLOATING_NET};\n\\1", self.text, count=1, flags=re.M)


def chain_members(path, chain):
    members = []
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain:
                members.append(fields[2])
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains")
    parser.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "INDEX"),
                        help="exchange chain elements INDEX and INDEX + 1 (rows of the chain in the chains file)")
    parser.add_argument("--drop", nargs=2, type=int, metavar=("CHAIN", "INDEX"),
                        help="take chain element INDEX out of the shift path")
    parser.add_argument("--float", nargs=2, metavar=("INSTANCE", "PIN"), help="leave a pin undriven")
    parser.add_argument("--bypass-feedthrough", type=int, metavar="BIT", help="skip the first feedthrough stage of one bit")
    args = parser.parse_args()

    with open(args.input) as source:
        netlist = Netlist(source.read())

    if args.swap or args.drop:
        chain, index = args.swap or args.drop
        members = chain_members(args.chains, chain)
        first, second, after = members[index], members[index + 1], members[index + 2]
        if args.swap:
            into_first = netlist.pin(first, "SI")
            into_second = netlist.pin(second, "SI")
            into_after = netlist.pin(after, "SI")
            netlist.connect(second, "SI", into_first)
            netlist.connect(first, "SI", into_after)
            netlist.connect(after, "SI", into_second)
        else:
            netlist.connect(second, "SI", netlist.pin(first, "SI"))
    if args.float:
        netlist.add_floating_net()
        netlist.connect(args.float[0], args.float[1], FLOATING_NET)
    if args.bypass_feedthrough is not None:
        bit = args.bypass_feedthrough
        into_stage1 = netlist.pin(f"u_feedthrough.ft_stage1_q[{bit}]_reg", "D")
        netlist.connect(f"u_feedthrough.ft_stage2_q[{bit}]_reg", "D", into_stage1)

    with open(args.output, "w") as output:
        output.write(netlist.text)


if __name__ == "__main__":
    main()
