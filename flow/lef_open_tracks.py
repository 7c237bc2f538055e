#!/usr/bin/env python3
"""Open the free M7 tracks in the top's abstract LEF, which otherwise blocks M7 over the whole die."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def def_tracks(path, layer):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    used = set()
    for start, count, step in re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M):
        used.update(int(start) + index * int(step) for index in range(int(count)))
    return units, die, sorted(used)


def tech_width(path, layer):
    text = Path(path).read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    if not block:
        raise SystemExit(f"lef_open_tracks: no layer {layer} in {path}")
    return float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", block.group(1), re.M).group(1))


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the tracks")
    parser.add_argument("--gds", required=True, help="final GDS, for the shapes")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--gds-layer", default="70/0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    units, (x_min, y_min, x_max, y_max), used = def_tracks(arguments.def_path, arguments.layer)
    if len(used) < 2:
        raise SystemExit(f"lef_open_tracks: no {arguments.layer} tracks in {arguments.def_path}")
    pitch = min(b - a for a, b in zip(used, used[1:]))
    grid = range(used[0], round(x_max * units) + 1, pitch)
    free = [x for x in grid if x not in set(used) and x >= used[0]]
    if not free:
        raise SystemExit(f"lef_open_tracks: every {arguments.layer} track is in use")

    # A free track's corridor ends at the near edges of the wires on its neighbours, so a minimum-width wire on it
    # keeps the minimum spacing (one pitch less a width) to both.
    width = round(tech_width(arguments.tech_lef, arguments.layer) * units)
    half = pitch - width // 2

    # every shape of the layer in the top, vias included; the tiles and cells use no M7
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    number, datatype = (int(value) for value in arguments.gds_layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        raise SystemExit(f"lef_open_tracks: no layer {arguments.gds_layer} in {arguments.gds}")
    scale = layout.dbu * units
    boxes = [(round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))
             for box in (item.shape().bbox().transformed(item.trans()) for item in top.begin_shapes_rec(layer))]

    # blocked stretches of each corridor
    blocked = {x: [] for x in free}
    columns = sorted(free)
    for left, bottom, right, top_edge in boxes:
        for x in columns:
            if left < x + half and right > x - half:
                blocked[x].append((bottom, top_edge))
    low, high = round(y_min * units), round(y_max * units)
    rectangles = []
    edges = [round(x_min * units)] + [edge for x in columns for edge in (x - half, x + half)] + [round(x_max * units)]
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            rectangles.append((left, low, right, high))
    open_tracks = 0
    pieces = 0
    open_length = 0
    for x in columns:
        stretches = merge((max(bottom, low), min(top_edge, high)) for bottom, top_edge in blocked[x])
        open_tracks += not stretches
        pieces += len(stretches)
        open_length += (high - low) - sum(top_edge - bottom for bottom, top_edge in stretches)
        rectangles.extend((x - half, bottom, x + half, top_edge) for bottom, top_edge in stretches)

    # the layer's blanket in the LEF gives way to the strips and the blocked stretches
    text = Path(arguments.lef).read_text()
    blanket = re.compile(rf"^(\s*)LAYER {arguments.layer} ;\n\s*RECT [^;]*;\n", re.M)
    match = blanket.search(text[text.find("\n  OBS"):])
    if not match:
        raise SystemExit(f"lef_open_tracks: no {arguments.layer} obstruction in {arguments.lef}")
    indent = match.group(1)
    body = [f"{indent}LAYER {arguments.layer} ;"]
    body += [f"{indent} RECT  {a / units:g} {b / units:g} {c / units:g} {d / units:g} ;" for a, b, c, d in rectangles]
    start = text.find("\n  OBS") + match.start()
    end = text.find("\n  OBS") + match.end()
    header = (f"# Generated by flow/lef_open_tracks.py from {Path(arguments.lef).name}: {arguments.layer} is blocked"
              f" except on {len(free)} free tracks, {open_tracks} of them open over the whole height\n")
    Path(arguments.out).write_text(header + text[:start] + "\n".join(body) + "\n" + text[end:])

    lines = [
        f"{arguments.layer} pitch {pitch / units:g} um, {len(grid)} tracks, {len(used)} used by the top, "
        f"{len(free)} free at x = {free[0] / units:g} + k * {3 * pitch / units:g} um",
        f"free tracks open over the whole height: {open_tracks} of {len(free)}",
        f"blocked stretches on free tracks: {pieces}, open length {100 * open_length / ((high - low) * len(free)):.1f}%",
        f"obstruction rectangles written: {len(rectangles)}",
    ]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
