#!/usr/bin/env python3
"""Spare-cell tables for runs/spare_cells.rst from a cell list of the final layout (scripts/spare_dump.tcl)."""

import argparse
import collections
import csv
import math
import re
import struct
import sys
import zlib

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


COLOURS = {
    "register port and front end": (60, 200, 60), "fill strip": (220, 200, 0), "channel A": (0, 180, 200),
    "channel B": (0, 180, 200), "crossbar and filter field": (200, 0, 200), "tests and rate select": (0, 110, 0),
    "writeback strip": (120, 40, 140),
}


def picture(path, die, macros, logic, spares, width=800):
    """Units' cells as dots in their colours, macro outlines in grey, spare cells as white squares."""
    x0, y0, x1, y1 = die
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def put(x, y, colour, size=0):
        px, py = int((x - x0) * scale), height - 1 - int((y - y0) * scale)
        for i in range(px - size, px + size + 1):
            for j in range(py - size, py + size + 1):
                if 0 <= i < width and 0 <= j < height:
                    pixels[3 * (j * width + i): 3 * (j * width + i) + 3] = bytes(colour)

    for name, x, y, area in logic:
        unit = unit_of(name, x)
        if unit:
            put(x, y, COLOURS[unit])
    for mx0, my0, mx1, my1 in macros:
        steps = int(max(mx1 - mx0, my1 - my0) * scale) + 1
        for k in range(steps + 1):
            t = k / steps
            for x, y in ((mx0 + t * (mx1 - mx0), my0), (mx0 + t * (mx1 - mx0), my1), (mx0, my0 + t * (my1 - my0)), (mx1, my0 + t * (my1 - my0))):
                put(x, y, (160, 160, 160))
    for name, master, x, y, area in spares:
        put(x, y, (255, 255, 255), 1)
    raw = b"".join(b"\0" + bytes(pixels[3 * width * row: 3 * width * (row + 1)]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--picture", help="PNG of the spare cells over the units")
    args = parser.parse_args()
    logic = []
    spares = []
    macros = []
    die = None
    with open(args.cells) as handle:
        for row in csv.DictReader(handle):
            x, y, area = float(row["x_um"]), float(row["y_um"]), float(row["area_um2"])
            if row["master"] in ("die", "macro"):
                box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
                if row["master"] == "die":
                    die = box
                else:
                    macros.append(box)
                continue
            if row["name"].startswith("spare_"):
                spares.append((row["name"], row["master"], x, y, area))
            else:
                logic.append((row["name"], x, y, area))
    if not spares or not logic or die is None:
        sys.exit("spare_report.py: no spare cells, logic cells or die in the list")
    if args.picture:
        picture(args.picture, die, macros, logic, spares)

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
