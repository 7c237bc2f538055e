#!/usr/bin/env python3
"""Picture of a rail's static drop from the pin voltages of a drop analysis: each pin's drop, and each block or SRAM
filled with the drop at its single analysis node, on a scale from 0 to the limit (dark blue to red)."""

import argparse
import re
import struct
import zlib

import numpy as np


def write_png(path, pixels):
    """Plain RGB PNG from an array of rows, columns and three bytes."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(fraction):
    """Dark blue through cyan, green and yellow to red; white above the limit."""
    stops = np.array([[0, 0, 90], [0, 120, 255], [0, 220, 120], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    mix = (position - low)[..., None]
    rgb = stops[low] * (1 - mix) + stops[low + 1] * mix
    rgb[fraction > 1] = 255
    return rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="pin voltages: Instance,Terminal,Layer,X,Y,Voltage")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die and the blocks")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="MASTER:WIDTH:HEIGHT of each block kind, um")
    parser.add_argument("--slices", type=int, default=0, help="each block in this many slices named BLOCK_slice_N")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = {}
    for kind in args.blocks:
        master, size_x, size_y = kind.split(":")
        for name, x, y in re.findall(rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
            blocks[name.replace("\\", "")] = (int(x) / units, int(y) / units, float(size_x), float(size_y))

    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    drop = np.full((height, width), np.nan)
    limit = args.volts * args.limit_pct / 100

    rows = 0
    with open(args.voltages) as lines:
        header = next(lines).strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"{args.voltages}: unexpected header")
        for line in lines:
            name, terminal, layer, x, y, volts = line.strip().split(",")
            value = args.volts - float(volts) if args.net == "VDD" else float(volts)
            sliced = re.match(r"(.+)_slice_\d+$", name)
            area = None
            if sliced and sliced.group(1) in blocks and args.slices:
                size_x, size_y = blocks[sliced.group(1)][2] / args.slices, blocks[sliced.group(1)][3]
                area = (float(x) - size_x / 2, float(y) - size_y / 2, size_x, size_y)
            elif name in blocks:
                area = blocks[name]
            if area:
                x0, y0, size_x, size_y = area
                columns = slice(int(x0 * args.scale), int((x0 + size_x) * args.scale))
                lines_y = slice(int(y0 * args.scale), int((y0 + size_y) * args.scale))
                drop[lines_y, columns] = np.fmax(drop[lines_y, columns], value)
            else:
                column = int(float(x) * args.scale)
                row = int(float(y) * args.scale)
                drop[row, column] = np.fmax(drop[row, column], value)
            rows += 1
    if rows == 0:
        raise SystemExit(f"{args.voltages}: no pin voltages")

    pixels = colour(np.nan_to_num(drop, nan=0.0) / limit)
    pixels[np.isnan(drop)] = 24
    write_png(args.out, pixels[::-1])
    print(f"{args.out}: {rows} pins, worst {np.nanmax(drop) * 1e3:.1f} mV, scale 0 to {limit * 1e3:.1f} mV")


if __name__ == "__main__":
    main()
