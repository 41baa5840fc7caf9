#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with ports made wires and ECO spare flops renamed."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eq_netlist.py: {message}")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ECO flops: flop SIGNAL INSTANCE WHERE
def change_flops(change):
    flops = {}
    for line in open(change):
        words = line.split()
        if words and words[0] == "flop":
            if len(words) != 4:
                fail(f"{change}: unparsed flop line: {line.strip()}")
            flops[words[1]] = words[2]
    return flops


# kept registers of the synthesis: RTL bit -> (instance, output pin, polarity)
def ladder_registers(ladder):
    registers = {}
    for line in open(ladder):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            registers[fields[0]] = (fields[2], fields[3], fields[4])
    return registers


def rename_spare_flops(text, change, ladder, pairs):
    flops = change_flops(change)
    registers = ladder_registers(ladder)
    if not flops:
        fail(f"{change} places no flop")
    unpaired = set(flops) - set(pairs)
    if unpaired:
        fail(f"{change}: no RTL register given for flop {' '.join(sorted(unpaired))}")
    unknown = set(pairs) - set(flops)
    if unknown:
        fail(f"{change} places no flop {' '.join(sorted(unknown))}")

    for signal, register in sorted(pairs.items()):
        spare = flops[signal]
        if register not in registers:
            fail(f"{ladder} keeps no register {register}")
        target, pin, polarity = registers[register]

        # The spare flops are SDFHx1, whose only output is QN, so they hold the register in the sense that
        # synthesis gave it.
        if (pin, polarity) != ("QN", "inverted"):
            fail(f"{register} is {target} with {pin} {polarity}, which the spare flop {spare} does not match")
        if re.search(r"\s" + re.escape(escaped(target)) + r"\s*\(", text):
            fail(f"the netlist already has an instance {target}")
        pattern = re.compile(r"^(\s*SDFHx1_ASAP7_75t_(?:L|R|SL)\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(target) + match.group(2), text)
        if count != 1:
            fail(f"found {count} spare flops named {spare}")
        print(f"eq_netlist.py: {spare} ({signal}) named {target} ({register})")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--eco-change", help="ECO change script, whose flop lines name the spare flops")
    parser.add_argument("--ladder", help="register ladder of the synthesis of the patched RTL")
    parser.add_argument("--eco-register", action="append", default=[], metavar="SIGNAL=REGISTER",
                        help="the RTL register bit that an ECO flop implements")
    arguments = parser.parse_args()
    top, source, target, ports = arguments.top, arguments.source, arguments.target, set(arguments.ports)
    text = open(source).read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        fail(f"{source} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    changed = 0
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text, count=1)
        changed += count
    if changed != len(ports):
        fail(f"found {changed} output declarations for {len(ports)} ports")

    # spare flops of a metal-only ECO
    if arguments.eco_change or arguments.eco_register:
        if not (arguments.eco_change and arguments.ladder and arguments.eco_register):
            fail("--eco-change, --ladder and --eco-register go together")
        pairs = {}
        for pair in arguments.eco_register:
            signal, _, register = pair.partition("=")
            if not register or signal in pairs:
                fail(f"bad --eco-register {pair}")
            pairs[signal] = register
        text = rename_spare_flops(text, arguments.eco_change, arguments.ladder, pairs)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
