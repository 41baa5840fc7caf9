#!/usr/bin/env python3
# Power, cells, buffer trees, wire length and hold cells of a routed layout, as reStructuredText tables

import argparse
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict


class ReadError(Exception):
    pass


def fail(message):
    raise ReadError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def leaf(name):
    return name.rsplit("/", 1)[-1]


def name_prefix(name):
    match = re.match(r"[A-Za-z_]*", leaf(name))
    return match.group(0).rstrip("_")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# LEF masters

def read_lefs(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        properties = False
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    current = {"size": None, "outputs": set(), "inputs": set(), "class": None}
                    masters[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: cannot read SIZE")
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and current["class"] is None:
                    current["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        current["outputs"].add(pin)
                    elif words[1] == "INPUT":
                        current["inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF master {name} has no SIZE")
    return masters


# DEF

def read_components(path):
    """Instance name to master, from the COMPONENTS section only."""
    components = {}
    declared = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split()
                if len(words) < 3:
                    fail(f"{path}:{number}: cannot read component")
                components[unescape(words[1])] = words[2]
        else:
            fail(f"{path}: no COMPONENTS section, or it does not end")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_length(words, start, where, per_layer):
    """Sum the wire of one routed path (ROUTED/NEW LAYER ...), in DEF units."""
    layer = words[start]
    index = start + 1
    previous = None
    length = 0
    via_seen = False
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{where}: cannot read point {' '.join(values)}")
            if via_seen:
                fail(f"{where}: a point follows a via inside one path")
            if previous is None:
                point = (int(values[0]), int(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(":
                fail(f"{where}: cannot read RECT")
            index = words.index(")", index) + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("NEW", "+", ";"):
            break
        elif word == "VIRTUAL":
            fail(f"{where}: VIRTUAL points are not read")
        else:
            via_seen = True
            index += 1
    per_layer[layer] += length
    return length, index


def read_def(path):
    design = {"units": None, "components": {}, "ports": {}, "nets": []}
    section = None
    declared = {}
    net = None
    header_done = False
    per_layer = Counter()
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path}:{number}"
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                        declared[name] = int(line.split()[1])
                        current = None
                continue
            if line.startswith("END " + section):
                if section == "NETS" and net is not None:
                    fail(f"{where}: net {net['name']} does not end")
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if len(words) < 3:
                        fail(f"{where}: cannot read component")
                    design["components"][unescape(words[1])] = words[2]
            elif section == "PINS":
                words = stripped.split()
                if stripped.startswith("- "):
                    current = unescape(words[1])
                    design["ports"][current] = None
                if current is not None and "DIRECTION" in words:
                    design["ports"][current] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "-" and net is None:
                    net = {"name": unescape(words[1]), "pins": [], "length": 0, "use": None}
                    header_done = False
                    index = 2
                elif net is None:
                    fail(f"{where}: text outside a net")
                else:
                    index = 0
                while index < len(words):
                    word = words[index]
                    if word == ";":
                        design["nets"].append(net)
                        net = None
                        index += 1
                        if index != len(words):
                            fail(f"{where}: text after the end of a net")
                        break
                    if not header_done and word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            fail(f"{where}: cannot read a pin of net {net['name']}")
                        owner = words[index + 1]
                        net["pins"].append((None if owner == "PIN" else unescape(owner),
                                            unescape(words[index + 2])))
                        index += 4
                    elif word == "+":
                        header_done = True
                        keyword = words[index + 1] if index + 1 < len(words) else ""
                        if keyword in ROUTE_STARTS:
                            length, index = route_length(words, index + 2, where, per_layer)
                            net["length"] += length
                        elif keyword == "USE":
                            net["use"] = words[index + 2]
                            index += 3
                        else:
                            index += 2
                            while index < len(words) and words[index] not in ("+", ";"):
                                index += 1
                    elif word == "NEW" and header_done:
                        length, index = route_length(words, index + 1, where, per_layer)
                        net["length"] += length
                    else:
                        fail(f"{where}: cannot read '{word}' in net {net['name']}")
    if design["units"] is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for name, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if name not in declared:
            fail(f"{path}: no {name} section")
        if declared[name] != len(design[key]):
            fail(f"{path}: {name} declares {declared[name]}, {len(design[key])} read")
    for port, direction in design["ports"].items():
        if direction is None:
            fail(f"{path}: port {port} has no DIRECTION")
    design["layer_length"] = per_layer
    return design


# other inputs

def read_power(path):
    power = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} columns, expected 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the power figures")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_report(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "wire_length_um", "placed_cells"]
    needed += [f"wire_length_M{layer}_um" for layer in range(1, 10)]
    for key in needed:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} missing")
    return figures


def read_limits(path):
    try:
        with open(path, "rb") as text:
            limits = tomllib.load(text)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{path}: no [power] macro_mw")
    return macro_mw


def read_synthesis(netlist_path, results_path):
    """Flat instance names of the synthesized netlist, and the count that synthesis reports."""
    modules = {}
    current = None
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open_text(netlist_path) as text:
        for line in text:
            if line.startswith("module "):
                name = re.match(r"module\s+([\w$\\]+)", line)
                if name is None:
                    fail(f"{netlist_path}: cannot read '{line.strip()}'")
                current = modules.setdefault(name.group(1), [])
            elif line.startswith("endmodule"):
                current = None
            elif current is not None and line.endswith("(\n"):
                match = instance.match(line)
                if match is None:
                    fail(f"{netlist_path}: cannot read '{line.strip()}'")
                current.append((match.group(1), unescape(match.group(2))))
    if not modules:
        fail(f"{netlist_path}: no modules")
    instantiated = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"{netlist_path}: {len(tops)} top modules")
    names = {}

    def flatten(module, path):
        for cell, name in modules[module]:
            full = path + name
            if cell in modules:
                flatten(cell, full + "/")
            else:
                names[full] = cell

    flatten(tops[0], "")
    reported = None
    with open_text(results_path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                reported = int(words[1])
    if reported is None:
        fail(f"{results_path}: no 'cells' line")
    return names, reported


def read_macro_clock_energy(path):
    """Rise and fall energy of the clk pin and whether it has a 'when' condition."""
    with open_text(path) as text:
        content = text.read()
    # energy tables are in pJ only with these units
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", content) \
            or not re.search(r"voltage_unit\s*:\s*\"1V\"", content):
        fail(f"{path}: units are not 1 pF and 1 V")
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", content)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", content)
    if cell is None or pin is None:
        fail(f"{path}: no cell or clk pin")
    depth = 0
    for index in range(pin.end() - 1, len(content)):
        if content[index] == "{":
            depth += 1
        elif content[index] == "}":
            depth -= 1
            if depth == 0:
                break
    block = content[pin.end():index]
    energies = {}
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
        if match is None:
            fail(f"{path}: clk pin has no {kind}")
        values = [float(value) for value in match.group(1).split(",")]
        if max(values) != min(values):
            fail(f"{path}: clk {kind} depends on the slew, which is not read here")
        energies[kind] = values[0]
    return cell.group(1), energies, "when" in block


def read_activity(path, pins):
    wanted = {pin: None for pin in pins}
    pattern = re.compile(r'set "[^"(]*\(([^)]*)\)" \{(\S+) (\S+)\}')
    with open_text(path) as text:
        for line in text:
            if "u_macro" not in line and "_clk" not in line:
                continue
            match = pattern.match(line)
            if match and match.group(1) in wanted:
                wanted[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [pin for pin, value in wanted.items() if value is None]
    if missing:
        fail(f"{path}: no activity for {', '.join(missing[:3])}")
    return wanted


# tables

def table(header, rows, title=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = []
    if title:
        out += [title, "~" * len(title), ""]
    out.append(rule)
    out.append("  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip())
    out.append(rule)
    for row in cells[1:]:
        out.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def count(value):
    return f"{value:,}"


def mw(value):
    return f"{value:,.2f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def literal(name):
    return f"``{name}``"


# analysis

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "HB", "CKINV")
MACRO_CLOCK = ("macro_clock", "macro_group", "macro_feed", "macro_relay")


def kind_of(master, masters):
    if master.startswith(PHYSICAL):
        return "physical"
    if masters[master]["class"] == "BLOCK":
        return "macro"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(SEQUENTIAL):
        return "register"
    if master.startswith(BUFFERS):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Breakdown of a routed layout into reStructuredText tables.")
    parser.add_argument("--def", dest="def_path", required=True, help="final routed DEF")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--limits", required=True, help="limits TOML with [power] macro_mw")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--synth-results", required=True, help="synthesis results.txt")
    parser.add_argument("--stage", nargs="*", default=[], metavar="STEP=DEF",
                        help="earlier stage DEFs in flow order; a cell counts for the first step it appears in")
    parser.add_argument("--final-step", default="routed ECO", help="step name of cells first seen in --def")
    parser.add_argument("--activity", help="workload activity of sign-off, for the macro enables")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="macro Liberty files")
    parser.add_argument("--top", type=int, default=25, help="rows of the buffer tree table")
    args = parser.parse_args()
    if args.activity and not args.macro_lib:
        parser.error("--activity needs --macro-lib")

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    power = read_power(args.power)
    figures = read_report(args.report)
    macro_mw = read_limits(args.limits)
    synthesized, synthesis_reported = read_synthesis(args.synth_netlist, args.synth_results)
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item}: expected STEP=DEF")
        step, path = item.split("=", 1)
        present = read_components(path)
        unknown = sorted({master for master in present.values() if master not in masters})
        if unknown:
            fail(f"{path}: masters {', '.join(unknown[:3])} are not in the LEFs")
        stages.append((step, present))

    components = design["components"]
    for name, master in components.items():
        if master not in masters:
            fail(f"master {master} of {name} is not in the LEFs")
    scale = design["units"]
    out = []

    # names shared by the DEF and the power table
    missing = [name for name in components if name not in power]
    extra = [name for name in power if name not in components]
    if missing or extra:
        fail(f"power table and DEF differ: {len(missing)} instances lack power "
             f"(such as {missing[:2]}), {len(extra)} are not in the DEF (such as {extra[:2]})")
    for name, master in components.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the DEF but {power[name][0]} in the power table")

    kind = {name: kind_of(master, masters) for name, master in components.items()}
    logic_cells = [name for name in components if kind[name] not in ("physical", "macro")]
    macros = [name for name in components if kind[name] == "macro"]

    # connectivity
    nets = design["nets"]
    ports = design["ports"]
    driver = [None] * len(nets)
    sinks = [[] for _ in nets]
    input_net = {}
    for index, net in enumerate(nets):
        for owner, pin in net["pins"]:
            if owner is None:
                if pin not in ports:
                    fail(f"net {net['name']} names port {pin}, which is not in PINS")
                outgoing = ports[pin] == "INPUT"
            else:
                if owner not in components:
                    fail(f"net {net['name']} names instance {owner}, which is not in COMPONENTS")
                outgoing = pin in masters[components[owner]]["outputs"]
            if outgoing:
                if driver[index] is not None:
                    fail(f"net {net['name']} has two drivers")
                driver[index] = (owner, pin)
            else:
                sinks[index].append((owner, pin))
                if owner is not None:
                    input_net[(owner, pin)] = index
    output_net = {}
    for index, source in enumerate(driver):
        if source is not None and source[0] is not None:
            output_net.setdefault(source[0], []).append(index)

    # clock network: buffers, inverters and clock gates reached from the clock ports
    clock_ports = [port for port in ("gpu_clk", "reg_clk") if port in ports]
    if len(clock_ports) != 2:
        fail("the DEF lacks the gpu_clk or reg_clk port")
    clock_level = {}
    clock_root = {}
    clock_nets = set()
    frontier = []
    for index, source in enumerate(driver):
        if source is not None and source[0] is None and source[1] in clock_ports:
            frontier.append((index, 0, source[1]))
    while frontier:
        index, level, root = frontier.pop()
        if index in clock_nets:
            continue
        clock_nets.add(index)
        for owner, pin in sinks[index]:
            if owner is None:
                continue
            sort = kind[owner]
            if (sort == "buffer") or (sort == "clock gate" and pin == "CLK"):
                if owner in clock_level:
                    fail(f"clock cell {owner} is reached twice")
                clock_level[owner] = level + 1
                clock_root[owner] = root
                for following in output_net.get(owner, []):
                    frontier.append((following, level + 1, root))

    # step of each cell: synthesis, or the first stage it appears in
    unknown = sorted({master for master in synthesized.values() if master not in masters})
    if unknown:
        fail(f"synthesis cells {', '.join(unknown[:3])} are not in the LEFs")
    synthesis_macros = sum(1 for master in synthesized.values() if masters[master]["class"] == "BLOCK")
    if len(synthesized) != synthesis_reported:
        fail(f"flattened netlist has {len(synthesized)} cells, synthesis reports {synthesis_reported}")

    def step_of(name):
        if name in synthesized:
            return "synthesis"
        for step, present in stages:
            if name in present:
                return step
        return args.final_step

    step = {name: step_of(name) for name in components}
    inserted = {name for name in components if step[name] != "synthesis"}

    def group_of(name):
        sort = kind[name]
        if sort == "physical":
            return "tap, decap and filler"
        if sort == "macro":
            return "macros, Liberty"
        if name in clock_level:
            if name_prefix(name) in MACRO_CLOCK:
                return "macro clock buffers"
            if sort == "clock gate":
                return "clock gates"
            if clock_root[name] == "reg_clk":
                return "reg_clk tree"
            return f"gpu_clk tree, level {clock_level[name]}"
        if sort == "clock gate":
            return "clock gates"
        if sort == "register":
            return "registers"
        if name in inserted:
            if sort == "tie":
                return "tie cells"
            return f"inserted {name_prefix(name) or 'unnamed'}*"
        if sort == "buffer":
            return "synthesis buffers and inverters"
        return "synthesis logic"

    group = {name: group_of(name) for name in components}

    # power by group
    group_power = Counter()
    group_switching = Counter()
    group_cells = Counter()
    for name in components:
        group_power[group[name]] += power[name][1][3] * 1e3
        group_switching[group[name]] += power[name][1][1] * 1e3
        group_cells[group[name]] += 1
    liberty_total = sum(values[3] for _, values in power.values()) * 1e3
    macro_masters = Counter(components[name] for name in macros)
    fixed = 0.0
    for master, number in macro_masters.items():
        if master not in macro_mw:
            fail(f"limits give no macro_mw for {master}")
        fixed += number * macro_mw[master]
    total = liberty_total + fixed
    if abs(total - figures["power_mw"]) > 0.1:
        fail(f"power table {liberty_total:.2f} mW and macro figures {fixed:.2f} mW do not make "
             f"the report's {figures['power_mw']:.2f} mW")
    macro_total = group_power["macros, Liberty"] + fixed
    if abs(macro_total - figures["macro_power_mw"]) > 0.1:
        fail(f"macros {macro_total:.2f} mW against the report's {figures['macro_power_mw']:.2f} mW")

    inserted_groups = Counter(group[name] for name in components if group[name].startswith("inserted "))
    small = {name for name, number in inserted_groups.items() if number <= 50}

    def order(name):
        if name == "macros, Liberty":
            return (0, 0)
        if name.startswith("gpu_clk tree"):
            return (2, int(name.rsplit(" ", 1)[1]))
        fixed_order = ["reg_clk tree", "macro clock buffers", "clock gates", "registers"]
        if name in fixed_order:
            return (3 + fixed_order.index(name), 0)
        if name.startswith("inserted "):
            return (10, -group_power[name])
        return (20 + ["synthesis buffers and inverters", "synthesis logic", "tie cells",
                      "tap, decap and filler"].index(name), 0)

    merged_power = Counter()
    merged_switching = Counter()
    merged_cells = Counter()
    for name in group_power:
        key = "inserted, other names" if name in small else name
        merged_power[key] += group_power[name]
        merged_switching[key] += group_switching[name]
        merged_cells[key] += group_cells[name]
    rows = []
    for name in sorted(merged_power, key=lambda key: order(key) if key != "inserted, other names" else (11, 0)):
        if name == "macros, Liberty":
            rows.append([f"macros ({len(macros)}), Liberty", count(merged_cells[name]),
                         mw(merged_power[name]), mw(merged_switching[name]), percent(merged_power[name], total)])
            rows.append(["macros, fixed figure", "", mw(fixed), "", percent(fixed, total)])
            continue
        label = name
        if name.startswith("inserted ") and name.endswith("*"):
            label = "inserted " + literal(name[len("inserted "):])
        rows.append([label, count(merged_cells[name]), mw(merged_power[name]), mw(merged_switching[name]),
                     percent(merged_power[name], total)])
    summed = sum(merged_power.values()) + fixed
    if abs(summed - total) > 0.1:
        fail(f"power rows add up to {summed:.3f} mW, not {total:.3f} mW")
    rows.append(["total", count(len(components)), mw(summed), mw(sum(merged_switching.values())), "100.0%"])
    out.append(table(["group", "cells", "mW", "of it switching", "share"], rows, "Power by group"))
    out.append("Switching is the power of charging the nets that a cell drives, its wire and the pins on it.\n")
    parts = " and ".join(f"{number} x {macro_mw[master]} mW ({master})"
                         for master, number in sorted(macro_masters.items()))
    out.append(f"Fixed macro figure: {parts}, from the limits' [power] section. Macros together: "
               f"{mw(macro_total)} mW, the report's macro_power_mw {mw(figures['macro_power_mw'])}.\n")
    clock_groups = [name for name in merged_power
                    if name.startswith("gpu_clk tree") or name in ("reg_clk tree", "macro clock buffers")]
    clock_sum = sum(merged_power[name] for name in clock_groups)
    out.append(f"Clock tree buffers and inverters, macro clock buffers included: {mw(clock_sum)} mW, "
               f"clock gates {mw(merged_power['clock gates'])} mW. "
               f"The report's clock_power_mw is {mw(figures['clock_power_mw'])}.\n")
    gate_levels = sorted(clock_level[name] for name in clock_level if kind[name] == "clock gate")
    macro_levels = sorted(clock_level[name] for name in clock_level if name_prefix(name) in MACRO_CLOCK)
    unreached = sum(1 for name in components if kind[name] == "clock gate" and name not in clock_level)
    out.append(f"A level counts every buffer, inverter and clock gate from the clock port down to the cell. "
               f"Clock gates sit at levels {gate_levels[0]} to {gate_levels[-1]} "
               f"({unreached} not reached from a clock port), macro clock buffers at levels "
               f"{macro_levels[0]} to {macro_levels[-1]}.\n")
    leftovers = sorted(name for name in small)
    if leftovers:
        out.append("Inserted, other names: " + ", ".join(
            f"{literal(name[len('inserted '):])} ({inserted_groups[name]})" for name in leftovers) + ".\n")
    inserted_in_clock = Counter(name_prefix(name) for name in clock_level
                                if name_prefix(name) in ("load_slew", "rebuffer", "hold", "input", "output"))
    if inserted_in_clock:
        out.append("Repair buffers found on the clock network: " + ", ".join(
            f"{literal(prefix)} {number}" for prefix, number in inserted_in_clock.items()) + ".\n")

    # macro clock pins
    if args.macro_lib:
        energy = {}
        conditional = {}
        for path in args.macro_lib:
            cell, energies, when = read_macro_clock_energy(path)
            energy[cell] = energies
            conditional[cell] = when
        pins = []
        for name in macros:
            dotted = name.replace("/", ".")
            pins += [dotted + ".clk", dotted + ".ce_in"]
        activity = read_activity(args.activity, pins) if args.activity else None
        rows = []
        clock_pin_total = 0.0
        for name in sorted(macros):
            master = components[name]
            if master not in energy:
                fail(f"no --macro-lib for {master}")
            internal = power[name][1][0] * 1e3
            row = [name, master, mw(power[name][1][3] * 1e3), mw(internal)]
            if activity:
                dotted = name.replace("/", ".")
                density = activity[dotted + ".clk"][0]
                clock_pin = (energy[master]["rise_power"] + energy[master]["fall_power"]) / 2 \
                    * 1e-12 * density * 1e3
                clock_pin_total += clock_pin
                row += [mw(clock_pin), f"{activity[dotted + '.ce_in'][1]:.3f}"]
            rows.append(row)
        header = ["macro", "cell", "total mW", "internal mW"]
        if activity:
            header += ["clk pin mW", "ce_in high"]
        out.append(table(header, rows, "Macro power"))
        notes = []
        for cell in sorted(energy):
            notes.append(f"{cell} clk pin: {energy[cell]['rise_power']} pJ rise, "
                         f"{energy[cell]['fall_power']} pJ fall, "
                         + ("with a 'when' condition" if conditional[cell] else "with no 'when' condition"))
        out.append(". ".join(notes) + ".\n")
        if activity:
            out.append(f"Clock pins of the {len(macros)} macros from that energy and the workload's clock "
                       f"toggle rate: {mw(clock_pin_total)} mW.\n")

    # cells by step
    rows = []
    step_order = ["synthesis"] + [name for name, _ in stages] + [args.final_step]
    by_step = defaultdict(Counter)
    area_step = defaultdict(float)
    for name in logic_cells:
        width, height = masters[components[name]]["size"]
        if step[name] == "synthesis":
            label = {"register": "registers", "clock gate": "clock gates", "buffer": "buffers and inverters",
                     "tie": "tie cells"}.get(kind[name], "logic")
        elif kind[name] == "tie":
            label = "tie cells"
        else:
            label = name_prefix(name) or "unnamed"
            if label.startswith("clkbuf"):
                label = "clkbuf"
            label = literal(label + "*")
        by_step[step[name]][label] += 1
        area_step[(step[name], label)] += width * height
    total_cells = 0
    total_area = 0.0
    for step_name in step_order:
        for label, number in by_step[step_name].most_common():
            rows.append([step_name, label, count(number), f"{area_step[(step_name, label)]:,.1f}"])
            total_cells += number
            total_area += area_step[(step_name, label)]
    if total_cells != len(logic_cells):
        fail("cell rows do not add up")
    if total_cells != figures["placed_cells"]:
        fail(f"{total_cells} logic cells against the report's placed_cells {figures['placed_cells']}")
    rows.append(["total", "", count(total_cells), f"{total_area:,.1f}"])
    out.append(table(["step", "cells", "count", "area um2"], rows, "Cells by the step that inserted them"))
    physical = Counter(components[name].split("_")[0].rstrip("x0123456789p") for name in components
                       if kind[name] == "physical")
    macro_area = sum(masters[components[name]]["size"][0] * masters[components[name]]["size"][1]
                     for name in macros)
    kept = sum(1 for name in synthesized if name in components)
    out.append(
        f"Counted: {count(len(components))} components less {count(sum(physical.values()))} tap, "
        f"filler and decap cells ({', '.join(f'{k} {count(v)}' for k, v in sorted(physical.items()))}) "
        f"and {len(macros)} macros ({macro_area:,.1f} um2 by LEF) leave {count(total_cells)}, "
        f"as the report's placed_cells. Synthesis reports {count(synthesis_reported)} cells, "
        f"{synthesis_macros} of them macros, and its netlist flattens to as many; {count(kept)} of them "
        f"are in the final layout.\n")

    # step by step, from the stage DEFs
    if stages:
        rows = []
        previous_logic = {name for name, master in synthesized.items()
                          if kind_of(master, masters) not in ("physical", "macro")}
        rows.append(["synthesis", "", "", count(len(previous_logic))])
        for step_name, present in stages + [(args.final_step, components)]:
            logic = {name for name, master in present.items()
                     if kind_of(master, masters) not in ("physical", "macro")}
            rows.append([step_name, count(len(logic - previous_logic)), count(len(previous_logic - logic)),
                         count(len(logic))])
            previous_logic = logic
        out.append(table(["step", "added", "removed", "logic cells after"], rows,
                         "Logic cells added and removed by each step (stage DEFs)"))

    # buffer trees by root driver
    def is_tree_buffer(name):
        return name is not None and name in inserted and kind[name] == "buffer" and name not in clock_level

    root_of = {}

    def root(name):
        chain = []
        current = name
        while True:
            if current in root_of:
                found = root_of[current]
                break
            chain.append(current)
            pin_in = None
            for pin in masters[components[current]]["inputs"]:
                if (current, pin) in input_net:
                    pin_in = pin
                    break
            if pin_in is None:
                found = ("undriven", current)
                break
            source = driver[input_net[(current, pin_in)]]
            if source is None:
                found = ("undriven", current)
                break
            if is_tree_buffer(source[0]):
                current = source[0]
                continue
            found = source
            break
        for item in chain:
            root_of[item] = found
        return found

    def naming_source(source):
        """A synthesis inverter or buffer on a register or macro output is named by that output."""
        owner, pin = source
        current = source
        while owner is not None and owner != "undriven" and owner not in inserted and kind[owner] == "buffer":
            inputs = [(owner, pin_in) for pin_in in masters[components[owner]]["inputs"]
                      if (owner, pin_in) in input_net]
            if len(inputs) != 1 or driver[input_net[inputs[0]]] is None:
                break
            owner, pin = driver[input_net[inputs[0]]]
            if owner is not None and kind[owner] in ("register", "macro"):
                return (owner, pin), True
        return current, False

    def root_group(source, ports_by_prefix=False):
        owner, pin = naming_source(source)[0]
        if owner == "undriven":
            return "undriven"
        if owner is None:
            if ports_by_prefix:
                return pin.split("_")[0] + "_* ports"
            return "port " + bus(pin)
        sort = kind[owner]
        if sort == "register":
            return bus(owner.split("$")[0])
        if sort == "macro":
            return f"{owner} {bus(pin)}"
        hierarchy = bus(owner.rsplit("/", 1)[0]) + "/" if "/" in owner else ""
        if owner in inserted:
            if sort == "tie":
                return f"{hierarchy}tie cells"
            return f"{hierarchy}{name_prefix(owner)}* cells"
        if sort == "clock gate":
            return f"{hierarchy}clock gate output"
        return f"{hierarchy or 'top '}logic"

    tree_buffers = [name for name in components if is_tree_buffer(name)]
    trees = defaultdict(lambda: {"buffers": 0, "roots": set(), "steps": Counter()})
    named_through = 0
    for name in tree_buffers:
        source = root(name)
        named_through += naming_source(source)[1]
        entry = trees[root_group(source)]
        entry["buffers"] += 1
        entry["roots"].add(source)
        entry["steps"][name_prefix(name)] += 1
    step_columns = ["load_slew", "rebuffer", "hold"]
    rows = []
    ranked = sorted(trees.items(), key=lambda item: -item[1]["buffers"])
    for name, entry in ranked[:args.top]:
        other = entry["buffers"] - sum(entry["steps"][prefix] for prefix in step_columns)
        rows.append([literal(name), count(entry["buffers"]), count(len(entry["roots"]))]
                    + [count(entry["steps"][prefix]) for prefix in step_columns] + [count(other)])
    shown = sum(entry["buffers"] for _, entry in ranked[:args.top])
    rest = ranked[args.top:]
    rest_steps = Counter()
    for _, entry in rest:
        rest_steps.update(entry["steps"])
    rest_buffers = sum(entry["buffers"] for _, entry in rest)
    rows.append([f"other {len(rest)} groups", count(rest_buffers),
                 count(sum(len(entry["roots"]) for _, entry in rest))]
                + [count(rest_steps[prefix]) for prefix in step_columns]
                + [count(rest_buffers - sum(rest_steps[prefix] for prefix in step_columns))])
    all_steps = Counter(name_prefix(name) for name in tree_buffers)
    rows.append(["total", count(len(tree_buffers)), count(sum(len(entry["roots"]) for entry in trees.values()))]
                + [count(all_steps[prefix]) for prefix in step_columns]
                + [count(len(tree_buffers) - sum(all_steps[prefix] for prefix in step_columns))])
    if shown + rest_buffers != len(tree_buffers):
        fail("buffer tree rows do not add up")
    out.append(table(["root driver", "buffers", "trees"] + [literal(p + "*") for p in step_columns] + ["other"],
                     rows, "Inserted buffers by the driver they serve"))
    other_prefixes = Counter(name_prefix(name) for name in tree_buffers if name_prefix(name) not in step_columns)
    out.append("Buffers and inverters inserted by layout off the clock network, walked back through each "
               "other to the first driver that layout did not insert. Other: "
               + ", ".join(f"{literal(prefix + '*')} {count(number)}" for prefix, number in
                           other_prefixes.most_common()) + ".\n")
    root_kinds = Counter()
    for name in tree_buffers:
        owner = root(name)[0]
        if owner is None or owner == "undriven":
            root_kinds["port" if owner is None else "undriven"] += 1
        elif owner in inserted:
            root_kinds[f"{name_prefix(owner)}* {kind[owner]}"] += 1
        else:
            root_kinds[{"buffer": "synthesis buffer or inverter", "logic": "synthesis logic"}.get(
                kind[owner], kind[owner])] += 1
    out.append(f"Of these, {count(named_through)} buffers hang on a synthesis inverter or buffer of a "
               f"register or macro output and are counted for that register or macro.\n")
    out.append("Buffers by the kind of root: " + ", ".join(f"{key} {count(value)}" for key, value in
                                                           root_kinds.most_common()) + ".\n")

    # wire length by net class
    def net_class(index):
        source = driver[index]
        if index in clock_nets:
            return "clock"
        if source is None:
            return "no driver"
        owner, pin = source
        if owner is None:
            if pin in ("scan_en", "test_mode"):
                return f"{pin} tree"
            return "input ports"
        if is_tree_buffer(owner):
            top = root(owner)
            if top[0] is None and top[1] in ("scan_en", "test_mode"):
                return f"{top[1]} tree"
            return f"driven by {name_prefix(owner)}*"
        if owner in inserted:
            return "driven by tie cells" if kind[owner] == "tie" else f"driven by {name_prefix(owner)}*"
        return {"register": "driven by registers", "macro": "driven by macros",
                "clock gate": "driven by clock gates"}.get(kind[owner], "driven by synthesis logic")

    class_length = Counter()
    class_nets = Counter()
    for index, net in enumerate(nets):
        key = net_class(index)
        class_length[key] += net["length"] / scale
        class_nets[key] += 1
    wire_total = sum(class_length.values())
    rows = []
    for key, length in sorted(class_length.items(), key=lambda item: -item[1]):
        label = key
        for prefix in ("driven by ",):
            if key.startswith(prefix) and key.endswith("*"):
                label = prefix + literal(key[len(prefix):])
        rows.append([label, count(class_nets[key]), f"{length:,.0f}", percent(length, wire_total)])
    rows.append(["total", count(len(nets)), f"{wire_total:,.0f}", "100.0%"])
    out.append(table(["nets", "count", "wire um", "share"], rows, "Routed wire by net class"))
    reported = figures["wire_length_um"]
    layer_rows = []
    for layer in range(1, 10):
        name = f"M{layer}"
        mine = design["layer_length"].get(name, 0) / scale
        theirs = figures[f"wire_length_{name}_um"]
        if mine or theirs:
            layer_rows.append([name, f"{mine:,.1f}", f"{theirs:,.1f}", f"{mine - theirs:+,.1f}"])
    layer_rows.append(["total", f"{wire_total:,.1f}", f"{reported:,.1f}", f"{wire_total - reported:+,.1f}"])
    out.append(table(["layer", "DEF um", "report um", "difference"], layer_rows, "Wire length against the report"))

    # hold cells
    hold_cells = [name for name in tree_buffers if name_prefix(name) == "hold"]

    def endpoints(name, seen):
        found = set()
        for index in output_net.get(name, []):
            for owner, pin in sinks[index]:
                if owner is None:
                    found.add("output port")
                elif is_tree_buffer(owner):
                    if owner not in seen:
                        seen.add(owner)
                        found |= endpoints(owner, seen)
                else:
                    sort = kind[owner]
                    if sort == "register":
                        found.add(f"register {pin}")
                    elif sort == "macro":
                        found.add(f"macro {bus(pin)}")
                    elif sort == "clock gate":
                        found.add(f"clock gate {pin}")
                    else:
                        found.add("logic input")
        return found

    by_endpoint = Counter()
    by_root = defaultdict(Counter)
    for name in hold_cells:
        found = endpoints(name, {name})
        key = " and ".join(sorted(found)) if found else "no load"
        by_endpoint[key] += 1
        by_root[root_group(root(name), ports_by_prefix=True)][key] += 1
    rows = [[key, count(number), percent(number, len(hold_cells))] for key, number in by_endpoint.most_common()]
    rows.append(["total", count(len(hold_cells)), "100.0%"])
    out.append(table(["endpoint pins", "hold cells", "share"], rows, "Hold cells by the pins they feed"))
    rows = []
    ranked = sorted(by_root.items(), key=lambda item: -sum(item[1].values()))
    for name, kinds in ranked[:15]:
        rows.append([literal(name), count(sum(kinds.values())),
                     ", ".join(f"{key} {count(value)}" for key, value in kinds.most_common(3))])
    rest = sum(sum(kinds.values()) for _, kinds in ranked[15:])
    rows.append([f"other {len(ranked) - 15 if len(ranked) > 15 else 0} groups", count(rest), ""])
    rows.append(["total", count(len(hold_cells)), ""])
    out.append(table(["root driver", "hold cells", "endpoints"], rows, "Hold cells by root driver"))

    for index, chunk in enumerate(out):
        if "\n" not in chunk.rstrip("\n"):
            out[index] = textwrap.fill(chunk.strip(), width=106, break_on_hyphens=False) + "\n"
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        print(f"recovery_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
