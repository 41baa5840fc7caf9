#!/usr/bin/env python3
"""Puts the wiring of the named nets from one DEF into another.

The metal-only ECO routes its touched nets in a session where every other net is held as special wiring
(flow/metal_eco_route.tcl). The result is the first DEF, in which every other net keeps the base's wiring
as written, with the touched nets' entries taken from the routed DEF.
"""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Entries of the NETS section: name -> (first line, last line), with the section's bounds."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit("def_splice.py: no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"def_splice.py: unexpected line {index + 1} in NETS: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"def_splice.py: net {match.group(1)} does not end")
        entries[plain(match.group(1))] = (first, index)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose other nets are kept as they are")
    parser.add_argument("routed", help="DEF with the routed nets")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("out")
    args = parser.parse_args()
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replace = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"def_splice.py: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        text = routed[first:last + 1]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"def_splice.py: net {name} has no routing in the routed DEF")
        replace[base_entries[name][0]] = (base_entries[name][1], text)
    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"DEF splice: {len(replace)} nets from {args.routed}, {len(base_entries) - len(replace)} kept")


if __name__ == "__main__":
    main()
