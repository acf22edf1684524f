#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import tomllib
import zlib

from power_sources import die_size

TILE_UM = 1.0

# 5x7 glyphs, one hex byte per row from the top, bit 4 at the left; the descenders are drawn two rows lower
DESCENDERS = "gpqy"
GLYPHS = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", ":": "000C0C000C0C00",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408", "-": "0000001F000000",
    "+": "0004041F040400", "/": "00010204081000", "=": "00001F001F0000", "_": "0000000000001F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "0F1111110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "1E1111111E1010",
    "q": "0F1111110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "111111110F010E", "z": "00001F0204081F",
}

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
EMPTY = (70, 70, 70)
BACKGROUND = (255, 255, 255)
WORST = (255, 0, 255)
VDD_BUMP = (255, 255, 255)
VSS_BUMP = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def put(self, x, y, colour, alpha=1.0):
        if not (0 <= x < self.width and 0 <= y < self.height):
            return
        at = 3 * (y * self.width + x)
        if alpha >= 1.0:
            self.pixels[at:at + 3] = bytes(colour)
        else:
            for channel in range(3):
                old = self.pixels[at + channel]
                self.pixels[at + channel] = round(old + (colour[channel] - old) * alpha)

    def rectangle(self, left, top, width, height, colour):
        row = bytes(colour) * width
        for y in range(max(top, 0), min(top + height, self.height)):
            at = 3 * (y * self.width + left)
            self.pixels[at:at + 3 * width] = row

    def frame(self, left, top, width, height, colour):
        for x in range(left, left + width):
            self.put(x, top, colour)
            self.put(x, top + height - 1, colour)
        for y in range(top, top + height):
            self.put(left, y, colour)
            self.put(left + width - 1, y, colour)

    def ring(self, centre_x, centre_y, radius, thickness, colour):
        reach = int(radius) + 1
        for y in range(centre_y - reach, centre_y + reach + 1):
            for x in range(centre_x - reach, centre_x + reach + 1):
                distance = ((x - centre_x) ** 2 + (y - centre_y) ** 2) ** 0.5
                if radius - thickness <= distance <= radius:
                    self.put(x, y, colour)

    def text(self, left, top, string, colour=BLACK, scale=2):
        for index, character in enumerate(string):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            lowered = 2 if character in DESCENDERS else 0
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        x = left + (6 * index + column) * scale
                        self.rectangle(x, top + (row + lowered) * scale, scale, scale, colour)

    def png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[y * stride:(y + 1) * stride] for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string)


def colour(fraction):
    if fraction > 1.0:
        return WHITE
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 80)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (max(fraction, 0.0) - low) / (high - low)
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


def read_drops(table, supply, ground, columns, rows):
    worst = [[None] * columns for _ in range(rows)]
    peak = None
    count = 0
    with open(table) as handle:
        for record in csv.DictReader(handle):
            voltage = float(record["Voltage"])
            drop = voltage if ground else supply - voltage
            x = float(record["X location"])
            y = float(record["Y location"])
            column = int(x / TILE_UM)
            row = int(y / TILE_UM)
            if not (0 <= column < columns and 0 <= row < rows):
                raise SystemExit(f"ir_map: pin of {record['Instance']} lies outside the die")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if peak is None or drop > peak[0]:
                peak = (drop, x, y, record["Instance"])
            count += 1
    if count == 0:
        raise SystemExit(f"ir_map: no pins in {table}")
    return worst, peak, count


def read_straps(current_table):
    # The solver's resistor table meshes each strap with several rows of nodes, so the nodes of one layer
    # are joined into a strap wherever they lie less than 1 um apart across it.
    spans = {"M8": {}, "M9": {}}
    if not os.path.exists(current_table):
        raise SystemExit(f"ir_map: no resistor table {current_table} beside the voltage table")
    with open(current_table) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer, x0, y0, other_layer, x1, y1, _ in reader:
            if layer != other_layer or layer not in spans:
                continue
            if layer == "M8" and y0 == y1:
                across, along = float(y0), (float(x0), float(x1))
            elif layer == "M9" and x0 == x1:
                across, along = float(x0), (float(y0), float(y1))
            else:
                continue
            low, high = spans[layer].get(across, (along[0], along[0]))
            spans[layer][across] = (min(low, *along), max(high, *along))

    straps = {}
    for layer, lines in spans.items():
        straps[layer] = []
        for across in sorted(lines):
            low, high = lines[across]
            if straps[layer] and across - straps[layer][-1][1] < 1.0:
                first, _, start, end = straps[layer][-1]
                straps[layer][-1] = (first, across, min(start, low), max(end, high))
            else:
                straps[layer].append((across, across, low, high))
    if not straps["M8"] or not straps["M9"]:
        raise SystemExit(f"ir_map: no M8 or M9 straps in {current_table}")
    return {layer: [((first + last) / 2.0, start, end) for first, last, start, end in found]
            for layer, found in straps.items()}


def read_bumps(config):
    try:
        with open(config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"ir_map: cannot read the bump feeds from {config}: {error}")
    bumps = {net: [(float(point[1]), float(point[2])) for point in sources.get(net, [])] for net in ("VDD", "VSS")}
    if not bumps["VDD"] or not bumps["VSS"]:
        raise SystemExit(f"ir_map: {config} has no VDD and VSS entries in [power.sources]")
    return bumps


def ticks(limit_pct):
    step = 0.5 if limit_pct <= 3.0 else 1.0
    values = []
    value = 0.0
    while value < limit_pct - 0.2 * step:
        values.append(value)
        value += step
    values.append(limit_pct)
    return values


def bump_mark(canvas, x, y, radius, net):
    fill, edge = (VDD_BUMP, VSS_BUMP) if net == "VDD" else (VSS_BUMP, VDD_BUMP)
    canvas.ring(x, y, radius + 1, 2, edge)
    canvas.ring(x, y, radius - 1, radius - 1, fill)
    arm = max(radius // 2, 2)
    canvas.rectangle(x - arm, y - 1, 2 * arm + 1, 3, edge)
    if net == "VDD":
        canvas.rectangle(x - 1, y - arm, 3, 2 * arm + 1, edge)


def worst_mark(canvas, x, y, radius):
    canvas.ring(x, y, radius, 3, WORST)
    canvas.ring(x, y, radius + 1, 1, BLACK)
    for offset in range(radius, radius * 2):
        for side in (-1, 1):
            canvas.rectangle(x + side * offset, y - 1, 1, 3, WORST)
            canvas.rectangle(x - 1, y + side * offset, 3, 1, WORST)


def main():
    parser = argparse.ArgumentParser(
        description="Draws a static IR drop map of one rail from the sign-off command's voltage table. Each "
                    "1 um tile shows the worst drop among the cell pins in it, on the net's own M8 and M9 "
                    "straps (from the resistor table beside it) and the bump feed points of the sign-off "
                    "configuration. North is up.")
    parser.add_argument("table", help="NET.voltage.csv of a sign-off run's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, help="supply voltage of the corner, V (default: from the logs)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: the drop is the voltage itself")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--config", default="signoff/steatite_pcl.toml", help="sign-off configuration with [power.sources]")
    parser.add_argument("--flow-config", default="flow/config.mk", help="layout settings with DIE_AREA")
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    parser.add_argument("--title")
    arguments = parser.parse_args()

    if arguments.supply is None:
        arguments.supply = supply_from_log(arguments.table)
    net = os.path.basename(arguments.table).split(".")[0]
    run = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(arguments.table))))
    title = arguments.title or f"{run}: static IR drop on {net}"

    die_width, die_height = die_size(arguments.flow_config)
    columns = int(die_width / TILE_UM) + 1
    rows = int(die_height / TILE_UM) + 1
    worst, peak, count = read_drops(arguments.table, arguments.supply, arguments.ground, columns, rows)
    straps = read_straps(arguments.table.replace(".voltage.csv", ".current.csv"))
    bumps = read_bumps(arguments.config)
    limit = arguments.supply * arguments.limit_pct / 100.0

    # layout of the picture
    scale = arguments.scale
    margin = 16
    line = 20
    map_left = margin + text_width("250") + 10
    map_top = margin + 2 * line + 12
    map_width = int(die_width / TILE_UM * scale)
    map_height = int(die_height / TILE_UM * scale)
    panel_left = map_left + map_width + 28
    bar_left = panel_left + text_width("15.0") + 8
    bar_width = 24
    bar_top = map_top + 2 * line + 16
    bar_height = min(map_height // 2, 480)
    legend_width = text_width("M8 and M9 straps of VSS") + 40
    width = max(panel_left + legend_width + margin, margin + text_width(title) + margin)
    height = max(map_top + map_height + 2 * line + margin, bar_top + bar_height + 11 * line)
    canvas = Canvas(width, height)

    def pixel(x, y):
        return map_left + int(x / TILE_UM * scale), map_top + map_height - int(y / TILE_UM * scale)

    # title
    drop, worst_x, worst_y, instance = peak
    canvas.text(margin, margin, title)
    canvas.text(margin, margin + line,
                f"worst {drop * 1000:.1f} mV ({100 * drop / arguments.supply:.2f}% of {arguments.supply:g} V) "
                f"at ({worst_x:.1f}, {worst_y:.1f}) um, limit {arguments.limit_pct:g}%")

    # drop tiles
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            tile_colour = EMPTY if value is None else colour(value / limit)
            left, bottom = pixel(column * TILE_UM, row * TILE_UM)
            right = min(map_left + map_width, left + scale)
            top = max(map_top, bottom - scale)
            if right > left and bottom > top:
                canvas.rectangle(left, top, right - left, bottom - top, tile_colour)

    # straps, centre lines
    for centre, start, end in straps["M8"]:
        x0, y = pixel(start, centre)
        x1, _ = pixel(end, centre)
        for x in range(max(x0, map_left), min(x1, map_left + map_width)):
            canvas.put(x, y, BLACK, 0.45)
    for centre, start, end in straps["M9"]:
        x, y0 = pixel(centre, start)
        _, y1 = pixel(centre, end)
        for y in range(max(y1, map_top), min(y0, map_top + map_height)):
            canvas.put(x, y, BLACK, 0.45)

    # die outline and axes
    canvas.frame(map_left - 1, map_top - 1, map_width + 2, map_height + 2, BLACK)
    for position in range(0, int(die_width) + 1, 50):
        x, _ = pixel(position, 0)
        canvas.rectangle(x, map_top + map_height + 1, 1, 6, BLACK)
        label = str(position)
        canvas.text(x - text_width(label) // 2, map_top + map_height + 10, label)
    for position in range(0, int(die_height) + 1, 50):
        _, y = pixel(0, position)
        canvas.rectangle(map_left - 7, y, 6, 1, BLACK)
        label = str(position)
        canvas.text(map_left - 10 - text_width(label), y - 7, label)
    canvas.text(map_left + map_width - text_width("x, y in um"), map_top + map_height + 10 + line, "x, y in um")

    # bumps and the worst spot
    radius = max(6, int(2.5 * scale))
    for bump_net in ("VDD", "VSS"):
        for x, y in bumps[bump_net]:
            bump_mark(canvas, *pixel(x, y), radius, bump_net)
    worst_mark(canvas, *pixel(worst_x, worst_y), radius + 2)
    label = f"{drop * 1000:.1f} mV"
    x, y = pixel(worst_x, worst_y)
    label_left = x + 2 * radius + 8
    if label_left + text_width(label) > map_left + map_width:
        label_left = x - 2 * radius - 8 - text_width(label)
    canvas.rectangle(label_left - 3, y - 10, text_width(label) + 4, 20, WHITE)
    canvas.text(label_left, y - 7, label)

    # colour bar, in mV on the left and in percent of the supply on the right
    canvas.text(panel_left, map_top, "drop")
    canvas.text(bar_left - 8 - text_width("mV"), bar_top - line - 8, "mV")
    canvas.text(bar_left + bar_width + 8, bar_top - line - 8, "%")
    for offset in range(bar_height):
        canvas.rectangle(bar_left, bar_top + offset, bar_width, 1, colour(1.0 - offset / (bar_height - 1)))
    canvas.frame(bar_left - 1, bar_top - 1, bar_width + 2, bar_height + 2, BLACK)
    for percent in ticks(arguments.limit_pct):
        y = bar_top + round((1.0 - percent / arguments.limit_pct) * (bar_height - 1))
        canvas.rectangle(bar_left - 5, y, 5, 1, BLACK)
        canvas.rectangle(bar_left + bar_width, y, 5, 1, BLACK)
        millivolts = f"{arguments.supply * percent * 10:.1f}"
        canvas.text(bar_left - 8 - text_width(millivolts), y - 7, millivolts)
        canvas.text(bar_left + bar_width + 8, y - 7, f"{percent:g}")
    peak_y = bar_top + round((1.0 - min(drop / limit, 1.0)) * (bar_height - 1))
    canvas.rectangle(bar_left - 2, peak_y - 1, bar_width + 4, 3, WORST)

    # legend
    y = bar_top + bar_height + line
    canvas.rectangle(panel_left, y, 20, 14, WHITE)
    canvas.frame(panel_left, y, 20, 14, BLACK)
    canvas.text(panel_left + 32, y, "over the limit")
    y += line + 4
    canvas.rectangle(panel_left, y, 20, 14, EMPTY)
    canvas.text(panel_left + 32, y, "no cell pin")
    y += line + 14
    for bump_net in ("VDD", "VSS"):
        bump_mark(canvas, panel_left + 10, y + 7, 8, bump_net)
        canvas.text(panel_left + 32, y, f"{bump_net} bump feed")
        y += line + 10
    worst_mark(canvas, panel_left + 10, y + 7, 7)
    canvas.text(panel_left + 32, y, "worst drop")
    y += line + 10
    canvas.rectangle(panel_left, y + 7, 20, 1, BLACK)
    canvas.text(panel_left + 32, y, f"M8 and M9 straps of {net}")
    y += line
    canvas.text(panel_left + 32, y, "(centre lines)")

    canvas.png(arguments.png)
    print(f"{arguments.png}: {count} pins, worst drop {drop * 1000:.1f} mV "
          f"({100 * drop / arguments.supply:.2f}% of {arguments.supply:g} V) at {instance} "
          f"({worst_x:.2f}, {worst_y:.2f}), scale to {arguments.limit_pct:g}%, "
          f"{len(straps['M8'])} M8 and {len(straps['M9'])} M9 straps, "
          f"{len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
