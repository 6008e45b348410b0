#!/usr/bin/env python3
"""Engine ECO patch"""

import argparse
import gzip
import hashlib
import math
import random
import re
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Masters the layout does not use, and their replacements
LAYOUT_SWAP = [
    (re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|SL)$"), r"SDFHx\1_ASAP7_75t_\2"),
    (re.compile(r"^(BUF\w+|INV\w+)_ASAP7_75t_SL$"), r"\1_ASAP7_75t_L"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def log(message):
    print(f"derive_patch: {message}", flush=True)


# Liberty functions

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
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            info = {"outputs": {}, "inputs": [], "sequential": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                info["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    info["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction == "input":
                    info["inputs"].append(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                if bus.group(2) == "output":
                    info["outputs"][bus.group(1)] = None
                else:
                    info["inputs"].append(bus.group(1))
            cells[name] = info
    return cells


def compile_function(expression):
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", code)
    code = code.replace("pins['1']", "MASK").replace("pins['0']", "0")
    if code.strip() in ("1", "0"):
        code = "MASK" if code.strip() == "1" else "0"
    return eval(f"lambda pins, MASK: ({code}) & MASK")  # noqa: S307


# Structural Verilog

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}  # name -> (master, {pin: net})
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        return name

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [self.clean(n) for n in re.split(r",(?![^\[]*\])", match.group(5)) if n.strip()]
                if keyword in ("input", "output"):
                    for name in names:
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            step = -1 if high >= low else 1
                            bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                        else:
                            bits = [name]
                        (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                raise SystemExit(f"derive_patch: {path}: assign statements are not handled: {statement[:80]}")
            if keyword.startswith("endmodule"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"derive_patch: {path}: unparsed statement: {statement[:80]}")
            master, name, pins = match.group(1), self.clean(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    # A bus pin takes its bits most significant first
                    bits = [self.clean(b) for b in re.split(r",(?![^\[]*\])", value[1:-1]) if b.strip()]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin.group(1)}[{index}]"] = bit
                elif value:
                    connections[pin.group(1)] = self.clean(value)
            self.instances[name] = (master, connections)

    def index(self, library):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            outputs = library[master]["outputs"] if master in library else {}
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def is_register(library, master):
    return master in library and library[master]["sequential"] and "QN" in library[master]["outputs"] \
        and ("D" in library[master]["inputs"])


# Signatures

class Simulator:
    def __init__(self, netlist, library, leaf_source):
        self.netlist = netlist
        self.library = library
        self.leaf_source = leaf_source
        self.leaves = {}
        self.values = {}
        self.functions = {}

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.leaf_source(key)
        return self.leaves[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.evaluate(current, stack)
            if result is not None:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net, stack):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.netlist.drivers:
            return self.leaf_value(("port", net))
        instance, pin = self.netlist.drivers[net]
        master, connections = self.netlist.instances[instance]
        info = self.library.get(master)
        if info is None or info["outputs"].get(pin) is None:
            return self.leaf_value(("macro", instance, pin))
        if info["sequential"]:
            state = self.leaf_value(("register", register_key(instance)))
            return (~state) & MASK if pin == "QN" else state
        missing = [connections[p] for p in info["inputs"] if p in connections and connections[p] not in self.values]
        if missing:
            stack.extend(missing)
            return None
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(info["outputs"][pin])
        pins = {p: self.values[connections[p]] for p in info["inputs"] if p in connections}
        return self.functions[key](pins, MASK)


# Placement from DEF

def read_def_positions(path):
    positions = {}
    units = 1000
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(4)) / units, int(match.group(5)) / units, match.group(2))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed start netlist")
    parser.add_argument("--start-def", required=True, help="routed start DEF, for cell places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    library = read_liberty(arguments.lib)
    log(f"{len(library)} cells in the libraries")
    start = Netlist(arguments.start)
    new = Netlist(arguments.new)
    for netlist in (start, new):
        unknown = sorted({m for m, _ in netlist.instances.values() if m not in library and not PHYSICAL.match(m)
                          and not m.startswith("fakeram")})
        if unknown:
            raise SystemExit(f"derive_patch: {netlist.path}: masters without Liberty: {unknown[:5]}")
        netlist.index(library)
        log(f"{netlist.path}: {len(netlist.instances)} instances")
    positions = read_def_positions(arguments.start_def)

    # Leaf values follow from the leaf's name and the seed alone
    # Five blocks of patterns, with each leaf 1 at a rate of 1/16, 1/4, 1/2,
    # 3/4 and 15/16, so that long carries and wide gates are exercised too.
    block = WIDTH // 5

    def leaf_source(key, salt=""):
        digest = hashlib.sha256(f"{arguments.seed}{salt}{key!r}".encode()).digest()
        generator = random.Random(digest)
        words = [generator.getrandbits(block) for _ in range(4)]
        blocks = [words[0] & words[1] & words[2] & words[3], words[0] & words[1], words[2],
                  words[0] | words[1], words[0] | words[1] | words[2] | words[3]]
        value = 0
        for index, bits in enumerate(blocks):
            value |= bits << (index * block)
        return value

    start_sim = Simulator(start, library, leaf_source)
    new_sim = Simulator(new, library, leaf_source)

    # Endpoints of each netlist by name
    def endpoints(netlist):
        points = {}
        for name, (master, connections) in netlist.instances.items():
            if is_register(library, master) and not name.startswith("scan_lockup"):
                points[("register", register_key(name))] = (name, "D", connections.get("D"))
            elif master.startswith("fakeram"):
                for pin, net in connections.items():
                    if pin.split("[")[0] not in library.get(master, {"outputs": {}})["outputs"] and pin.lower() != "clk":
                        points[("macro", name, pin)] = (name, pin, net)
        for port in netlist.outputs:
            points[("port", port)] = (None, port, port)
        return points

    start_points = endpoints(start)
    new_points = endpoints(new)
    added = sorted(k for k in new_points if k not in start_points)
    removed = sorted(k for k in start_points if k not in new_points)
    # Nets whose cone holds an added or a removed register
    # Such a net can't be matched, and an endpoint over one has changed,
    # even where random values never show the difference.
    def reaches(netlist, keys):
        memo = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    memo[current] = False
                    stack.pop()
                    continue
                instance, _ = driver
                master, connections = netlist.instances[instance]
                info = library.get(master)
                if info is None or info["sequential"]:
                    memo[current] = register_key(instance) in keys
                    stack.pop()
                    continue
                inputs = [connections[p] for p in info["inputs"] if p in connections]
                pending = [n for n in inputs if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[current] = any(memo[n] for n in inputs)
                stack.pop()
            return memo[net]
        return visit

    new_over_added = reaches(new, {k[1] for k in added})
    start_over_removed = reaches(start, {k[1] for k in removed})

    changed = []
    for key in sorted(set(start_points) & set(new_points)):
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        if start_sim.value(start_points[key][2]) != new_sim.value(new_points[key][2]) \
                or new_over_added(new_points[key][2]) or start_over_removed(start_points[key][2]):
            changed.append(key)
    log(f"endpoints: {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for key in added + removed:
        if key[0] != "register":
            raise SystemExit(f"derive_patch: only registers may be added or removed, not {key}")

    # Start nets by signature, active nets only
    by_signature = {}
    for net in list(start.drivers) + start.inputs:
        instance = start.drivers.get(net, (None,))[0]
        if instance and PHYSICAL.match(start.instances[instance][0]):
            continue
        value = start_sim.value(net)
        if start_over_removed(net):
            continue
        ones = bin(value).count("1")
        if ones < WIDTH // 100 or ones > WIDTH - WIDTH // 100:
            continue
        by_signature.setdefault(value, []).append(net)

    # Copy each changed cone down to nets that the start holds
    new_cells = {}   # new netlist instance -> patch name
    net_map = {}     # new netlist net -> start or patch net
    register_map = {}

    start_registers = {register_key(n): n for n, (m, _) in start.instances.items() if is_register(library, m)}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                net_map[current] = current
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                if current not in start.inputs:
                    raise SystemExit(f"derive_patch: input {current} of the new netlist is not a start port")
                net_map[current] = current
                stack.pop()
                continue
            instance, pin = driver
            master, connections = new.instances[instance]
            if library[master]["sequential"]:
                key = register_key(instance)
                if key in start_registers:
                    net_map[current] = start.instances[start_registers[key]][1]["QN"]
                else:
                    # A new register keeps its name, so that the equivalence check pairs it
                    net_map[current] = arguments.prefix + "net_" + re.sub(r"\W", "_", key)
                    new_cells.setdefault(instance, instance)
                stack.pop()
                continue
            if master.startswith("fakeram"):
                net_map[current] = start.instances[instance][1][pin]
                stack.pop()
                continue
            candidates = None if new_over_added(current) else by_signature.get(new_sim.value(current))
            if candidates:
                net_map[current] = min(candidates, key=lambda n: len(start.loads.get(n, [])))
                stack.pop()
                continue
            pending = [connections[p] for p in library[master]["inputs"]
                       if p in connections and connections[p] not in net_map]
            if pending:
                stack.extend(pending)
                continue
            patch_name = new_cells.setdefault(instance, f"{arguments.prefix}{len(new_cells)}")
            net_map[current] = f"{patch_name}_{pin}"
            stack.pop()
        return net_map[net]

    reconnect = []  # (start instance, pin, new net)
    for key in changed:
        instance, pin, net = new_points[key]
        target = map_net(net)
        start_instance, start_pin, start_net = start_points[key]
        if start_instance is None:
            raise SystemExit(f"derive_patch: output port {key[1]} changed, which this patch method does not handle")
        reconnect.append((start_instance, start_pin, target))
    for key in added:
        instance, pin, net = new_points[key]
        map_net(new.instances[instance][1]["QN"])
        map_net(net)

    # Scan chain hops, through the buffers and inverters that hold repair put on them
    passing = re.compile(r"^(BUF|HB|INV|CKINV)")

    def scan_successor(net):
        for load, pin in start.loads.get(net, []):
            master = start.instances[load][0]
            if (pin == "SI" and is_register(library, master)) or (load.startswith("scan_lockup") and pin == "D"):
                return load, pin, net
        for load, pin in start.loads.get(net, []):
            if passing.match(start.instances[load][0]):
                found = scan_successor(start.instances[load][1]["Y"])
                if found:
                    return found
        return None

    def scan_predecessor(net):
        while net in start.drivers:
            instance, _ = start.drivers[net]
            master, connections = start.instances[instance]
            if passing.match(master):
                net = connections["A"]
                continue
            return instance if library[master]["sequential"] else None
        return None

    # Removed registers leave their chain
    # The register after a run of removed ones takes the scan input of the
    # run's first register.
    removed_registers = [start_registers[k[1]] for k in removed]
    removed_set = set(removed_registers)
    scan_bypass = []  # (load instance, pin, net)
    for register in removed_registers:
        connections = start.instances[register][1]
        if scan_predecessor(connections["SI"]) in removed_set:
            continue
        found = scan_successor(connections["QN"])
        while found and found[0] in removed_set:
            found = scan_successor(start.instances[found[0]][1]["QN"])
        if not found:
            raise SystemExit(f"derive_patch: no chain successor after {register}")
        scan_bypass.append((found[0], found[1], connections["SI"]))

    # Added registers: clock, enable and chain place from the nearest register of their clock domain
    new_registers = [i for i in new_cells if library[new.instances[i][0]]["sequential"]]
    patch_positions = {}

    def centroid(nets, exclude):
        points = []
        for net in nets:
            for instance, _ in start.loads.get(net, []) + ([start.drivers[net]] if net in start.drivers else []):
                if instance in exclude or instance not in positions:
                    continue
                points.append(positions[instance][:2])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Start nets that each patch cell touches
    def patch_connections(instance):
        master, connections = new.instances[instance]
        result = {}
        for pin, net in connections.items():
            if pin in library[master]["outputs"]:
                # An output that the start already holds stays open
                target = net_map.get(net)
                if target and target.startswith(arguments.prefix):
                    result[pin] = target
            elif pin != "CLK":
                result[pin] = map_net(net)
        return result

    cell_nets = {i: patch_connections(i) for i in new_cells}
    # Loads of patch outputs in the start
    reconnect_by_net = defaultdict(list)
    for instance, pin, net in reconnect:
        reconnect_by_net[net].append(instance)
    for _ in range(20):
        for instance, nets in cell_nets.items():
            points = []
            for pin, net in nets.items():
                for load in reconnect_by_net.get(net, []):
                    if load in positions:
                        points.append(positions[load][:2])
                place = centroid([net], removed_set)
                if place:
                    points.append(place)
                for other, other_nets in cell_nets.items():
                    if other != instance and net in other_nets.values() and other in patch_positions:
                        points.append(patch_positions[other])
            if points:
                patch_positions[instance] = (sum(p[0] for p in points) / len(points),
                                             sum(p[1] for p in points) / len(points))

    domains = {}
    for instance in new_registers:
        clock = new.instances[instance][1]["CLK"]
        members = [start_registers[register_key(i)] for i, (m, c) in new.instances.items()
                   if c.get("CLK") == clock and i != instance and is_register(library, m)
                   and register_key(i) in start_registers]
        place = patch_positions.get(instance)
        if place is None or not members:
            raise SystemExit(f"derive_patch: no place or clock domain for {instance}")
        neighbour = min((m for m in members if m in positions),
                        key=lambda m: math.dist(positions[m][:2], place))
        domains[instance] = neighbour

    # Chain insertion after each neighbour
    # The new register takes the net that fed the next scan input, with any
    # hold buffers on it, and drives that input itself.
    chain_insert = []
    scan_source = {}
    for instance in new_registers:
        neighbour = domains[instance]
        found = scan_successor(start.instances[neighbour][1]["QN"])
        if not found or found[0] in removed_set:
            raise SystemExit(f"derive_patch: no chain successor after {neighbour}")
        chain_insert.append((instance, neighbour, found[:2]))
        scan_source[instance] = found[2]

    # Start cells that drive nothing once the patch is in
    patched = {name: (master, dict(connections)) for name, (master, connections) in start.instances.items()
               if name not in removed_set}
    for instance, pin, net in reconnect + scan_bypass:
        patched[instance][1][pin] = net
    for instance, neighbour, (load, pin) in chain_insert:
        patched[load][1][pin] = net_map[new.instances[instance][1]["QN"]]
    for instance, patch_name in new_cells.items():
        patched[patch_name] = (new.instances[instance][0], dict(cell_nets[instance]))
    drivers = {}
    for name, (master, connections) in patched.items():
        outputs = library[master]["outputs"] if master in library else {}
        for pin, net in connections.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                drivers[net] = name
    live = set()
    work = []
    for name, (master, connections) in patched.items():
        info = library.get(master)
        if PHYSICAL.match(master) or info is None or info["sequential"]:
            live.add(name)
            work.append(name)
    for port in start.outputs:
        if port in drivers and drivers[port] not in live:
            live.add(drivers[port])
            work.append(drivers[port])
    while work:
        name = work.pop()
        master, connections = patched[name]
        outputs = library[master]["outputs"] if master in library else {}
        for pin, net in connections.items():
            if pin not in outputs and pin.split("[")[0] not in outputs and net in drivers and drivers[net] not in live:
                live.add(drivers[net])
                work.append(drivers[net])
    dead = sorted(n for n in patched if n not in live)
    dead_patch = [n for n in dead if n in set(new_cells.values())]
    if dead_patch:
        raise SystemExit(f"derive_patch: patch cells that drive nothing: {dead_patch[:5]}")
    log(f"{len(dead)} start cells drive nothing once the patch is in")

    # Write the patch
    lines = []
    lines.append("# Engine ECO patch, generated by eco/derive_patch.py")
    lines.append(f"# start {arguments.start}")
    lines.append(f"# new   {arguments.new}")
    lines.append(f"# {len(changed)} changed endpoints, {len(added)} added and {len(removed)} removed registers,")
    lines.append(f"# {len(new_cells)} new cells")
    lines.append("")
    lines.append("# Removed registers")
    for register in removed_registers:
        lines.append(f"remove {register}")
    lines.append("")
    lines.append("# Scan chain bypass of removed registers")
    for load, pin, source in scan_bypass:
        lines.append(f"connect {load} {pin} {source}")
    lines.append("")
    lines.append("# New cells: name master x y pin=net ...")
    for instance, patch_name in sorted(new_cells.items(), key=lambda item: item[1]):
        master, connections = new.instances[instance]
        layout_master = master
        for pattern, replacement in LAYOUT_SWAP:
            layout_master = pattern.sub(replacement, layout_master)
        pins = dict(cell_nets[instance])
        if instance in domains:
            neighbour = domains[instance]
            pins["CLK"] = start.instances[neighbour][1]["CLK"]
            pins["SE"] = start.instances[neighbour][1]["SE"]
            pins["SI"] = scan_source[instance]
        x, y = patch_positions.get(instance, (0.0, 0.0))
        text = " ".join(f"{p}={n}" for p, n in sorted(pins.items()))
        lines.append(f"add {patch_name} {layout_master} {x:.3f} {y:.3f} {text}")
    lines.append("")
    lines.append("# Changed endpoints")
    for instance, pin, net in reconnect:
        lines.append(f"connect {instance} {pin} {net}")
    lines.append("")
    lines.append("# Scan chain places of new registers")
    for instance, neighbour, (load, pin) in chain_insert:
        output = net_map[new.instances[instance][1]["QN"]]
        lines.append(f"connect {load} {pin} {output}")
    lines.append("")
    lines.append("# Start logic that drives nothing once the patch is in")
    for name in dead:
        lines.append(f"remove {name}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write("kind\tname\n")
        for key in changed:
            handle.write(f"changed\t{'.'.join(str(k) for k in key[1:])}\n")
        for key in added:
            handle.write(f"added\t{key[1]}\n")
        for key in removed:
            handle.write(f"removed\t{key[1]}\n")
        for name in dead:
            handle.write(f"dead\t{name}\t{start.instances[name][0]}\n")
        for instance, patch_name in sorted(new_cells.items(), key=lambda item: item[1]):
            handle.write(f"cell\t{patch_name}\t{new.instances[instance][0]}\t{instance}\n")
    log(f"wrote {arguments.out}: {len(new_cells)} new cells, {len(reconnect)} changed endpoints, "
        f"{len(removed_registers)} removed registers, {len(chain_insert)} chain insertions")


if __name__ == "__main__":
    main()
