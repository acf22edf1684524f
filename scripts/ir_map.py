#!/usr/bin/env python3
"""Draws a static IR drop map from the sign-off command's voltage table.

    ir_map.py VOLTAGE_CSV PNG [--supply 0.63] [--ground] [--limit-pct 2.4] [--die 178.686 285.93]

Without --supply the supply voltage is read from the analysis logs beside the
table (NET.log for NET.voltage.csv, or another net's log for a ground).

The table gives each instance pin's voltage. The die is cut into 1 um tiles,
each tile takes the worst drop of the pins in it, and the colour runs from
blue (no drop) through green and yellow to red at the limit; tiles over the
limit are white, and tiles without pins black. North is up.
"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

TILE_UM = 1.0


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 80)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def supply_from_log(table):
    # a ground net's log gives 0 V, so the supply comes from the other nets' logs in the same folder
    folder = os.path.dirname(table) or "."
    logs = [table.replace(".voltage.csv", ".log")]
    logs += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".log"))
    for log in logs:
        try:
            with open(log) as handle:
                for line in handle:
                    match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
                    if match and float(match.group(1)) > 0:
                        return float(match.group(1))
        except OSError:
            continue
    raise SystemExit(f"ir_map: no supply voltage in the logs beside {table}; give --supply")


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, help="supply voltage of the corner, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--die", type=float, nargs=2, default=(178.686, 285.93))
    arguments = parser.parse_args()

    if arguments.supply is None:
        arguments.supply = supply_from_log(arguments.table)

    columns = int(arguments.die[0] / TILE_UM) + 1
    rows = int(arguments.die[1] / TILE_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    peak = 0.0
    with open(arguments.table) as handle:
        for record in csv.DictReader(handle):
            voltage = float(record["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            column = int(float(record["X location"]) / TILE_UM)
            row = int(float(record["Y location"]) / TILE_UM)
            if not (0 <= column < columns and 0 <= row < rows):
                raise SystemExit(f"ir_map: pin of {record['Instance']} lies outside the die")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            peak = max(peak, drop)
            count += 1
    if count == 0:
        raise SystemExit(f"ir_map: no pins in {arguments.table}")

    limit = arguments.supply * arguments.limit_pct / 100.0
    image = []
    for row in reversed(range(rows)):
        image.append([(0, 0, 0) if value is None else colour(value / limit) for value in worst[row]])
    write_png(arguments.png, columns, rows, image)
    print(f"{arguments.png}: {count} pins, worst drop {peak * 1000:.1f} mV "
          f"({100 * peak / arguments.supply:.2f}% of {arguments.supply} V), scale to {arguments.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
