#!/usr/bin/env python3
"""Copies a top netlist with each tile's scan inputs back on the top's scan_in ports, as the RTL has them."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    count = 0

    # tile k takes scan_in[2k+1:2k] in the RTL; the layout feeds it from its chains' top segments
    def replace(match):
        nonlocal count
        tile = int(match.group(2))
        count += 1
        return f"{match.group(1)}.scan_in({{scan_in[{2 * tile + 1}], scan_in[{2 * tile}]}})"

    pattern = re.compile(r"(\bcpr_tile\s+\\?u_tile_(\d+)\s*\((?:(?!\);).)*?)\.scan_in\(\{[^}]*\}\)", re.S)
    text = pattern.sub(replace, text)
    if count != 8:
        raise SystemExit(f"unstitch: {count} tile scan inputs found, 8 expected")
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
