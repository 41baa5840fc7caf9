#!/usr/bin/env python3
"""Finds the nets of a layout netlist that carry a given function of some registers.

The netlist is simulated on random values of every register output, port and macro output, with the cells'
functions from the kit's Liberty files, several thousand vectors at once. A net matches when it equals the
function, or its complement, on every vector. The metal-only ECO uses it to find the base's nets that it
can tap (eco/history_invalid.tcl).

    net_function.py NETLIST --var valid='u_reproject/input_valid$_SDFF_PP0_' ... --find 'take=valid & start'

A variable is a register (its stored value, the complement of its QN) or a port. A function is a Python
expression over the variables, with &, |, ^ and ~, and eq(NAME0 NAME1 ..., VALUE) for a bus compare.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

SEQUENTIAL = ("ICG", "DHL", "DLL", "SDF", "DFF")


def liberty_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell \((\w+)\) \{", text))
        for index, cell in enumerate(cells):
            body = text[cell.end(): cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            pins = {}
            for pin in re.finditer(r"pin \((\w+)\)\s*\{", body):
                following = body[pin.end(): pin.end() + 4000]
                match = re.match(r"[^{}]*?function : \"([^\"]+)\"", following, re.S)
                if match:
                    pins[pin.group(1)] = match.group(1)
            functions[cell.group(1)] = pins
    if not functions:
        sys.exit(f"net_function.py: no Liberty files in {folder}")
    return functions


def python_of(expression):
    text = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text).strip()


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1):
                ports.update(f"{name}[{i}]" for i in range(int(match.group(2)), int(match.group(1)) + 1))
            else:
                ports.add(name)
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit(f"net_function.py: no cells in {path}")
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib/NLDM"))
    parser.add_argument("--var", action="append", default=[], help="NAME=REGISTER or NAME=port:PORT")
    parser.add_argument("--find", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    width = args.vectors
    mask = (1 << width) - 1

    functions = liberty_functions(args.liberty)
    cells, ports = read_netlist(args.netlist)
    outputs_of = {}
    sources = set(ports)
    constants = {}
    gates = []
    driver = {}
    for master, name, pins in cells:
        function = functions.get(master)
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            for net in pins.values():
                constants[net] = mask if master.startswith("TIEHI") else 0
            continue
        if function is None or master.startswith(SEQUENTIAL):
            outputs_of[name] = pins
            for pin, net in pins.items():
                if pin in ("Q", "QN", "GCLK") or (function is None and pin not in ("clk", "CLK")):
                    sources.add(net)
            continue
        code = {pin: compile(python_of(text), master, "eval") for pin, text in function.items() if pin in pins}
        gates.append((pins, code, [pin for pin in pins if pin not in function]))
        for pin in code:
            driver[pins[pin]] = len(gates) - 1

    # variables
    values = {}
    variables = {}
    for item in args.var:
        name, _, what = item.partition("=")
        bits = random.getrandbits(width)
        if what.startswith("port:"):
            values[what[5:]] = bits
        else:
            if what not in outputs_of or "QN" not in outputs_of[what]:
                sys.exit(f"net_function.py: no register {what}")
            values[outputs_of[what]["QN"]] = ~bits & mask
        variables[name] = bits

    # order of evaluation
    users = {}
    waiting = []
    for index, (pins, code, inputs) in enumerate(gates):
        count = 0
        for pin in inputs:
            source = driver.get(pins[pin])
            if source is not None:
                users.setdefault(source, []).append(index)
                count += 1
        waiting.append(count)
    ready = [index for index, count in enumerate(waiting) if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for user in users.get(index, ()):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(gates):
        print(f"net_function.py: {len(gates) - len(order)} gates in loops are left out", file=sys.stderr)

    for net in sources:
        values.setdefault(net, random.getrandbits(width))
    values.update(constants)
    for index in order:
        pins, code, inputs = gates[index]
        v = {pin: values.get(pins[pin], 0) for pin in inputs}
        for pin, compiled in code.items():
            values[pins[pin]] = eval(compiled) & mask

    def eq(names, value):
        result = mask
        for bit, name in enumerate(names.split()):
            result &= variables[name] if (value >> bit) & 1 else ~variables[name] & mask
        return result

    for item in args.find:
        name, _, expression = item.partition("=")
        target = eval(expression, {"eq": eq}, dict(variables)) & mask
        ones = bin(target).count("1")
        if ones in (0, width):
            sys.exit(f"net_function.py: {name} is constant on these vectors")
        same = sorted(net for net, value in values.items() if value == target)
        complement = sorted(net for net, value in values.items() if value == ~target & mask)
        print(f"FIND {name}: {ones} of {width} vectors at 1; nets {' '.join(same) or 'none'}; "
              f"complement {' '.join(complement) or 'none'}")


if __name__ == "__main__":
    main()
