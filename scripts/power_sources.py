#!/usr/bin/env python3
"""Bump feed points for the IR analysis, from the die size.

The bumps sit on a 50 um grid from (25, 25), alternating VDD and VSS, wherever
both straps of a bump line fall on the die. Each rail
is fed where its own M9 and M8 straps cross under the bump: the power grid puts
a VDD strap 1.5 um below or west of each bump line and a VSS strap 1.5 um above
or east of it.

    power_sources.py                 prints the [power.sources] block
    power_sources.py --check FILE    fails unless FILE holds exactly that block
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
FIRST_BUMP = 25.0
STRAP_OFFSET = 1.5
LAYER = "M9"


def die_size(config):
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                left, bottom, right, top = (float(value) for value in match.groups())
                return right - left, top - bottom
    raise SystemExit(f"power_sources: no DIE_AREA in {config}")


def bump_lines(extent):
    lines = []
    position = FIRST_BUMP
    while position + STRAP_OFFSET < extent:
        lines.append(position)
        position += BUMP_PITCH
    return lines


def sources(width, height):
    points = {"VDD": [], "VSS": []}
    for column, x in enumerate(bump_lines(width)):
        for row, y in enumerate(bump_lines(height)):
            if (column + row) % 2 == 0:
                points["VDD"].append((x - STRAP_OFFSET, y - STRAP_OFFSET))
            else:
                points["VSS"].append((x + STRAP_OFFSET, y + STRAP_OFFSET))
    return points


def block(points):
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        entries = [f'["{LAYER}", {x:g}, {y:g}]' for x, y in sorted(points[net])]
        lines.append(f"{net} = [")
        for start in range(0, len(entries), 3):
            lines.append("    " + ", ".join(entries[start:start + 3]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def read_block(path):
    import tomllib
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        found = config["power"]["sources"]
    except KeyError:
        raise SystemExit(f"power_sources: {path} has no [power.sources]")
    return {net: sorted((point[1], point[2]) for point in found.get(net, [])) for net in ("VDD", "VSS")}, \
        {net: sorted(point[0] for point in found.get(net, [])) for net in ("VDD", "VSS")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--check")
    arguments = parser.parse_args()

    width, height = die_size(arguments.config)
    points = sources(width, height)
    if not arguments.check:
        sys.stdout.write(block(points))
        return 0

    found, layers = read_block(arguments.check)
    failures = 0
    for net in ("VDD", "VSS"):
        expected = sorted(points[net])
        if any(layer != LAYER for layer in layers[net]):
            print(f"FAIL: {net} sources not all on {LAYER}")
            failures += 1
        missing = [point for point in expected if point not in found[net]]
        extra = [point for point in found[net] if point not in expected]
        for point in missing:
            print(f"FAIL: {net} bump feed {point} missing")
        for point in extra:
            print(f"FAIL: {net} source {point} is on no {net} bump")
        failures += len(missing) + len(extra)
        print(f"{net}: {len(found[net])} sources, {len(expected)} bumps on a {width:g} x {height:g} um die")
    if failures:
        print(f"FAIL: {failures} power source mismatches in {arguments.check}")
        return 1
    print(f"PASS: {arguments.check} feeds every rail at its own bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
