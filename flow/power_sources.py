#!/usr/bin/env python3
"""Supply feed points of the top: bumps at a fixed pitch over the die, each fed onto the M9 straps under its pad."""

import argparse
import re


def stripes(def_path, layer):
    """Centre x (um) of each vertical stripe on the layer, by net, and the die's size."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    widths = set()
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 == x1:
                found.setdefault(net, set()).add(int(x0) / units)
                widths.add(int(width) / units)
    if len(widths) != 1:
        raise SystemExit(f"{layer} stripes of {len(widths)} widths: {sorted(widths)}")
    return {net: sorted(xs) for net, xs in found.items()}, die, widths.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap under a pad, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the supply and the ground net")
    parser.add_argument("--first-column", help="net of the first bump column, the supply if not given")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--toml", help="sign-off configuration whose [power] sources are replaced")
    parser.add_argument("--check", action="store_true", help="with --toml, fail if its sources differ from the DEF's")
    parser.add_argument("--vsrc", help="folder for NET.vsrc, the same points for the layout tool's drop analysis")
    args = parser.parse_args()

    straps, (x_min, y_min, x_max, y_max), width = stripes(args.def_path, args.layer)
    for net in args.nets:
        if not straps.get(net):
            raise SystemExit(f"no {args.layer} stripes on {net}")

    # columns every half pitch, alternating between the rails, rows every pitch, both centred on the die
    half = args.pitch / 2
    columns = round((x_max - x_min) / half)
    rows = round((y_max - y_min) / args.pitch)
    x_first = (x_min + x_max) / 2 - (columns - 1) * half / 2
    y_first = (y_min + y_max) / 2 - (rows - 1) * args.pitch / 2

    first = args.first_column or args.nets[0]
    if first not in args.nets:
        raise SystemExit(f"--first-column {first} is neither of {args.nets}")
    second = [net for net in args.nets if net != first][0]
    lines = [f"# written by flow/power_sources.py: {columns} bump columns {half:g} um apart, alternating "
             f"{first} and {second}, {rows} rows {args.pitch:g} um apart, {args.pad:g} um pads"]
    for net in args.nets:
        points = []
        for column in range(0 if net == first else 1, columns, 2):
            x = x_first + column * half
            under = [s for s in straps[net] if abs(s - x) <= args.pad / 2]
            if not under:
                under = [min(straps[net], key=lambda s: abs(s - x))]
            for row in range(rows):
                y = y_first + row * args.pitch
                # the pad touches each strap along its whole width, so the strap is fed at points across it
                steps = int(args.pad // args.step)
                for s in under:
                    points.extend((s, y - args.pad / 2 + (k + 0.5) * args.pad / steps) for k in range(steps))
        body = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
        if args.vsrc:
            volts = args.volts if net == args.nets[0] else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as vsrc:
                vsrc.writelines(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts:g}\n" for x, y in points)

    if args.toml:
        text = open(args.toml).read().splitlines()
        kept = [line for line in text if not line.startswith(("# written by flow/power_sources.py", "sources."))]
        if len(text) - len(kept) != 3 or "[power]" not in kept:
            raise SystemExit(f"{args.toml}: expected one [power] table with a header line and two sources lines")
        at = kept.index("[power]") + 1
        if args.check:
            if text[at:at + 3] != lines:
                raise SystemExit(f"FAIL {args.toml}: power sources differ from those of {args.def_path}")
            print(f"pass  {args.toml}: power sources match {args.def_path}")
        else:
            open(args.toml, "w").write("\n".join(kept[:at] + lines + kept[at:]) + "\n")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
