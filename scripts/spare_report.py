#!/usr/bin/env python3
"""Spare-cell tables for runs/spare_cells.rst from a cell list of the final layout (scripts/spare_dump.tcl)."""

import argparse
import collections
import csv
import math
import re
import sys

UNITS = [
    ("register port and front end", re.compile(r"^(u_register_port|u_config|u_reproject|u_gpu_reset|u_west_port_reset|u_east_port_reset|u_reg_reset|u_handshake_reset|u_gpu_hold)/")),
    ("fill strip", re.compile(r"^u_fill/")),
    ("window", re.compile(r"^u_window/")),
    ("crossbar and filter field", re.compile(r"^(u_crossbar/|g_lane.*u_filter/)")),
    ("tests and rate select", re.compile(r"^(g_lane.*u_test/|u_rate/)")),
    ("writeback strip", re.compile(r"^u_writeback/")),
]
CHANNEL_SPLIT_UM = 130.0
KINDS = {
    "flop": "scan flop", "flop0": "scan flop", "flop1": "scan flop",
    "nand2": "NAND2", "nor2": "NOR2", "inv0": "inverter", "inv1": "inverter",
    "ao21": "AO21", "oa21": "OA21", "xor2": "XOR2",
    "buf2": "BUFx2", "hold0": "BUFx2", "hold1": "BUFx2", "hold2": "BUFx2", "hold3": "BUFx2",
    "buf4": "BUFx4", "tiehi": "TIEHI", "tielo": "TIELO",
}
KIND_ORDER = ["scan flop", "NAND2", "NOR2", "inverter", "AO21", "OA21", "XOR2", "BUFx2", "BUFx4", "TIEHI", "TIELO"]


def unit_of(name, x):
    for unit, pattern in UNITS:
        if pattern.search(name):
            if unit == "window":
                return "channel A" if x < CHANNEL_SPLIT_UM else "channel B"
            return unit
    return None


def spare_kind(name):
    match = re.match(r"^spare_(pin\d+|[lwe]\d+_(\w+)|pin_(tielo))$", name)
    if not match:
        sys.exit(f"spare_report.py: unexpected spare name {name}")
    if match.group(1).startswith("pin"):
        return "TIELO" if match.group(3) else "BUFx2"
    return KINDS[match.group(2)]


def nearest(points, x, y, grid, size):
    """Manhattan distance to the nearest point, searching grid rings outwards."""
    gx, gy = int(x // size), int(y // size)
    best = math.inf
    ring = 0
    while True:
        for i in range(gx - ring, gx + ring + 1):
            for j in range(gy - ring, gy + ring + 1):
                if max(abs(i - gx), abs(j - gy)) != ring:
                    continue
                for px, py in grid.get((i, j), ()):
                    best = min(best, abs(px - x) + abs(py - y))
        if best <= ring * size or ring > 40:
            return best
        ring += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    args = parser.parse_args()
    logic = []
    spares = []
    with open(args.cells) as handle:
        for row in csv.DictReader(handle):
            x, y, area = float(row["x_um"]), float(row["y_um"]), float(row["area_um2"])
            if row["name"].startswith("spare_"):
                spares.append((row["name"], row["master"], x, y, area))
            else:
                logic.append((row["name"], x, y, area))
    if not spares or not logic:
        sys.exit("spare_report.py: no spare or no logic cells in the list")

    # clusters and their regions
    clusters = collections.defaultdict(list)
    for name, master, x, y, area in spares:
        cluster = re.match(r"^spare_(pin|[lwe]\d+)", name).group(1)
        clusters[cluster].append((name, master, x, y, area))
    size = 24.0
    unit_grid = collections.defaultdict(list)
    for name, x, y, area in logic:
        unit = unit_of(name, x)
        if unit:
            unit_grid[(int(x // size), int(y // size))].append((x, y, unit))
    region = {}
    for cluster, cells in clusters.items():
        if cluster == "pin":
            region[cluster] = "reserved quad inputs"
            continue
        if cluster[0] == "w":
            region[cluster] = "west port band"
            continue
        if cluster[0] == "e":
            region[cluster] = "east port band"
            continue
        cx = sum(c[2] for c in cells) / len(cells)
        cy = sum(c[3] for c in cells) / len(cells)
        votes = collections.Counter()
        for i in range(int(cx // size) - 1, int(cx // size) + 2):
            for j in range(int(cy // size) - 1, int(cy // size) + 2):
                for x, y, unit in unit_grid.get((i, j), ()):
                    if abs(x - cx) + abs(y - cy) <= size:
                        votes[unit] += 1
        region[cluster] = votes.most_common(1)[0][0] if votes else "other"

    # population by cell and by region
    by_master = collections.Counter()
    area_by_master = collections.Counter()
    by_region = collections.defaultdict(collections.Counter)
    for name, master, x, y, area in spares:
        by_master[master] += 1
        area_by_master[master] += area
        cluster = re.match(r"^spare_(pin|[lwe]\d+)", name).group(1)
        by_region[region[cluster]][spare_kind(name)] += 1
    logic_area = sum(c[3] for c in logic)
    spare_area = sum(s[4] for s in spares)
    print(f"SPARE cells {len(spares)} in {len(clusters)} clusters, logic cells {len(logic)} "
          f"({100.0 * len(spares) / len(logic):.2f}%), spare area {spare_area:.1f} um2 "
          f"({100.0 * spare_area / logic_area:.2f}% of the logic cells' {logic_area:.0f} um2)")
    print()
    print("By cell")
    for master in sorted(by_master):
        print(f"  {master:28s} {by_master[master]:5d} {area_by_master[master]:8.1f} um2")
    print()
    print("By region (clusters, then cells of each kind)")
    cluster_count = collections.Counter(region.values())
    for name in sorted(by_region):
        counts = " ".join(f"{kind}={by_region[name][kind]}" for kind in KIND_ORDER if by_region[name][kind])
        print(f"  {name:28s} clusters={cluster_count[name]} {counts}")
    print()

    # farthest logic cell of each unit from the nearest spare of each kind
    grids = {kind: collections.defaultdict(list) for kind in KIND_ORDER}
    for name, master, x, y, area in spares:
        grids[spare_kind(name)][(int(x // size), int(y // size))].append((x, y))
    farthest = collections.defaultdict(dict)
    overall = {}
    for kind in KIND_ORDER:
        overall[kind] = 0.0
        for name, x, y, area in logic:
            distance = nearest(None, x, y, grids[kind], size)
            unit = unit_of(name, x) or "other cells"
            farthest[unit][kind] = max(farthest[unit].get(kind, 0.0), distance)
            overall[kind] = max(overall[kind], distance)
    print("Farthest logic cell from the nearest spare of each kind (um, Manhattan)")
    print("  " + " ".join(f"{kind:>9s}" for kind in KIND_ORDER) + "  unit")
    for unit in sorted(farthest):
        print("  " + " ".join(f"{farthest[unit][kind]:9.1f}" for kind in KIND_ORDER) + f"  {unit}")
    print("  " + " ".join(f"{overall[kind]:9.1f}" for kind in KIND_ORDER) + "  all logic cells")


if __name__ == "__main__":
    main()
