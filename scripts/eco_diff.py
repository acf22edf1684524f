"""Logic difference between the routed netlist and the patched synthesis.

Both netlists are simulated over the same random and biased patterns, with every register output,
input port and macro output as a shared variable. A compare point (register D, clock gate enable,
macro input, output port) whose values differ, or that only the patched netlist has, is rebuilt
from the patched netlist's fan-in cone. The cone stops at shared variables and at nets of the
routed netlist that carry the same values, so unchanged logic is reused. The result is a Tcl file
of netlist edits for flow/eco_netlist.tcl.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
FUNCTIONS = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = expression.replace("pins['1']", "ONES").replace("pins['0']", "0")
    if expression.strip() == "1":
        expression = "ONES"
    return compile(expression.strip(), "<liberty>", "eval")


def split_connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
        pin, value = match.group(1), match.group(2).strip()
        if not value:
            continue
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",")]
            width = len(parts)
            for position, part in enumerate(parts):
                pins[f"{pin}[{width - 1 - position}]"] = clean(part)
        else:
            pins[pin] = clean(value)
    return pins


def source_name(instance):
    return instance.split("$")[0]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_diff: no module {top} in {path}")
    body = module.group(1)
    ports = {"input": [], "output": []}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        names = [clean(name) for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                ports[match.group(1)] += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports[match.group(1)].append(name)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = split_connections(match.group(3))
        if not pins:
            continue
        instances[clean(match.group(2))] = {"master": master, "pins": pins}
    return ports, instances


class Netlist:
    def __init__(self, path, top, library, constants):
        self.ports, self.instances = read_netlist(path, top)
        self.by_source = {}
        for name in self.instances:
            self.by_source.setdefault(source_name(name), name)
        self.library = library
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = library.get(instance["master"])
            for pin, net in instance["pins"].items():
                base = pin.split("[")[0]
                if (cell and base in cell["outputs"]) or (cell is None and base in MACRO_OUTPUTS):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports["input"]:
            self.driver[port] = ("<port>", port)
        self.values = {}

    def kind(self, name):
        master = self.instances[name]["master"]
        if master.startswith("fake"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("DLL"):
            return "latch"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def leaf_key(self, net):
        instance, pin = self.driver.get(net, (None, None))
        if instance is None:
            return ("undriven", net)
        if instance == "<port>":
            return ("port", pin)
        kind = self.kind(instance)
        if kind == "logic":
            return None
        return (kind, source_name(instance), pin)

    def evaluate(self, net, variables, width):
        ones = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "undriven":
                    self.values[current] = 0
                elif key[0] == "port" and key[1] in self.constants:
                    self.values[current] = ones if self.constants[key[1]] else 0
                else:
                    self.values[current] = variables(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.library[self.instances[instance]["master"]]
            pins = self.instances[instance]["pins"]
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                         for input_pin in cell["inputs"]}
            function = cell["outputs"][pin]
            if function is None:
                sys.exit(f"eco_diff: {instance} ({self.instances[instance]['master']}) has no function for {pin}")
            code = FUNCTIONS.get(function)
            if code is None:
                code = FUNCTIONS[function] = compile_function(function)
            value = eval(code, {"ONES": ones}, {"pins": arguments})
            self.values[current] = value & ones
            stack.pop()
        return self.values[net]

    def compare_points(self):
        points = {}
        for name, instance in self.instances.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            for pin, net in instance["pins"].items():
                base = pin.split("[")[0]
                if base in CLOCK_PINS or base in ("SI", "SE") and kind == "register":
                    continue
                if net in self.driver and self.driver[net] == (name, pin):
                    continue
                if kind == "register" and base != "D":
                    continue
                if kind == "gate" and base not in ("ENA", "SE"):
                    continue
                points[(kind, source_name(name), pin)] = net
        for port in self.ports["output"]:
            points[("output", port)] = port
        return points


PORT_BITS = set()


def escape(name):
    if name in PORT_BITS or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, top, routed, new_cells, new_nets, connections, clock_pins, reconnections):
    instances = {name: {"master": item["master"], "pins": dict(item["pins"])} for name, item in routed.instances.items()}
    for name, master in new_cells.items():
        instances[name] = {"master": master, "pins": {}}
    for instance, pin, net in connections:
        instances[instance]["pins"][pin] = net
    for instance, pin, net in reconnections:
        instances[instance]["pins"][pin] = net

    # the proof runs in functional mode: group clocks and scan pins of new cells take a neighbour's nets
    neighbour = next(name for name, item in routed.instances.items() if item["master"].startswith("SDF"))
    for instance, pin, net in clock_pins:
        if net == "group":
            net = routed.instances[neighbour]["pins"]["CLK"]
        elif net in ("scan_enable", "scan_in"):
            net = routed.instances[neighbour]["pins"]["SE"]
        instances[instance]["pins"][pin] = net

    # Lockup latches only pass scan data, which the proof holds off, and they have no partner in the
    # synthesized netlist, so the proof copy has a buffer in their place.
    for name, item in instances.items():
        if item["master"].startswith("DLL"):
            item["master"] = "BUFx2_ASAP7_75t_R"
            item["pins"] = {"A": item["pins"]["D"], "Y": item["pins"]["Q"]}

    nets = set(new_nets)
    for item in instances.values():
        nets.update(item["pins"].values())
    ports = set(routed.ports["input"]) | set(routed.ports["output"])
    PORT_BITS.update(ports)
    buses = defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[port] = []
    with open(path, "w") as handle:
        handle.write(f"module {top} ({', '.join(sorted(buses))});\n")
        for direction in ("input", "output"):
            names = {re.sub(r"\[\d+\]$", "", port) for port in routed.ports[direction]}
            for name in sorted(names):
                bits = buses[name]
                width = f"[{max(bits)}:{min(bits)}] " if bits else ""
                handle.write(f"  {direction} {width}{name};\n")
        for net in sorted(nets - ports):
            if re.fullmatch(r".*\[\d+\]", net) and net.split("[")[0] in buses:
                continue
            handle.write(f"  wire {escape(net)};\n")
        for name, item in instances.items():
            grouped = defaultdict(dict)
            for pin, net in item["pins"].items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    grouped[match.group(1)][int(match.group(2))] = net
                else:
                    grouped[pin] = net
            parts = []
            for pin, net in grouped.items():
                if isinstance(net, dict):
                    bits = [escape(net[index]) for index in sorted(net, reverse=True)]
                    parts.append(f".{pin}({{ {', '.join(bits)} }})")
                else:
                    parts.append(f".{pin}({escape(net)})")
            handle.write(f"  {item['master']} {escape(name)} ({', '.join(parts)});\n")
        handle.write("endmodule\n")


def variable_source(seed, width, bias):
    cache = {}

    def variable(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{bias}:{key}")
            value = 0
            for start in range(0, width, 64):
                word = 0
                for bit in range(min(64, width - start)):
                    if generator.random() < bias:
                        word |= 1 << bit
                value |= word << start
            cache[key] = value
        return cache[key]

    return variable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--scan-master", action="append", default=[],
                        help="FROM=TO: a new register of master FROM becomes TO")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--min-spread", type=int, default=24)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--point", action="append", default=[],
                        help="INSTANCE/PIN or an output port that differs although the patterns did not show it")
    parser.add_argument("--netlist-out", help="the routed netlist with the edits, for the equivalence proof")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--copy-only", action="store_true",
                        help="write the routed netlist as the proof reads it, with no edits")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    if arguments.copy_only:
        routed = Netlist(arguments.routed, arguments.top, library, {})
        write_netlist(arguments.netlist_out, arguments.top, routed, {}, set(), [], [], [])
        return
    constants = {}
    for item in arguments.const:
        name, value = item.split("=")
        constants[name] = int(value)
    scan_master = dict(item.split("=") for item in arguments.scan_master)

    routed = Netlist(arguments.routed, arguments.top, library, constants)
    patched = Netlist(arguments.patched, arguments.top, library, constants)
    for netlist in (routed, patched):
        unknown = sorted({instance["master"] for instance in netlist.instances.values()
                          if instance["master"] not in library and not instance["master"].startswith("fake")})
        if unknown:
            sys.exit(f"eco_diff: cells without a Liberty model: {' '.join(unknown)}")

    # registers pair by name, apart from the patch's new ones and the scan lockup latches
    def registers(netlist):
        return {source_name(name) for name in netlist.instances if netlist.kind(name) in ("register", "gate")}
    only_routed = sorted(registers(routed) - registers(patched))
    if only_routed:
        sys.exit(f"eco_diff: registers of the routed netlist missing from the patched one: {' '.join(only_routed[:20])}")

    width = arguments.patterns
    signatures_routed = {}
    signatures_patched = {}
    routed_points = routed.compare_points()
    patched_points = patched.compare_points()
    for batch, bias in enumerate((0.5, 0.12, 0.88)):
        variables = variable_source(1, width, bias)
        routed.values = {}
        patched.values = {}
        for key, net in routed_points.items():
            routed.evaluate(net, variables, width)
        for key, net in patched_points.items():
            patched.evaluate(net, variables, width)
        for net in list(routed.driver):
            routed.evaluate(net, variables, width)
        for net in list(patched.driver):
            patched.evaluate(net, variables, width)
        for net, value in routed.values.items():
            signatures_routed[net] = signatures_routed.get(net, 0) | (value << (batch * width))
        for net, value in patched.values.items():
            signatures_patched[net] = signatures_patched.get(net, 0) | (value << (batch * width))
    total = 3 * width

    changed = []
    added = []
    for key, net in sorted(patched_points.items()):
        if key not in routed_points:
            added.append(key)
        elif signatures_routed[routed_points[key]] != signatures_patched[net]:
            changed.append(key)
    removed = sorted(key for key in routed_points if key not in patched_points)
    forced = []
    for item in arguments.point:
        found = [key for key in patched_points
                 if (key[0] == "output" and key[1] == item) or (len(key) == 3 and f"{key[1]}/{key[2]}" == item)]
        if not found:
            sys.exit(f"eco_diff: no compare point {item} in the patched netlist")
        for key in found:
            if key not in changed and key not in added:
                changed.append(key)
                forced.append(key)

    # nets of the routed netlist by their values, for reuse
    by_signature = {}
    for net, value in signatures_routed.items():
        spread = bin(value).count("1")
        if min(spread, total - spread) < arguments.min_spread:
            continue
        instance, pin = routed.driver.get(net, (None, None))
        if instance is None:
            continue
        if instance != "<port>" and routed.kind(instance) in ("gate",):
            continue
        by_signature.setdefault(value, []).append(net)

    # Of the routed nets with a patched net's values, the one nearest the compare point in its old cone is
    # taken, so that buffers which repair put in front of the old cell stay in the path.
    def old_cone(net, limit=12):
        depth = {net: 0}
        frontier = [net]
        for level in range(1, limit):
            following = []
            for current in frontier:
                instance, pin = routed.driver.get(current, (None, None))
                if instance is None or instance == "<port>" or routed.kind(instance) != "logic":
                    continue
                cell = library[routed.instances[instance]["master"]]
                for input_pin in cell["inputs"]:
                    source = routed.instances[instance]["pins"].get(input_pin)
                    if source is not None and source not in depth:
                        depth[source] = level
                        following.append(source)
            frontier = following
        return depth

    def new_name(name):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)

    added_instances = sorted({patched.by_source[key[1]] for key in added})
    added_sources = {source_name(name) for name in added_instances}
    for key in added:
        if key[0] not in ("register", "gate"):
            sys.exit(f"eco_diff: the patched netlist adds a compare point of kind {key[0]}: {key}")

    new_cells = {}
    new_nets = set()
    net_map = {}
    queue = []

    def add_cell(name, instance, master, context):
        new_cells[name] = master
        for pin, net in patched.instances[instance]["pins"].items():
            queue.append((name, pin, net, context))

    # new registers and gates keep their names
    for instance in added_instances:
        master = patched.instances[instance]["master"]
        add_cell(instance, instance, scan_master.get(master, master), {})

    def routed_net(patched_net, context):
        if patched_net in net_map:
            return net_map[patched_net]
        key = patched.leaf_key(patched_net)
        if key is not None and key[0] in ("register", "gate", "macro", "latch"):
            if key[1] in added_sources:
                net_map[patched_net] = new_name(patched_net)
                new_nets.add(net_map[patched_net])
                return net_map[patched_net]
            instance = routed.by_source.get(key[1])
            if instance is None:
                sys.exit(f"eco_diff: {key[1]} is missing from the routed netlist")
            routed_pins = routed.instances[instance]["pins"]
            if key[2] not in routed_pins:
                sys.exit(f"eco_diff: {instance}/{key[2]} is not connected in the routed netlist")
            net_map[patched_net] = routed_pins[key[2]]
            return net_map[patched_net]
        if key is not None and key[0] == "port":
            net_map[patched_net] = patched_net
            return patched_net
        if key is not None and key[0] == "undriven":
            sys.exit(f"eco_diff: {patched_net} has no driver in the patched netlist")
        signature = signatures_patched[patched_net]
        if signature in by_signature and context is not None:
            candidates = by_signature[signature]
            return min(candidates, key=lambda net: (context.get(net, 1000), candidates.index(net)))
        instance, pin = patched.driver[patched_net]
        net_map[patched_net] = new_name(patched_net)
        new_nets.add(net_map[patched_net])
        name = new_name(instance)
        if name not in new_cells:
            add_cell(name, instance, patched.instances[instance]["master"], context)
        return net_map[patched_net]

    # each changed or added point takes the patched cone
    reconnections = []
    for key in changed:
        if key[0] == "output":
            sys.exit(f"eco_diff: output {key[1]} changed, which needs a port edit")
        instance = routed.by_source[key[1]]
        # The patterns did not show a forced point's difference, so nets with equal values are not taken
        # as equal in its cone, which is copied down to registers, ports and macros.
        context = None if key in forced else old_cone(routed.instances[instance]["pins"][key[2]])
        reconnections.append((instance, key[2], routed_net(patched_points[key], context)))

    # clock, scan-in and scan-enable pins are joined by the layout stages
    connections = []
    clock_pins = []
    while queue:
        instance, pin, net, context = queue.pop()
        base = pin.split("[")[0]
        master = new_cells[instance]
        if base in CLOCK_PINS:
            driver = patched.driver.get(net, (None, None))[0]
            if driver in added_instances:
                clock_pins.append((instance, pin, routed_net(net, context)))
            else:
                clock_pins.append((instance, pin, "group"))
        elif base == "SE" and master.startswith("ICG"):
            clock_pins.append((instance, pin, "scan_enable"))
        else:
            connections.append((instance, pin, routed_net(net, context)))
    for instance in added_instances:
        if new_cells[instance].startswith("SDF"):
            clock_pins.append((instance, "SE", "scan_enable"))
            clock_pins.append((instance, "SI", "scan_in"))

    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_diff.py from the routed and the patched netlist\n")
        for name, master in sorted(new_cells.items()):
            handle.write(f"eco_cell {{{name}}} {master}\n")
        for net in sorted(new_nets):
            handle.write(f"eco_net {{{net}}}\n")
        for instance, pin, net in sorted(set(connections)):
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for instance, pin, net in sorted(set(clock_pins)):
            handle.write(f"eco_special_pin {{{instance}}} {pin} {{{net}}}\n")
        for instance, pin, net in sorted(reconnections):
            handle.write(f"eco_reconnect {{{instance}}} {pin} {{{net}}}\n")

    if arguments.netlist_out:
        write_netlist(arguments.netlist_out, arguments.top, routed, new_cells, new_nets, connections,
                      clock_pins, reconnections)

    with open(arguments.report, "w") as handle:
        handle.write(f"patterns {total}\n")
        handle.write(f"compare points: routed {len(routed_points)}, patched {len(patched_points)}\n")
        handle.write(f"changed {len(changed)}, added {len(added)}, only in the routed netlist {len(removed)}\n")
        for key in changed:
            handle.write(("forced " if key in forced else "changed ") + " ".join(key[1:]) + "\n")
        for key in added:
            handle.write("added " + " ".join(key[1:]) + "\n")
        for key in removed:
            handle.write("routed only " + " ".join(key[1:]) + "\n")
        handle.write(f"new cells {len(new_cells)}, new nets {len(new_nets)}, reconnected pins {len(reconnections)}\n")
        reused = sorted(set(net for net in net_map.values() if net not in new_nets))
        handle.write(f"routed nets reused {len(reused)}\n")
    print(open(arguments.report).read().splitlines()[2])


if __name__ == "__main__":
    main()
