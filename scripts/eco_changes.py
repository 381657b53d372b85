#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_changes.py : spare-gate change list from two netlists
# ------------------------------------------------------------------
#
# usage: eco_changes.py --libraries LIST --routed ROUTED.v --target TARGET.v
#                       --out CHANGES.eco [--name NAME] [--gates N]

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import deque

IGNORED_PORTS = re.compile(r"scan_out(\[\d+\])?$")
SPARE_CELLS = re.compile(r"spare_")
HELD_PORTS = {"scan_en": 0}
PATTERNS = 8192
ROUNDS = 12

# Patterns are drawn in eight blocks of different density, so that wide
# decodes (an address compared with 0) are hit as often as plain logic.
DENSITIES = (("and", 1), ("and", 3), ("or", 3), ("and", 5),
             ("or", 5), ("and", 1), ("and", 2), ("or", 2))


def fail(message):
    print(f"eco_changes: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty: pin directions and output functions
# ------------------------------------------------------------------

CELL = re.compile(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN = re.compile(r'\n\s*(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in PIN.finditer(body):
                group = body[pin.end():pin.end() + 3000]
                group = re.split(r"\n\s*(?:pin|bus)\s*\(", group)[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            boundary = bool(re.search(r"\n\s*(ff|latch|memory|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            cells[match.group(1)] = {"pins": pins, "boundary": boundary}
    return cells


def compile_function(text):
    expression = text.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f'v["{m.group(1)}"]', expression).strip()
    if expression == "0":
        return lambda v, mask: 0
    if expression == "1":
        return lambda v, mask: mask
    code = compile(expression, "<liberty>", "eval")
    return lambda v, mask: eval(code, {}, {"v": v}) & mask


# ------------------------------------------------------------------
# Flat gate-level netlist
# ------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header_end = text.find(");") + 2
    body_start = re.search(r"\n\s*(?!input\b|output\b|inout\b|wire\b)\w+\s+\\?\S+\s*\(", text[header_end:])
    declarations = text[:header_end + body_start.start()]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\b\s*(\[(\d+):(\d+)\])?\s*([^;]+);", declarations):
        for name in (part.strip() for part in match.group(5).split(",")):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    body = text[header_end + body_start.start():]
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, flags=re.S):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "wire", "input", "output", "inout", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s)]+)?\s*\)", connections):
            net = pin.group(2)
            if net is None:
                continue
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = unescape(net)
        instances[name] = (master, pins)
    return ports, instances


def pattern(name, width, salt):
    generator = random.Random(hashlib.sha256(f"{salt}:{name}".encode()).digest())
    block = width // len(DENSITIES)
    value = 0
    for index, (operation, count) in enumerate(DENSITIES):
        part = generator.getrandbits(block)
        for _ in range(count - 1):
            other = generator.getrandbits(block)
            part = part & other if operation == "and" else part | other
        value |= part << (index * block)
    return value


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            fail(f"{path}: no Liberty view of {sorted(unknown)[:5]}")
        self.functions = {}

    # Random patterns, then one bit for each counterexample of a proof
    def start(self, counterexamples):
        self.counterexamples = counterexamples
        self.width = PATTERNS + len(counterexamples)
        self.mask = (1 << self.width) - 1
        self.base = {}
        for port, direction in self.ports.items():
            if direction == "input":
                if port in HELD_PORTS:
                    self.base[port] = self.mask if HELD_PORTS[port] else 0
                else:
                    self.base[port] = self.source("port:" + port)

    def source(self, key):
        value = pattern(key, PATTERNS, "eco")
        for index, example in enumerate(self.counterexamples):
            if example.get(key):
                value |= 1 << (PATTERNS + index)
        return value

    def boundary(self, instance):
        return self.library[self.instances[instance][0]]["boundary"]

    def gate_inputs(self, instance):
        master, pins = self.instances[instance]
        cell = self.library[master]
        return {pin: net for pin, net in pins.items()
                if cell["pins"].get(pin.split("[")[0], (None, None))[0] == "input"}

    def evaluate_gate(self, instance, pin, values):
        master, pins = self.instances[instance]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["pins"][pin][1])
        inputs = {name: values[net] for name, net in self.gate_inputs(instance).items()}
        return self.functions[key](inputs, self.mask)

    def value(self, net, values=None):
        values = self.base if values is None else values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if self.boundary(instance):
                values[current] = self.source(f"state:{instance}/{pin}")
                stack.pop()
                continue
            missing = [input_net for input_net in self.gate_inputs(instance).values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = self.evaluate_gate(instance, pin, values)
            stack.pop()
        return values[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if not cell["boundary"] or SPARE_CELLS.match(name):
                continue
            for pin, net in pins.items():
                direction, _ = cell["pins"].get(pin.split("[")[0], (None, None))
                if direction != "input" or pin in ("CLK", "SE", "SI", "rclk", "wclk"):
                    continue
                points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not IGNORED_PORTS.match(port):
                points[(port, "")] = port
        return points

    def fanin(self, net):
        seen = set()
        queue = deque([(net, 0)])
        order = []
        while queue:
            current, depth = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            order.append((current, depth))
            driver = self.driver.get(current)
            if driver is None or self.boundary(driver[0]):
                continue
            for input_net in self.gate_inputs(driver[0]).values():
                queue.append((input_net, depth + 1))
        return order

    def fanout(self, net):
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for instance, _ in self.loads.get(current, []):
                if self.boundary(instance):
                    continue
                master, pins = self.instances[instance]
                cell = self.library[master]
                for pin, output in pins.items():
                    if cell["pins"].get(pin, (None, None))[0] == "output" and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return seen


# ------------------------------------------------------------------
# Rectification: one net of the routed netlist takes a new function
# ------------------------------------------------------------------

def forced_values(netlist, net, forced, region, points):
    values = {name: value for name, value in netlist.base.items()}
    values[net] = forced
    for other in region:
        if other != net:
            values.pop(other, None)
    for key, point in points.items():
        netlist.value(point, values)
    return values


def care_sets(netlist, net, points, targets):
    region = netlist.fanout(net)
    reached = {key: point for key, point in points.items() if point in region}
    low = forced_values(netlist, net, 0, region, reached)
    high = forced_values(netlist, net, netlist.mask, region, reached)
    on = off = 0
    for key, point in reached.items():
        target = targets[key]
        low_wrong = low[point] ^ target
        high_wrong = high[point] ^ target
        if low_wrong & high_wrong:
            return None
        on |= low_wrong & ~high_wrong
        off |= high_wrong & ~low_wrong
    if on & off:
        return None
    return on, off, region


# ------------------------------------------------------------------
# Resubstitution into spare functions
# ------------------------------------------------------------------

def popcount(value):
    return bin(value).count("1")


class Solver:
    def __init__(self, divisors, mask, branch=8):
        self.divisors = divisors
        self.mask = mask
        self.branch = branch
        self.memo = {}

    def leaf(self, on, off):
        for name, value in self.divisors:
            if on & ~value == 0 and off & value == 0:
                return name
        return None

    def solve(self, on, off, gates):
        key = (on, off, gates)
        if key in self.memo:
            return self.memo[key]
        result = self.leaf(on, off)
        if result is None and gates > 0:
            result = self.expand(on, off, gates)
        self.memo[key] = result
        return result

    def expand(self, on, off, gates):
        leaf = self.leaf(off, on)
        if leaf is not None:
            return ("inv", leaf)
        if gates == 1:
            return self.pairs(on, off)
        for function in ("or2", "and2", "nor2", "nand2"):
            for name, value in self.candidates(function, on, off):
                rest = self.remainder(function, value, on, off)
                sub = self.solve(rest[0], rest[1], gates - 1)
                if sub is not None:
                    return (function, name, sub)
        return None

    def pairs(self, on, off):
        for function in ("or2", "and2", "nor2", "nand2"):
            for name, value in self.candidates(function, on, off, everything=True):
                rest = self.remainder(function, value, on, off)
                other = self.leaf(rest[0], rest[1])
                if other is not None:
                    return (function, name, other)
        return None

    # Divisors that can be one input of the gate, the most useful first
    def candidates(self, function, on, off, everything=False):
        scored = []
        for name, value in self.divisors:
            if function == "and2" and on & ~value == 0 and off & ~value:
                scored.append((popcount(off & ~value), name, value))
            elif function == "or2" and off & value == 0 and on & value:
                scored.append((popcount(on & value), name, value))
            elif function == "nand2" and off & ~value == 0 and on & ~value:
                scored.append((popcount(on & ~value), name, value))
            elif function == "nor2" and on & value == 0 and off & value:
                scored.append((popcount(off & value), name, value))
        scored.sort(key=lambda item: -item[0])
        if not everything:
            scored = scored[:self.branch]
        return [(name, value) for _, name, value in scored]

    def remainder(self, function, value, on, off):
        if function == "and2":
            return on, off & value
        if function == "or2":
            return on & ~value, off
        if function == "nand2":
            return off, on & value
        return off & ~value, on


def flatten(tree, name, gates):
    if isinstance(tree, str):
        return tree
    function, *children = tree
    inputs = [flatten(child, name, gates) for child in children]
    output = f"{name}_{len(gates) + 1}"
    gates.append((output, function, inputs))
    return output


# ------------------------------------------------------------------
# Proof: both netlists as logic between registers, compared by ABC
# ------------------------------------------------------------------

def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_\[\].$/:]", "_", text)


TRUTH_TABLES = {}


def truth_table(library, master, pin, inputs):
    key = (master, pin)
    if key not in TRUTH_TABLES:
        function = compile_function(library[master]["pins"][pin][1])
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            if function(dict(zip(inputs, bits)), 1) & 1:
                rows.append("".join(map(str, bits)) + " 1")
        TRUTH_TABLES[key] = rows
    return TRUTH_TABLES[key]


def sources(netlist):
    keys = set()
    for port, direction in netlist.ports.items():
        if direction == "input" and port not in HELD_PORTS:
            keys.add("port:" + port)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library[master]
        if cell["boundary"]:
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0], (None, None))[0] == "output":
                    keys.add(f"state:{name}/{pin}")
    return keys


def write_blif(netlist, path, inputs, points, point=None, patch=()):
    def net_name(net):
        return "n:" + blif_name(net)

    lines = [".model compare", ".inputs " + " ".join(blif_name(key) for key in inputs)]
    lines.append(".outputs " + " ".join(blif_name(f"e:{key[0]}/{key[1]}") for key in points))
    defined = set()
    used = set()
    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        defined.add(port)
        if port in HELD_PORTS:
            lines.append(f".names {net_name(port)}" + ("\n1" if HELD_PORTS[port] else ""))
        else:
            lines.append(f".names {blif_name('port:' + port)} {net_name(port)}\n1 1")
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library[master]
        inputs_of = [(pin, net) for pin, net in pins.items()
                     if cell["pins"].get(pin.split("[")[0], (None, None))[0] == "input"]
        for pin, net in pins.items():
            if cell["pins"].get(pin.split("[")[0], (None, None))[0] != "output":
                continue
            output = net + "__routed" if net == point else net
            defined.add(output)
            if cell["boundary"]:
                lines.append(f".names {blif_name(f'state:{name}/{pin}')} {net_name(output)}\n1 1")
                continue
            names = [input_pin for input_pin, _ in inputs_of]
            used.update(input_net for _, input_net in inputs_of)
            rows = truth_table(netlist.library, master, pin, names)
            operands = " ".join(net_name(input_net) for _, input_net in inputs_of)
            lines.append(f".names {operands} {net_name(output)}" + ("\n" + "\n".join(rows) if rows else ""))
    for gate_output, function, gate_inputs in patch:
        operands = [net + "__routed" if net == point else net for net in gate_inputs]
        used.update(operands)
        rows = {"inv": ["0 1"], "and2": ["11 1"], "or2": ["1- 1", "-1 1"],
                "nand2": ["0- 1", "-0 1"], "nor2": ["00 1"]}[function]
        lines.append(f".names {' '.join(net_name(net) for net in operands)} {net_name(gate_output)}\n"
                     + "\n".join(rows))
        defined.add(gate_output)
    if point is not None:
        lines.append(f".names {net_name(patch[-1][0])} {net_name(point)}\n1 1")
        defined.add(point)
    for key in points:
        used.add(points[key])
        lines.append(f".names {net_name(points[key])} {blif_name(f'e:{key[0]}/{key[1]}')}\n1 1")
    for net in sorted(used - defined):
        lines.append(f".names {net_name(net)}")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(routed, target, points, target_points, point, patch, folder):
    """Returns None when every register and port agrees, else a counterexample."""
    inputs = sorted(sources(routed) | sources(target))
    keys = sorted(points)
    routed_file = os.path.join(folder, "routed.blif")
    target_file = os.path.join(folder, "target.blif")
    write_blif(routed, routed_file, inputs, {key: points[key] for key in keys}, point, patch)
    write_blif(target, target_file, inputs, {key: target_points[key] for key in keys})
    result = subprocess.run(["yosys-abc", "-c", f"cec {routed_file} {target_file}"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    if "NOT EQUIVALENT" not in text:
        fail(f"the proof did not run: {text.strip().splitlines()[-1:]}")
    keys = {blif_name(key): key for key in inputs}
    example = {}
    match = re.search(r"Input pattern:\s*(.*)", text)
    if match:
        for item in match.group(1).split():
            name, bit = item.rsplit("=", 1)
            if bit == "1" and name in keys:
                example[keys[name]] = 1
    return example


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

# The change list names nets of one routed netlist, and the layout stage
# holds it to that netlist by this digest.
def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="eco")
    parser.add_argument("--gates", type=int, default=4)
    parser.add_argument("--points", type=int, default=60)
    arguments = parser.parse_args()

    with open(arguments.libraries) as handle:
        library = read_liberty([line.strip() for line in handle if line.strip()])
    routed = Netlist(arguments.routed, library)
    target = Netlist(arguments.target, library)
    routed_points = routed.endpoints()
    target_points = target.endpoints()
    if set(routed_points) != set(target_points):
        only = sorted(set(routed_points) ^ set(target_points))
        fail(f"the netlists have different registers or ports, first {only[:5]}")
    folder = tempfile.TemporaryDirectory(prefix="eco_changes_")

    # A patch that fits the patterns is proved on the whole design; each
    # failed proof adds its counterexample to the patterns, and the search
    # starts again.
    counterexamples = []
    accepted = None
    for round_number in range(1, ROUNDS + 1):
        routed.start(counterexamples)
        target.start(counterexamples)
        targets = {key: target.value(net) for key, net in target_points.items()}
        changed = [key for key, net in routed_points.items() if routed.value(net) != targets[key]]
        if not changed:
            fail("the netlists agree at every register and port on the patterns")
        print(f"eco_changes: round {round_number}, {len(changed)} endpoints change")
        for key in changed:
            print(f"  {key[0]}/{key[1]}" if key[1] else f"  {key[0]}")

        # Candidate points shared by every changed cone, nearest first
        cones = [dict(routed.fanin(routed_points[key])) for key in changed]
        shared = set(cones[0])
        for cone in cones[1:]:
            shared &= set(cone)
        ordered = sorted(shared, key=lambda net: (max(cone[net] for cone in cones), net))
        ordered = [net for net in ordered if routed.driver.get(net) is not None][:arguments.points]
        everything = set()
        for cone in cones:
            everything |= set(cone)

        candidates = []
        for net in ordered:
            sets = care_sets(routed, net, routed_points, targets)
            if sets is None:
                continue
            on, off, region = sets
            divisors = [(name, routed.value(name)) for name in sorted(everything - region) if name in routed.base]
            divisors.append((net, routed.value(net)))
            solver = Solver(divisors, routed.mask)
            tree = None
            for gates in range(1, arguments.gates + 1):
                tree = solver.solve(on, off, gates)
                if tree is not None:
                    break
            if tree is None or isinstance(tree, str):
                continue
            patch = []
            output = flatten(tree, arguments.name, patch)
            candidates.append((len(patch), len(candidates), net, patch, output))
        if not candidates:
            break

        found = []
        for _, _, net, patch, output in sorted(candidates)[:4]:
            example = prove(routed, target, routed_points, target_points, net, patch, folder.name)
            if example is None:
                accepted = (net, patch, output)
                break
            print(f"eco_changes: the patch at {net} fails the proof")
            found.append(example)
        if accepted is not None:
            break
        counterexamples.extend(found)
    if accepted is None:
        fail(f"no single net of the routed netlist takes the change in {arguments.gates} spare gates or fewer")
    net, patch, output = accepted
    print(f"eco_changes: proved equal to the target at every register and port")

    # Change list
    loads = sorted(routed.loads.get(net, []))
    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.out.split('/')[-1]} : generated by scripts/eco_changes.py\n")
        handle.write(f"# routed {arguments.routed}\n# routed sha256 {file_digest(arguments.routed)}\n")
        handle.write(f"# target {arguments.target}\n")
        handle.write(f"# net {net} takes a new function; its loads move to {output}\n")
        handle.write("# proved equal to the target at every register and port (ABC cec, registers cut)\n\n")
        for gate_output, function, inputs in patch:
            handle.write(f"gate {gate_output} {function} {' '.join(inputs)}\n")
        handle.write("\n")
        for instance, pin in loads:
            handle.write(f"load {instance} {pin} {output}\n")
    print(f"eco_changes: net {net} rewired to {len(patch)} spare gates, {len(loads)} loads moved")
    for gate_output, function, inputs in patch:
        print(f"  {gate_output} = {function}({', '.join(inputs)})")
    print(f"eco_changes: wrote {arguments.out}")


if __name__ == "__main__":
    main()
