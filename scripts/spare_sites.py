#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

SAMPLE_STEP = 1.0        # um along each row's centre line
CLUSTER_HALF_WIDTH = 2.5  # um, room for one cluster's three short rows
CLUSTER_HALF_HEIGHT = 0.6


def read_lef(paths):
    site_height = None
    masters = {}
    for path in paths:
        with open(path) as text:
            section = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    section = (words[0], words[1])
                    if words[0] == "MACRO":
                        masters[words[1]] = {"class": "", "size": None}
                elif section and words[0] == "CLASS" and section[0] == "MACRO" and not masters[section[1]]["class"]:
                    masters[section[1]]["class"] = words[1]
                elif section and words[0] == "SIZE":
                    size = float(words[1]), float(words[3])
                    if section[0] == "MACRO":
                        masters[section[1]]["size"] = size
                    elif site_height is None:
                        site_height = size[1]
                elif section and words[0] == "END" and words[1:] == [section[1]]:
                    section = None
    return site_height, masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if int(count_y) != 1:
            sys.exit(f"spare_sites: row {name} spans {count_y} rows, expected 1")
        rows.append((name, int(x) / units, int(y) / units, int(x) / units + int(count_x) * int(step_x) / units))
    if not rows:
        sys.exit(f"spare_sites: no ROW in {path}")
    section = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    components = []
    for record in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            x, y, orient = place.groups()
            components.append((match.group(1), match.group(2), int(x) / units, int(y) / units, orient))
    return die, rows, components


def macro_boxes(components, masters, halo):
    boxes = []
    for name, master, x, y, orient in components:
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    return boxes


def cut_rows(rows, boxes, height):
    """Row pieces (x0, x1, y centre) with every macro box taken out."""
    pieces = []
    for name, x0, y, x1 in rows:
        spans = [(x0, x1)]
        for left, bottom, right, top in boxes:
            if bottom >= y + height or top <= y:
                continue
            spans = [part for a, b in spans for part in ((a, min(b, left)), (max(a, right), b)) if part[1] > part[0]]
        pieces.extend((a, b, y + height / 2) for a, b in spans)
    return np.array(pieces)


def samples_of(pieces):
    points = []
    for x0, x1, y in pieces:
        count = max(1, int(np.ceil((x1 - x0) / SAMPLE_STEP)))
        points.append(np.column_stack([np.linspace(x0, x1, count + 1), np.full(count + 1, y)]))
    return np.vstack(points)


def placeable(pieces, boxes, height):
    """Spans of row centre lines where a whole cluster fits clear of the macros and the core edge."""
    low, high = pieces[:, 2].min() + 2 * height, pieces[:, 2].max() - 2 * height
    spans = []
    for x0, x1, y in pieces:
        if y < low or y > high:
            continue
        parts = [(x0 + CLUSTER_HALF_WIDTH, x1 - CLUSTER_HALF_WIDTH)]
        for left, bottom, right, top in boxes:
            if bottom < y + CLUSTER_HALF_HEIGHT and top > y - CLUSTER_HALF_HEIGHT:
                cut_left, cut_right = left - CLUSTER_HALF_WIDTH, right + CLUSTER_HALF_WIDTH
                parts = [part for a, b in parts for part in ((a, min(b, cut_left)), (max(a, cut_right), b))
                         if part[1] >= part[0]]
        spans.extend((a, b, y) for a, b in parts)
    return np.array(spans)


def snap(point, spans):
    x = np.clip(point[0], spans[:, 0], spans[:, 1])
    cost = np.abs(x - point[0]) + np.abs(spans[:, 2] - point[1])
    best = int(np.argmin(cost))
    return (round(float(x[best]), 3), round(float(spans[best, 2]), 3))


def distances(samples, sites):
    sites = np.asarray(sites, dtype=np.float32)
    return (np.abs(samples[:, None, 0] - sites[None, :, 0]) + np.abs(samples[:, None, 1] - sites[None, :, 1]))


def relax(sites, samples, spans):
    """Moves every cluster to the centre of the diamond around the row points nearest to it, which lowers the
    worst distance of its own points, until no cluster moves."""
    sites = list(dict.fromkeys(sites))
    for _ in range(40):
        owner = distances(samples, sites).argmin(axis=1)
        u_all, v_all = samples[:, 0] + samples[:, 1], samples[:, 0] - samples[:, 1]
        counts = np.bincount(owner, minlength=len(sites))
        extremes = []
        for values in (u_all, v_all):
            low = np.full(len(sites), np.inf, dtype=values.dtype)
            high = np.full(len(sites), -np.inf, dtype=values.dtype)
            np.minimum.at(low, owner, values)
            np.maximum.at(high, owner, values)
            extremes.append((low, high))
        moved = []
        for index, site in enumerate(sites):
            if not counts[index]:
                moved.append(site)
                continue
            (u_low, u_high), (v_low, v_high) = extremes
            u_mid, v_mid = (u_low[index] + u_high[index]) / 2, (v_low[index] + v_high[index]) / 2
            moved.append(snap(((u_mid + v_mid) / 2, (u_mid - v_mid) / 2), spans))
        moved = list(dict.fromkeys(moved))
        if moved == sites:
            break
        sites = moved
    return sites, float(distances(samples, sites).min(axis=1).max())


def settle(sites, samples, spans, radius):
    """Relaxes the lattice and adds a cluster at the worst point until every row point is within the radius, then
    drops clusters while the relaxed set still meets it."""
    sites, worst = relax(sites, samples, spans)
    while worst > radius:
        table = distances(samples, sites)
        sites, worst = relax(sites + [snap(samples[int(np.argmax(table.min(axis=1)))], spans)], samples, spans)
    while len(sites) > 1:
        table = distances(samples, sites)
        order = np.argsort(table, axis=1)[:, :2]
        first = np.take_along_axis(table, order[:, :1], axis=1)[:, 0]
        second = np.take_along_axis(table, order[:, 1:2], axis=1)[:, 0]
        # worst distance with one cluster gone: its own points fall to their second nearest
        owned_first = np.zeros(len(sites), dtype=first.dtype)
        owned_second = np.zeros(len(sites), dtype=second.dtype)
        np.maximum.at(owned_first, order[:, 0], first)
        np.maximum.at(owned_second, order[:, 0], second)
        ranked = np.argsort(owned_first)
        others = np.where(np.arange(len(sites)) == ranked[-1],
                          owned_first[ranked[-2]] if len(sites) > 1 else 0.0, owned_first[ranked[-1]])
        without = np.maximum(others, owned_second)
        drop = int(np.argmin(without))
        fewer, fewer_worst = relax(sites[:drop] + sites[drop + 1:], samples, spans)
        if fewer_worst > radius:
            break
        sites, worst = fewer, fewer_worst
    return sites, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF for the site height and the macros' LEFs")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--radius", type=float, default=22.5, help="design radius, x plus y, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    height, masters = read_lef(args.lef)
    if height is None:
        sys.exit("spare_sites: no SITE in the LEF files")
    die, rows, components = read_def(args.def_path)
    boxes = macro_boxes(components, masters, args.halo)
    missing = {master for _, master, *_ in components if master.startswith("fakeram") and master not in masters}
    if missing:
        sys.exit(f"spare_sites: no LEF for {' '.join(sorted(missing))}")
    pieces = cut_rows(rows, boxes, height)
    samples = samples_of(pieces).astype(np.float32)
    spans = placeable(pieces, boxes, height)
    if not len(spans):
        sys.exit("spare_sites: no room for a cluster")

    # STAGGERED LATTICE
    # Diamonds of radius R on the points (i R, j R) with i + j even tile the plane. Each offset is snapped to the
    # rows and relaxed, and the one that needs the fewest clusters wins, ties going to the smaller worst distance.
    radius = args.radius
    left, bottom, right, top = pieces[:, 0].min(), pieces[:, 2].min(), pieces[:, 1].max(), pieces[:, 2].max()
    best = None
    for offset_y in np.arange(2) * radius / 2:
        for offset_x in np.arange(4) * radius / 2:
            lattice = []
            for j in range(-1, int((top - bottom) / radius) + 3):
                for i in range(-2, int((right - left) / radius) + 4):
                    if (i + j) % 2:
                        continue
                    point = np.array([left + offset_x + i * radius, bottom + offset_y + j * radius])
                    if np.min(np.abs(samples[:, 0] - point[0]) + np.abs(samples[:, 1] - point[1])) <= radius:
                        lattice.append(snap(point, spans))
            sites, worst = settle(lattice, samples, spans, radius)
            if best is None or (len(sites), worst) < (len(best[0]), best[1]):
                best = sites, worst, offset_x, offset_y
    sites, worst, offset_x, offset_y = best
    if len(sites) > 100:
        sys.exit(f"spare_sites: {len(sites)} clusters do not fit two-digit names")
    sites.sort(key=lambda site: (site[1], site[0]))

    with open(args.out, "w") as table:
        table.write(f"# scripts/spare_sites.py from {args.def_path}: radius {radius} um, "
                    f"lattice offset {offset_x:.3f} {offset_y:.3f} um\n")
        table.write("index\tx_um\ty_um\n")
        for index, (x, y) in enumerate(sites):
            table.write(f"{index}\t{x:.3f}\t{y:.3f}\n")
    print(f"spare_sites: {len(sites)} clusters, worst row distance {worst:.2f} um at the design radius {radius} um "
          f"(row centre lines sampled every {SAMPLE_STEP} um), written to {args.out}")


if __name__ == "__main__":
    main()
