#!/usr/bin/env python3
import itertools
import os
import re
import sys

INSTANCE = "u_cmd_fifo.u_ram.u_macro"
MARGIN_UM = 10.0


def fail(message):
    sys.exit(f"ir_split: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot parse '{text}' as a number")


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        yield from enumerate(handle, 1)


def table_rows(path, header, size):
    for count, line in lines_of(path):
        fields = line.rstrip("\n").split(",")
        if count == 1:
            if fields[0] != header:
                fail(f"{path}:1: header does not start with '{header}'")
        elif len(fields) != size or not line.endswith("\n"):
            fail(f"{path}:{count}: expected {size} fields on a whole line")
        else:
            yield f"{path}:{count}", fields


def read_settings(path):
    text = "".join(line for _, line in lines_of(path))
    ohms = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    volts = re.search(r'set ::so::volts "([^"]*)"', text)
    watts = re.search(r'"%s" "([^"]*)"' % re.escape(INSTANCE), text)
    if not (ohms and volts and watts):
        fail(f"{path}: no layer resistances, supply or power of {INSTANCE}")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    resistances = {layer: number(value, path) for layer, value in zip(values[::2], values[1::2])}
    return resistances, number(volts.group(1), path), number(watts.group(1), path)


def read_def(path, order):
    scale, placement, section, net, statement = None, None, None, None, []
    vias, wires, placed, uses = {}, [], {}, {}
    for count, line in lines_of(path):
        words = line.split()
        where = f"{path}:{count}"
        if not words:
            continue
        if words[0] in ("VIAS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if section == "SPECIALNETS":
                break
            section = None
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = number(words[3], where)
        elif words[:2] == ["-", INSTANCE]:
            placement = words

        # via definitions
        elif section == "VIAS":
            statement += words
            if statement[-1] != ";":
                continue
            if "ROWCOL" in statement:
                at = statement.index("ROWCOL")
                cut = statement[statement.index("LAYERS") + 2]
                cuts = int(number(statement[at + 1], where) * number(statement[at + 2], where))
            else:
                layers = [statement[at + 1] for at, word in enumerate(statement) if word == "RECT"]
                cut = sorted(set(layers), key=order.index)[1]
                cuts = layers.count(cut)
            vias[statement[1]] = (cut, cuts)
            statement = []

        # special wires and placed vias
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            if "USE" in words:
                uses[net] = words[words.index("USE") + 1]
            if "ROUTED" not in words and "NEW" not in words:
                continue
            at = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
            layer, width = words[at + 1], number(words[at + 2], where) / scale
            points = []
            for at, word in enumerate(words):
                if word == "(":
                    x = points[-1][0] if words[at + 1] == "*" else round(number(words[at + 1], where) / scale, 4)
                    y = points[-1][1] if words[at + 2] == "*" else round(number(words[at + 2], where) / scale, 4)
                    points.append((x, y))
            tail = words[len(words) - words[::-1].index(")"):]
            if tail and tail[0] not in ("+", ";"):
                placed[(net, layer) + points[-1]] = tail[0]
            elif len(points) == 2 and width > 0:
                wires.append((net, layer, width) + points[0] + points[1])
    if not (scale and placement and vias and wires):
        fail(f"{path}: no units, placement of {INSTANCE}, vias or special wires")
    at = placement.index("(")
    origin = tuple(number(value, path) / scale for value in placement[at + 1:at + 3])
    return (placement[2], origin, placement[at + 4]), vias, wires, placed, uses


def read_pins(path, master, pin, origin, orientation):
    size, rects, inside, layer = None, [], None, None
    for count, line in lines_of(path):
        words = line.replace(";", " ").split()
        where = f"{path}:{count}"
        if words[:2] == ["MACRO", master]:
            inside = "macro"
        elif inside and words[:2] == ["END", master]:
            break
        elif inside and words[:1] == ["SIZE"]:
            size = (number(words[1], where), number(words[3], where))
        elif inside and words[:2] == ["PIN", pin]:
            inside = "pin"
        elif inside == "pin" and words[:2] == ["END", pin]:
            inside = "macro"
        elif inside == "pin" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside == "pin" and words[:1] == ["RECT"]:
            rects.append([layer] + [number(word, where) for word in words[1:5]])
    if not (size and rects):
        fail(f"{path}: no size or {pin} pin shapes for {master}")
    if orientation not in ("N", "S", "FN", "FS"):
        fail(f"{INSTANCE} orientation {orientation} is not handled")

    # pin shapes to design coordinates
    for rect in rects:
        if orientation in ("S", "FN"):
            rect[1], rect[3] = size[0] - rect[3], size[0] - rect[1]
        if orientation in ("S", "FS"):
            rect[2], rect[4] = size[1] - rect[4], size[1] - rect[2]
        rect[1:] = [rect[1] + origin[0], rect[2] + origin[1], rect[3] + origin[0], rect[4] + origin[1]]
    return (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]), rects


def read_currents(path, box):
    graph = {}
    low_x, low_y, high_x, high_y = box[0] - MARGIN_UM, box[1] - MARGIN_UM, box[2] + MARGIN_UM, box[3] + MARGIN_UM
    for where, fields in table_rows(path, "Node0 Layer", 7):
        x0, y0, x1, y1, current = (number(fields[at], where) for at in (1, 2, 4, 5, 6))
        if not any(low_x <= x <= high_x and low_y <= y <= high_y for x, y in ((x0, y0), (x1, y1))):
            continue
        first, second = (fields[0], round(x0, 4), round(y0, 4)), (fields[3], round(x1, 4), round(y1, 4))
        graph.setdefault(first, []).append((second, current))
        graph.setdefault(second, []).append((first, current))
    if not graph:
        fail(f"{path}: no resistors near {INSTANCE}")
    return graph


def read_voltage(path, net):
    found = None
    for where, fields in table_rows(path, "Instance", 6):
        voltage = number(fields[5], where)
        if fields[0] == INSTANCE and fields[1] == net:
            found = (round(number(fields[3], where), 4), voltage)
    if not found:
        fail(f"{path}: no {net} row for {INSTANCE}")
    return found


def distance(first, second):
    return abs(first[1] - second[1]) + abs(first[2] - second[2])


# the currents carry no direction, so each edge takes the direction that balances its node
# around one edge of known direction. +1 leaves the node towards the higher drop, which on
# a ground net is against the current.
def balance(graph, node, known, sign):
    edges = graph[node]
    if len(edges) > 16:
        fail(f"node {node} has {len(edges)} resistors")
    fixed = [other for other, _ in edges].index(known)
    best = None
    for pattern in itertools.product((1, -1), repeat=len(edges) - 1):
        pattern = pattern[:fixed] + (sign,) + pattern[fixed:]
        residual = abs(sum(direction * current for direction, (_, current) in zip(pattern, edges)))
        if best is None or residual < best[0]:
            best = (residual, pattern)
    return best[1]


def shape_width(wires, net, layer, x, y):
    for wire_net, wire_layer, width, x0, y0, x1, y1 in wires:
        if wire_net == net and wire_layer == layer and \
                min(x0, x1) - width / 2 <= x <= max(x0, x1) + width / 2 and \
                min(y0, y1) - width / 2 <= y <= max(y0, y1) + width / 2:
            return width
    fail(f"no {net} {layer} special wire at ({x:.3f}, {y:.3f})")


def walk(graph, wires, net, ohms, start, stop, known, sign):
    total, node = 0.0, start
    while node != stop:
        pattern = balance(graph, node, known, sign)
        ahead = [(direction, other, current) for direction, (other, current) in zip(pattern, graph[node])
                 if other[0] == node[0] and
                 abs(distance(node, other) + distance(other, stop) - distance(node, stop)) < 1e-6]
        if not ahead:
            fail(f"no {node[0]} path from {node[1:]} to {stop[1:]}")
        direction, other, current = min(ahead, key=lambda item: distance(node, item[1]))
        width = shape_width(wires, net, node[0], (node[1] + other[1]) / 2, (node[2] + other[2]) / 2)
        total += direction * current * ohms[node[0]] * distance(node, other) / width
        known, sign, node = node, -direction, other
    return total


def split(directory, net, use, settings, design, box, pins):
    ohms, volts, watts = settings
    vias, wires, placed = design
    order = list(ohms)
    graph = read_currents(os.path.join(directory, f"{net}.current.csv"), box)
    pin_x, voltage = read_voltage(os.path.join(directory, f"{net}.voltage.csv"), net)
    drop = volts - voltage if use == "POWER" else voltage

    def cut_of(node):
        name = placed.get((net,) + node)
        if name not in vias:
            fail(f"no {net} via in the design at {node}")
        return vias[name]

    def via_ohms(node):
        cut, cuts = cut_of(node)
        return ohms[cut] / cuts

    def upward(node):
        return [(other, current) for other, current in graph.get(node, []) if order.index(other[0]) > order.index(node[0])]

    def upper(node):
        found = upward(node)
        if len(found) != 1:
            fail(f"expected one via above {net} node {node}, found {len(found)}")
        return found[0]

    # pin stripes down to their strap
    stripes = []
    for layer, low_x, low_y, high_x, high_y in pins:
        pin = (layer, pin_x, round((low_y + high_y) / 2, 4))
        if len(graph.get(pin, [])) != 1:
            fail(f"expected one {net} resistor at pin node {pin}")
        (via, current), = graph[pin]
        resistance = ohms[layer] * distance(pin, via) / (high_y - low_y) + via_ohms(via)
        stripes.append(dict(y=pin[2], via=via, landing=upper(via)[0], current=current, ohms=resistance))
    straps = {stripe["landing"][:2] for stripe in stripes}
    if len(straps) != 1:
        fail(f"{net} stripes land on {len(straps)} straps")
    (strap_layer, strap_x), = straps

    # strap crossings, and the nearest strap above the rows
    crossings = sorted((node for node in graph if node[:2] == (strap_layer, strap_x) and upward(node)),
                       key=lambda node: node[2])
    inside = [node for node in crossings if box[1] <= node[2] <= box[3]]
    if not inside:
        fail(f"no {net} strap crossing over {INSTANCE}")
    first = crossings.index(inside[0])
    candidates = crossings[max(first - 1, 0):first + len(inside) + 1]
    row_layer = upper(inside[0])[0][0]
    row_ys = {upper(crossing)[0][2] for crossing in candidates}
    landings = [node for node in graph if node[0] == row_layer and node[2] in row_ys and upward(node)]
    top_x = min((node[1] for node in landings), key=lambda x: abs(x - strap_x))

    # segments from the pin node up to the top strap
    rows = []
    for crossing in candidates:
        row, row_current = upper(crossing)
        landing = (row_layer, top_x, row[2])
        top, top_current = upper(landing)
        stripe = min(stripes, key=lambda stripe: abs(stripe["landing"][2] - crossing[2]))
        segments = [stripe["current"] * stripe["ohms"],
                    walk(graph, wires, net, ohms, crossing, stripe["landing"], row, -1),
                    None,
                    -walk(graph, wires, net, ohms, row, landing, crossing, 1),
                    top_current * via_ohms(landing)]
        rows.append(dict(crossing=crossing, row=row, stripe=stripe, current=row_current, landing=landing, top=top,
                         segments=segments))

    # strap to row via from the loop whose two crossings differ most in current
    near, far = max(zip(rows, rows[1:]), key=lambda pair: abs(pair[0]["current"] - pair[1]["current"]))
    strap_drop = walk(graph, wires, net, ohms, near["crossing"], far["crossing"], near["row"], -1)
    top_drop = walk(graph, wires, net, ohms, near["top"], far["top"], near["landing"], 1)
    rise = [row["segments"][3] + row["segments"][4] for row in (near, far)]
    cut_ohms = (strap_drop - top_drop - rise[1] + rise[0]) / (far["current"] - near["current"])
    for row in rows:
        row["segments"][2] = cut_ohms * row["current"]

    # report
    pin_layer, strap_cut, row_cut = pins[0][0], cut_of(stripes[0]["via"])[0], cut_of(near["crossing"])[0]
    top_cut, top_layer = cut_of(near["landing"])[0], near["top"][0]
    print(f"{net}  drop at {INSTANCE} {drop * 1e3:.2f} mV, {100 * drop / volts:.2f} % of {volts:.2f} V")
    print(f"     current {sum(stripe['current'] for stripe in stripes) * 1e3:.2f} mA as the sum of its "
          f"{len(stripes)} stripe currents, against {watts * 1e3:.2f} mW / {volts:.2f} V = {watts / volts * 1e3:.2f} mA")
    print(f"     {pin_layer} stripes {pins[0][4] - pins[0][2]:.3f} um to the {strap_layer} strap at x {strap_x:.3f} "
          f"({shape_width(wires, net, strap_layer, strap_x, inside[0][2]):.3f} um), {row_layer} rows "
          f"({shape_width(wires, net, row_layer, strap_x, inside[0][2]):.3f} um) to the {top_layer} strap at x "
          f"{top_x:.3f} ({shape_width(wires, net, top_layer, top_x, inside[0][2]):.3f} um)")
    print(f"     {strap_cut} {via_ohms(stripes[0]['via']):.3f} ohm and {top_cut} {via_ohms(near['landing']):.3f} ohm "
          f"by cut count")
    print(f"     {row_cut} {cut_ohms:.3f} ohm from the loop through the crossings at y {near['crossing'][2]:.3f} and "
          f"{far['crossing'][2]:.3f} ({near['current'] * 1e3:.3f} and {far['current'] * 1e3:.3f} mA), "
          f"{via_ohms(near['crossing']):.3f} ohm by cut count")
    names = [f"{pin_layer}+{strap_cut}", strap_layer, row_cut, row_layer, top_cut]
    print(f"     {'row y':>8} {'stripe y':>8}  " + " ".join(f"{name:>6}" for name in names) +
          f" {'connection':>10} {'grid':>6}   (mV)")
    shares = []
    for row in rows:
        if row["crossing"] not in inside:
            continue
        own = sum(row["segments"])
        shares.append((own, drop - own))
        print(f"     {row['crossing'][2]:8.3f} {row['stripe']['y']:8.3f}  " +
              " ".join(f"{value * 1e3:6.2f}" for value in row["segments"]) +
              f" {own * 1e3:10.2f} {(drop - own) * 1e3:6.2f}")
    return drop, shares


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_split.py IR_DIR DEF MACRO_LEF")
    directory, def_path, lef_path = sys.argv[1:]
    for path in (os.path.join(directory, "VDD.tcl"), def_path, lef_path):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    settings = read_settings(os.path.join(directory, "VDD.tcl"))
    (master, origin, orientation), vias, wires, placed, uses = read_def(def_path, list(settings[0]))

    for net in uses:
        for kind in ("current", "voltage"):
            if not os.path.isfile(os.path.join(directory, f"{net}.{kind}.csv")):
                fail(f"missing input {os.path.join(directory, f'{net}.{kind}.csv')}")

    summary = []
    for net, use in uses.items():
        box, pins = read_pins(lef_path, master, net, origin, orientation)
        drop, shares = split(directory, net, use, settings, (vias, wires, placed), box, pins)
        summary.append((net, drop, shares))
        print()
    for net, drop, shares in summary:
        own = [share[0] * 1e3 for share in shares]
        grid = [share[1] * 1e3 for share in shares]
        print(f"{net}  drop {drop * 1e3:.2f} mV, connection {sum(own) / len(own):.2f} mV ({min(own):.2f} to "
              f"{max(own):.2f}), grid {sum(grid) / len(grid):.2f} mV ({min(grid):.2f} to {max(grid):.2f}), "
              f"mean and range over {len(shares)} rows")


if __name__ == "__main__":
    main()
