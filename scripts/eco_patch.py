import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

parser = argparse.ArgumentParser(description="Functional patch of a mapped netlist towards a resynthesized one")
parser.add_argument("--base", required=True, help="flat netlist of the database to change")
parser.add_argument("--target", required=True, help="netlist synthesized from the changed RTL")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", default=[], help="every Liberty file whose cells the netlists use")
parser.add_argument("--spare", action="append", default=[], help="a spare cell type the new logic may use")
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
parser.add_argument("--skip", action="append", default=[], help="output ports left out of the comparison (glob)")
parser.add_argument("--rename", help="file of 'register instance' lines naming the base's flops that now hold new registers")
parser.add_argument("--patch", help="patch to write")
parser.add_argument("--check", action="store_true", help="only compare the two netlists, and fail on any difference")
parser.add_argument("--bits", type=int, default=4096)
parser.add_argument("--seed", default="eco")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--abc", default="yosys-abc")
parser.add_argument("--work", default=None, help="folder for the remapping run")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"eco_patch: error: {message}")


# LIBERTY
# Each cell gets its pins' directions, the function of each combinational output, and for a
# flip-flop its state variable, next state and output functions.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.buses = {}


def read_liberty(files):
    cells = {}
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        pin = None
        pin_depth = None
        direction = None
        function = None
        bus_width = {}
        bus_types = {}
        type_name = None
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"(cell|pin|bus|ff|latch|type)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
            if match:
                kind, name = match.groups()
                if kind == "cell" and depth == 1:
                    cell = Cell(name.strip())
                    cells[cell.name] = cell
                elif kind == "type":
                    type_name = name.strip()
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = name.strip()
                    pin_depth = depth
                    direction = None
                    function = None
                    if kind == "bus":
                        cell.buses[pin] = None
                elif kind == "ff" and cell is not None:
                    cell.state = name.split(",")[0].strip()
                elif kind == "latch" and cell is not None:
                    cell.latch = True
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if attribute:
                key, value = attribute.groups()
                if type_name is not None and key == "bit_width":
                    bus_types[type_name] = int(value)
                elif pin is not None and depth == pin_depth + 1:
                    if key == "direction":
                        direction = value.strip()
                    elif key == "function":
                        function = value.strip()
                    elif key == "bus_type":
                        cell.buses[pin] = value.strip()
                elif cell is not None and key == "next_state" and cell.state is not None:
                    cell.next_state = value.strip()
            depth += stripped.count("{") - stripped.count("}")
            if type_name is not None and depth <= 1:
                type_name = None
            if pin is not None and depth <= pin_depth:
                if direction == "output":
                    cell.outputs[pin] = function
                elif direction == "input":
                    cell.inputs.append(pin)
                pin = None
            if depth == 0:
                cell = None
        for cell in cells.values():
            for bus, kind in list(cell.buses.items()):
                cell.buses[bus] = bus_types.get(kind)
    return cells


# Liberty functions become Python expressions over integers, one bit for each random vector.
def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z_0-9)]\s+[A-Za-z_(~]", text):
        fail(f"function '{function}' uses juxtaposition")
    return text


def compile_function(function, pins):
    text = expression(function)
    if text.strip() in ("0", "1"):
        return lambda values, mask, constant=int(text.strip()): mask if constant else 0
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", text)))
    body = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda m: f"values['{m.group(0)}']", text)
    code = compile(f"({body}) & mask", function, "eval")
    return lambda values, mask, code=code: eval(code, {}, {"values": values, "mask": mask})


# VERILOG
# Structural netlists as Yosys and OpenROAD write them. Net names take the database's form,
# so an escaped identifier has its brackets escaped and a bit of a bus does not.
token_pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z_0-9$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for match in token_pattern.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def constant_bits(number):
    match = re.match(r"(\d+)'([bBhHdD])(.+)", number)
    if not match:
        value = int(number)
        return ["1" if (value >> bit) & 1 else "0" for bit in range(31, -1, -1)]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1" if (value >> bit) & 1 else "0" for bit in range(width - 1, -1, -1)]


def read_verilog(file):
    modules = {}
    stream = list(tokens(open(file).read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def take(expected=None):
        nonlocal position
        item = stream[position]
        position += 1
        if expected is not None and item[1] != expected:
            fail(f"{file}: expected '{expected}', read '{item[1]}'")
        return item

    def read_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return (high, low)

    # An expression is a list of bits, most significant first; a bit is a net or '0' or '1'.
    def read_expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(read_expression(module))
                if take()[1] == "}":
                    return bits
        if kind == "num":
            take()
            return constant_bits(value)
        take()
        name = value
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    module = None
    while position < len(stream):
        kind, value = take()
        if value == "module":
            module = Module(take()[1])
            modules[module.name] = module
            while take()[1] != ";":
                pass
        elif value == "endmodule":
            module = None
        elif value in ("input", "output", "inout", "wire"):
            span = read_range() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if span is not None:
                    module.ranges[name] = span
                if value != "wire":
                    module.directions[name] = value
                    module.ports.append(name)
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = read_expression(module)
            take("=")
            right = read_expression(module)
            take(";")
            if len(left) != len(right):
                fail(f"{file}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        elif kind == "id" and module is not None:
            master = value
            if peek()[1] == "#":
                fail(f"{file}: parameters on instance of {master}")
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = read_expression(module) if peek()[1] != ")" else []
                take(")")
                pins[pin] = bits
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, pins))
    return modules


# FLAT NETLIST
class Netlist:
    def __init__(self):
        self.gates = []          # (instance, master, {pin: net}, {output pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = []        # (net, source) pairs from assigns and ports of submodules


def flatten(modules, top, cells):
    netlist = Netlist()
    module = modules[top]
    for port in module.ports:
        bits = expand(module, port)
        (netlist.inputs if module.directions[port] == "input" else netlist.outputs).extend(bits)

    def visit(module, prefix, bindings):
        def net(bit):
            if bit in ("0", "1"):
                return bit
            if bit in bindings:
                return bindings[bit]
            return prefix + bit

        for left, right in module.assigns:
            netlist.aliases.append((net(left), net(right)))
        for master, name, pins in module.instances:
            instance = prefix + name
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, bits in pins.items():
                    formal = expand(child, pin)
                    if len(formal) != len(bits):
                        fail(f"{instance}.{pin}: {len(bits)} bits for {len(formal)}")
                    for formal_bit, actual in zip(formal, bits):
                        if child.directions[pin] == "output":
                            netlist.aliases.append((net(actual), instance + "/" + formal_bit))
                            child_bindings[formal_bit] = instance + "/" + formal_bit
                        else:
                            child_bindings[formal_bit] = net(actual)
                visit(child, instance + "/", child_bindings)
                continue
            if master not in cells:
                fail(f"no Liberty cell {master} for {instance}")
            cell = cells[master]
            inputs = {}
            outputs = {}
            for pin, bits in pins.items():
                if pin in cell.buses:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin] if bits else []
                for pin_name, bit in zip(names, bits):
                    base_pin = pin_name.split("[")[0]
                    if base_pin in cell.outputs:
                        outputs[pin_name] = net(bit)
                    else:
                        inputs[pin_name] = net(bit)
            netlist.gates.append((instance, master, inputs, outputs))

    visit(module, "", {})
    return netlist


def expand(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.replace("\\", ""))


# SIMULATION
# Every free variable (input port, flip-flop state, latch or macro output) takes a random word
# drawn from its name, so that both netlists see the same values for the same register.
variables = {}


class Simulation:
    def __init__(self, netlist, cells, bits, seed, held, renamed, flipped=(), cleared=()):
        self.flipped = set(flipped)
        self.cleared = set(cleared)
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.seed = seed
        self.driver = {}
        self.registers = {}      # register name -> (instance, master, inputs, outputs)
        self.values = {"0": 0, "1": self.mask}
        self.functions = {}
        self.supports = {"0": 0, "1": 0}
        self.free = {}
        self.variable_of = {}
        for net in netlist.inputs:
            self.values[net] = held[net] if net in held else self.random("port:" + net)
            self.free[net] = 0 if net in held else 1 << variables["port:" + net]
            self.variable_of[net] = None if net in held else variables["port:" + net]
        for left, right in netlist.aliases:
            self.driver[left] = ("alias", right)
        for gate in netlist.gates:
            instance, master, inputs, outputs = gate
            cell = cells[master]
            if cell.state is not None:
                name = renamed.get(instance, register_name(instance))
                if name in self.registers:
                    fail(f"two flip-flops for register {name}")
                self.registers[name] = gate
                state = self.random("register:" + name)
                for pin, net in outputs.items():
                    self.free[net] = 1 << variables["register:" + name]
                    self.variable_of[net] = variables["register:" + name]
                    function = cell.outputs[pin]
                    if function.strip() == cell.state:
                        self.values[net] = state
                    elif function.strip() == "!" + cell.state:
                        self.values[net] = state ^ self.mask
                    else:
                        fail(f"{master}.{pin} function {function}")
                continue
            for pin, net in outputs.items():
                function = cell.outputs.get(pin.split("[")[0])
                if function is None or cell.latch:
                    self.values[net] = self.random(f"output:{instance}/{pin}")
                    self.free[net] = 1 << variables[f"output:{instance}/{pin}"]
                    self.variable_of[net] = variables[f"output:{instance}/{pin}"]
                else:
                    self.driver[net] = ("gate", gate, pin)

    # The vectors come in eight blocks, each with its own chance of a 1 (1/2 twice, 3/4, 1/4,
    # 7/8, 1/8, 15/16 and 1/16), so that wide AND and OR terms are also seen switching.
    def random(self, name):
        if name not in variables:
            variables[name] = len(variables)
        block = self.bits // 8
        digest = hashlib.shake_256(f"{self.seed}:{name}".encode()).digest(self.bits // 2)
        words = [int.from_bytes(digest[index * block // 8:(index + 1) * block // 8], "little") for index in range(32)]
        value = 0
        for index, (operator, count) in enumerate([("and", 1), ("and", 1), ("or", 2), ("and", 2),
                                                    ("or", 3), ("and", 3), ("or", 4), ("and", 4)]):
            part = words[4 * index]
            for extra in words[4 * index + 1:4 * index + count]:
                part = part | extra if operator == "or" else part & extra
            value |= part << (index * block)
        value = 0 if name in self.cleared else value & self.mask
        return value ^ self.mask if name in self.flipped else value

    # Evaluates a net and its fan-in once, without recursion: a net with no driver takes its leaf
    # value, any other the combination of its driver's inputs.
    def walk(self, net, memo, leaf, combine):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = leaf(current)
                stack.pop()
                continue
            needed = [source[1]] if source[0] == "alias" else list(source[1][2].values())
            missing = [item for item in needed if item not in memo]
            if missing:
                if len(stack) > len(self.driver) + 1:
                    fail(f"combinational loop at {current}")
                stack.extend(missing)
                continue
            memo[current] = combine(source, needed)
            stack.pop()
        return memo[net]

    # The free variables that a net depends on, as a mask over their numbers.
    def support(self, net):
        def combine(source, needed):
            result = 0
            for item in needed:
                result |= self.supports[item]
            return result
        return self.walk(net, self.supports, lambda current: self.free.get(current, 0), combine)

    # How a net is made, for the proofs: ('input', variable), ('constant', bit), ('alias', net)
    # or ('gate', master, pin, inputs).
    def source(self, net):
        if net in ("0", "1"):
            return ("constant", int(net))
        if net in self.variable_of:
            variable = self.variable_of[net]
            return ("input", variable) if variable is not None else ("constant", int(self.values[net] != 0))
        found = self.driver.get(net)
        if found is None:
            if net in self.values:
                return ("constant", int(self.values[net] != 0))
            return ("constant", 0)
        if found[0] == "alias":
            return ("alias", found[1])
        instance, master, inputs, outputs = found[1]
        return ("gate", master, found[2], inputs)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master].outputs[pin], self.cells[master].inputs)
        return self.functions[key]

    def value(self, net):
        def combine(source, needed):
            if source[0] == "alias":
                return self.values[source[1]]
            instance, master, inputs, outputs = source[1]
            pins = {pin: self.values[item] for pin, item in inputs.items()}
            return self.function(master, source[2])(pins, self.mask)
        return self.walk(net, self.values, lambda current: 0, combine)

    # The register's next state, with the test inputs that the caller holds.
    def next_state(self, name):
        instance, master, inputs, outputs = self.registers[name]
        cell = self.cells[master]
        pins = {pin: self.value(net) for pin, net in inputs.items()}
        for pin in cell.inputs:
            pins.setdefault(pin, 0)
        pins[cell.state] = self.random("register:" + name)
        return compile_function(cell.next_state, cell.inputs)(pins, self.mask)


def held_values(items, bits):
    held = {}
    for item in items:
        port, value = item.split("=")
        held[port] = (1 << bits) - 1 if value == "1" else 0
    return held


def compared_outputs(netlist, skips):
    return [net for net in netlist.outputs if not any(fnmatch(net, pattern) for pattern in skips)]


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) is not None


def differences(base, target, skips):
    changed = []
    for name in sorted(target.registers):
        if name not in base.registers:
            changed.append(("new", name))
        elif base.next_state(name) != target.next_state(name):
            changed.append(("register", name))
    for net in compared_outputs(target.netlist, skips):
        if base.value(net) != target.value(net):
            changed.append(("port", net))
    return changed


cells = read_liberty(arguments.liberty)
held = held_values(arguments.hold, arguments.bits)
renamed = {}
if arguments.rename:
    for line in open(arguments.rename):
        if line.strip():
            register, instance = line.split()
            renamed[instance] = register

base_netlist = flatten(read_verilog(arguments.base), arguments.top, cells)
target_netlist = flatten(read_verilog(arguments.target), arguments.top, cells)

# UNNAMED REGISTERS
# Synthesis leaves a few flip-flops without an RTL name (the read address registers of the
# FIFOs), and their numbers change from run to run. Each is paired with the flip-flop of the
# other netlist whose value changes the same named registers and outputs on the same vectors,
# with every unnamed flip-flop but the one probed held at 0.
def reach(netlist, renamed, names, common, outputs):
    held_short = held_values(arguments.hold, 256)
    cleared = ["register:" + name for name in names]
    plain = Simulation(netlist, cells, 256, arguments.seed, held_short, renamed, cleared=cleared)
    before = {name: plain.next_state(name) for name in common}
    before_outputs = {net: plain.value(net) for net in outputs}
    result = {}
    for name in names:
        flipped = Simulation(netlist, cells, 256, arguments.seed, held_short, renamed, ["register:" + name], cleared)
        touched = {other: flipped.next_state(other) ^ before[other] for other in common}
        touched.update({net: flipped.value(net) ^ before_outputs[net] for net in outputs})
        result[name] = {(key, change) for key, change in touched.items() if change}
    return result


def pair_unnamed(base_netlist, target_netlist, renamed):
    base_probe = Simulation(base_netlist, cells, 64, arguments.seed, {}, renamed)
    target_probe = Simulation(target_netlist, cells, 64, arguments.seed, {}, {})
    unnamed = re.compile(r"_\d+_$")
    base_names = sorted(name for name in base_probe.registers if unnamed.match(name))
    target_names = sorted(name for name in target_probe.registers if unnamed.match(name))
    if not target_names:
        return renamed
    common = sorted((set(base_probe.registers) & set(target_probe.registers)) - set(base_names) - set(target_names))
    outputs = compared_outputs(target_netlist, arguments.skip)
    base_reach = reach(base_netlist, renamed, base_names, common, outputs)
    target_reach = reach(target_netlist, {}, target_names, common, outputs)
    paired = dict(renamed)
    taken = set()
    for name in target_names:
        scores = []
        for other in base_names:
            union = target_reach[name] | base_reach[other]
            scores.append((len(target_reach[name] & base_reach[other]) / max(1, len(union)), other))
        scores.sort(reverse=True)
        if not scores or scores[0][0] < 0.9 or (len(scores) > 1 and scores[1][0] >= scores[0][0]) or scores[0][1] in taken:
            fail(f"unnamed register {name} has no clear partner in the base ({scores[:2]})")
        taken.add(scores[0][1])
        paired[base_probe.registers[scores[0][1]][0]] = name
        print(f"eco_patch: unnamed register {name} is the base's {scores[0][1]} ({scores[0][0]:.2f})")
    return paired


renamed = pair_unnamed(base_netlist, target_netlist, renamed)
base = Simulation(base_netlist, cells, arguments.bits, arguments.seed, held, renamed)
target = Simulation(target_netlist, cells, arguments.bits, arguments.seed, held, {})
changed = differences(base, target, arguments.skip)

# CHECK
if arguments.check:
    for kind, name in changed:
        print(f"eco_patch: differs: {kind} {name}")
    print(f"eco_patch: {len(target.registers)} registers and {len(compared_outputs(target_netlist, arguments.skip))} "
          f"outputs compared over {arguments.bits} random vectors, {len(changed)} differ")
    sys.exit(1 if changed else 0)

if not changed:
    fail("the changed netlist equals the base")
for kind, name in changed:
    print(f"eco_patch: target {kind} {name}")

# PROOFS
# A match found on the vectors is proved before it is used: ABC's cec compares the two sides
# as combinational logic over the free variables.
truth_tables = {}


def truth_rows(master, pin):
    key = (master, pin)
    if key not in truth_tables:
        function = cells[master].outputs[pin]
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", expression(function))))
        evaluate = compile_function(function, names)
        rows = []
        for code in range(1 << len(names)):
            values = {name: (code >> index) & 1 for index, name in enumerate(names)}
            if evaluate(values, 1):
                rows.append("".join(str(values[name]) for name in names))
        truth_tables[key] = (names, rows)
    return truth_tables[key]


class Blif:
    def __init__(self):
        self.lines = []
        self.inputs = set()
        self.done = set()
        self.count = 0

    def emit(self, sources, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.done:
                continue
            self.done.add(current)
            kind = sources(current)
            name = self.name(current)
            if kind[0] == "input":
                self.inputs.add(f"v{kind[1]}")
                self.lines.append(f".names v{kind[1]} {name}\n1 1")
            elif kind[0] == "constant":
                self.lines.append(f".names {name}" + ("\n1" if kind[1] else ""))
            elif kind[0] == "alias":
                self.lines.append(f".names {self.name(kind[1])} {name}\n1 1")
                stack.append(kind[1])
            elif kind[0] == "table":
                inputs, rows = kind[1], kind[2]
                body = "\n".join("".join("-" if bit == 2 else str(bit) for bit in row) + " 1" for row in rows)
                self.lines.append(f".names {' '.join(self.name(item) for item in inputs)} {name}" + ("\n" + body if body else ""))
                stack.extend(inputs)
            else:
                master, pin, inputs = kind[1], kind[2], kind[3]
                names, rows = truth_rows(master, pin)
                body = "\n".join(row + " 1" for row in rows)
                self.lines.append(f".names {' '.join(self.name(inputs[item]) for item in names)} {name}"
                                  + ("\n" + body if body else ""))
                stack.extend(inputs[item] for item in names)

    def name(self, net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", net)


def prove(left, right, label):
    first = Blif()
    second = Blif()
    first.emit(left[0], left[1])
    second.emit(right[0], right[1])
    inputs = sorted(first.inputs | second.inputs) or ["v_none"]
    files = []
    for index, (blif, root) in enumerate(((first, left[1]), (second, right[1]))):
        path = os.path.join(work, f"proof{index}.blif")
        with open(path, "w") as handle:
            handle.write(f".model side{index}\n.inputs {' '.join(inputs)}\n.outputs out\n")
            handle.write("\n".join(blif.lines) + "\n")
            handle.write(f".names {blif.name(root)} out\n1 1\n.end\n")
        files.append(path)
    result = subprocess.run([arguments.abc, "-c", f"cec {files[0]} {files[1]}"], capture_output=True, text=True)
    proved = "Networks are equivalent" in result.stdout
    if not proved:
        print(f"eco_patch: not proved: {label}")
    return proved


def relabel(kind, prefix):
    if kind[0] == "alias":
        return ("alias", prefix + kind[1])
    if kind[0] == "gate":
        return ("gate", kind[1], kind[2], {pin: prefix + item for pin, item in kind[3].items()})
    return kind


def target_side(net):
    return (lambda name: relabel(target.source(name[2:]), "P:"), "P:" + net)


def base_side(net, polarity=0):
    if polarity == 0:
        return (lambda name: relabel(base.source(name[2:]), "B:"), "B:" + net)
    return (lambda name: ("table", ["B:" + net], [(0,)]) if name == "X:inverse" else relabel(base.source(name[2:]), "B:"),
            "X:inverse")


work = arguments.work or tempfile.mkdtemp(prefix="eco_patch_")
os.makedirs(work, exist_ok=True)

# CUT POINTS
# The new logic is the target netlist's fan-in of every changed register and output, back to
# nets that the base already has. A net is taken from the base when its value, or its inverse,
# equals a base net's on every vector. Nets that are nearly constant over the vectors are never
# taken, since a rare difference could hide there; the walk goes on past them.
mask = base.mask
minimum_ones = 16
clock_nets = set()
for instance, master, inputs, outputs in base_netlist.gates:
    if "CLK" in inputs:
        clock_nets.add(inputs["CLK"])


def lively(value):
    return minimum_ones <= value.bit_count() <= arguments.bits - minimum_ones


signatures = defaultdict(list)
divisors = {}
for net in sorted(set(base.driver) | set(base.values)):
    if net in ("0", "1") or net in clock_nets or re.match(r"spare_", net):
        continue
    value = base.value(net)
    if not lively(value):
        continue
    signatures[value].append((net, 0))
    signatures[value ^ mask].append((net, 1))
    divisors.setdefault(value, ("base:" + net, base.support(net)))

new_registers = {name for kind, name in changed if kind == "new"}
target_roots = []
for kind, name in changed:
    if kind == "port":
        target_roots.append((kind, name, name))
    else:
        instance, master, inputs, outputs = target.registers[name]
        cell = cells[master]
        data_pins = [pin for pin in inputs if pin not in ("CLK",)]
        if data_pins != ["D"]:
            fail(f"register {name} ({master}) has data pins {data_pins}")
        if cell.next_state.replace(" ", "") not in ("D", "!D"):
            fail(f"register {name} ({master}) has next state {cell.next_state}")
        target_roots.append((kind, name, inputs["D"]))

register_outputs = {}
for name in sorted(new_registers):
    instance, master, inputs, outputs = target.registers[name]
    for pin, net in outputs.items():
        register_outputs[net] = (name, pin)
        divisors[target.value(net)] = (net, target.support(net))


# RESUBSTITUTION
# A net that the base lacks is often a function of a few base nets (a request that the base
# builds as a NOR of six terms, say). The divisors are chosen greedily among the base nets and
# new register outputs whose variables all lie in the net's own, until every class of vectors
# that agree on them agrees on the net too.
def impurity(classes, value):
    return sum(min((part & value).bit_count(), (part & ~value & mask).bit_count()) for part in classes)


def resubstitute(value, support, limit=6):
    candidates = [(divisor, item) for divisor, item in divisors.items() if item[1] & ~support == 0 and divisor != value]
    if not candidates or len(candidates) > 4000:
        return None
    classes = [mask]
    chosen = []
    current = impurity(classes, value)
    while current > 0 and len(chosen) < limit:
        best = None
        for divisor, item in candidates:
            split = []
            for part in classes:
                for piece in (part & divisor, part & ~divisor & mask):
                    if piece:
                        split.append(piece)
            score = impurity(split, value)
            if best is None or score < best[0]:
                best = (score, divisor, item, split)
        if best is None or best[0] >= current:
            return None
        current, classes = best[0], best[3]
        chosen.append((best[1], best[2][0]))
    if current > 0:
        return None
    onset = []
    offset = []
    for part in classes:
        bit = (part & -part).bit_length() - 1
        row = tuple((divisor >> bit) & 1 for divisor, net in chosen)
        (onset if part & value else offset).append(row)
    return [net for divisor, net in chosen], cover(onset, offset, len(chosen))


# Combinations of the divisors that no vector shows are free. The onset is covered by the
# largest cubes that meet no combination seen with the net at 0.
def cover(onset, offset, width):
    cubes = []
    for code in range(3 ** width):
        cube = []
        for position in range(width):
            cube.append(code % 3)
            code //= 3
        if not any(all(term == 2 or term == bit for term, bit in zip(cube, row)) for row in offset):
            cubes.append(tuple(cube))
    cubes.sort(key=lambda cube: -cube.count(2))
    chosen = []
    left = set(onset)
    while left:
        best = max(cubes, key=lambda cube: sum(all(term == 2 or term == bit for term, bit in zip(cube, row)) for row in left))
        chosen.append(best)
        left = {row for row in left if not all(term == 2 or term == bit for term, bit in zip(best, row))}
    return chosen


def table_side(nets, rows):
    inputs = [("B:" + item[5:]) if item.startswith("base:") else ("P:" + item) for item in nets]

    def sources(name):
        if name == "T:table":
            return ("table", inputs, rows)
        if name.startswith("B:"):
            return relabel(base.source(name[2:]), "B:")
        return relabel(target.source(name[2:]), "P:")
    return (sources, "T:table")


def available(net):
    if net in ("0", "1") or net in register_outputs:
        return True
    value = target.value(net)
    return lively(value) and value in signatures


cuts = {}
cone = []
seen = set()
roots = {root for kind, name, root in target_roots}
stack = sorted(roots)
while stack:
    net = stack.pop()
    if net in seen or net in ("0", "1"):
        continue
    seen.add(net)
    if net in register_outputs:
        continue
    value = target.value(net)
    if lively(value) and value in signatures:
        candidates = signatures[value]
        polarity = 0 if any(candidate[1] == 0 for candidate in candidates) else 1
        proved = [candidate for candidate in candidates if candidate[1] == polarity
                  and prove(target_side(net), base_side(*candidate), f"{net} as {candidate[0]}")]
        if proved:
            cuts[net] = proved
            continue
    source = target.driver.get(net)
    if source is None:
        fail(f"net {net} of the new logic has no driver and no match in the base")
    if source[0] == "alias":
        cone.append(("alias", net, source[1]))
        stack.append(source[1])
        continue
    instance, master, inputs, outputs = source[1]
    if cells[master].state is not None:
        fail(f"register output {net} of {instance} has no match in the base")
    if not all(available(item) for item in inputs.values()):
        found = resubstitute(value, target.support(net))
        if found is not None and not prove(target_side(net), table_side(*found), f"{net} from {len(found[0])} base nets"):
            found = None
        if found is not None:
            nets, rows = found
            print(f"eco_patch: {net} is a function of {len(nets)} base nets, {len(rows)} cubes")
            cone.append(("table", net, nets, rows))
            for item in nets:
                if item.startswith("base:"):
                    cuts[item] = [(item[5:], 0)]
                else:
                    stack.append(item)
            continue
    cone.append(("gate", net, source))
    stack.extend(inputs.values())

print(f"eco_patch: {sum(1 for item in cone if item[0] != 'alias')} nodes of new logic, {len(cuts)} nets taken "
      f"from the base, {len(register_outputs)} new register outputs")

# REMAPPING
# The cone is written as expressions and mapped again by ABC onto the spare cell types alone.
names = {}


def verilog_name(net):
    if net in ("0", "1"):
        return "1'b" + net
    if net not in names:
        names[net] = f"n{len(names)}"
    return names[net]


input_ports = []
lines = []
cut_ports = {}
for net, candidates in sorted(cuts.items()):
    same = [candidate for candidate in candidates if candidate[1] == 0]
    chosen = same or candidates
    polarity = chosen[0][1]
    nets = tuple(sorted(candidate[0] for candidate in chosen))
    if nets not in cut_ports:
        cut_ports[nets] = f"cut{len(input_ports)}"
        input_ports.append((cut_ports[nets], "cut", net, list(nets), 0))
    lines.append(f"  assign {verilog_name(net)} = {'~' if polarity else ''}{cut_ports[nets]};")
for net, (register, pin) in sorted(register_outputs.items()):
    port = f"reg{len(input_ports)}"
    input_ports.append((port, "register", net, register, pin))
    lines.append(f"  assign {verilog_name(net)} = {port};")
for item in cone:
    if item[0] == "alias":
        lines.append(f"  assign {verilog_name(item[1])} = {verilog_name(item[2])};")
        continue
    if item[0] == "table":
        net, inputs, rows = item[1], item[2], item[3]
        terms = [" & ".join(("" if bit else "~") + verilog_name(name) for name, bit in zip(inputs, row) if bit != 2) or "1'b1"
                 for row in rows]
        lines.append(f"  assign {verilog_name(net)} = {' | '.join(f'({term})' for term in terms) or chr(48)};")
        continue
    net, (kind, (instance, master, inputs, outputs), pin) = item[1], item[2]
    body = expression(cells[master].outputs[pin])
    body = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda m: verilog_name(inputs[m.group(0)]), body)
    lines.append(f"  assign {verilog_name(net)} = {body};")
output_ports = []
for kind, name, root in target_roots:
    port = f"out{len(output_ports)}"
    output_ports.append((port, kind, name))
    lines.append(f"  assign {port} = {verilog_name(root)};")

with open(os.path.join(work, "cone.v"), "w") as handle:
    handle.write("module eco_cone(" + ", ".join([port[0] for port in input_ports] + [port[0] for port in output_ports]) + ");\n")
    for port in input_ports:
        handle.write(f"  input {port[0]};\n")
    for port in output_ports:
        handle.write(f"  output {port[0]};\n")
    for name in names.values():
        handle.write(f"  wire {name};\n")
    handle.write("\n".join(lines) + "\n")
    handle.write("endmodule\n")

# ABC gets a library of the spare types alone, cut from the files that hold them. ABC will not
# map without a buffer, so BUFx2 goes in at a prohibitive area, and any it still uses becomes a
# plain connection.
def spare_library(files, wanted, output):
    header = None
    groups = []
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            lines = handle.read().split("\n")
        depth = 0
        keep = None
        for index, line in enumerate(lines):
            match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]*)\"?\s*\)", line)
            if match and depth == 1:
                if header is None:
                    header = lines[:index]
                keep = [] if match.group(1).strip() in wanted | {buffer_cell} else None
            if keep is not None:
                if match is None and buffer_cell in keep[0] and re.match(r"\s*area\s*:", line):
                    line = "    area : 1000;"
                keep.append(line)
            depth += line.count("{") - line.count("}")
            if keep is not None and depth == 1:
                groups.append("\n".join(keep))
                keep = None
    with open(output, "w") as handle:
        handle.write("\n".join(header or []) + "\n" + "\n".join(groups) + "\n}\n")
    return len(groups)


spare_cells = set(arguments.spare)
buffer_cell = "BUFx2_ASAP7_75t_L"
library = os.path.join(work, "spares.lib")
found = spare_library([file for file in arguments.liberty if "_SS_" in file], spare_cells, library)
if found != len(spare_cells) + 1:
    fail(f"{found} of the {len(spare_cells)} spare types are in the Liberty files")
# Several ABC scripts are tried, and the mapping with the fewest cells is kept. The deep
# synthesis stops after 200 steps without gain rather than after a time, so that the result
# does not depend on the machine's load.
abc_scripts = [
    "strash; dch -f; map -a; topo",
    "strash; dc2; dch -f; map -a; mfs2; strash; dch -f; map -a; topo",
    "strash; dc2; resub -K 8; resub -K 10 -N 2; dch -f; map -a; topo",
    "strash; &get -n; &deepsyn -J 200 -T 0; &put; dch -f; map -a; topo",
]
port_values = {}
for port, kind, net, *rest in input_ports:
    port_values[port] = base.value(rest[0][0]) if kind == "cut" else target.value(net)


# A mapped gate whose output equals a base net on every vector is dropped for that net, and so
# is any gate left driving nothing (the AND that a changed register's old D input already forms).
def reuse(mapped):
    aliases = {}
    gates = []
    for master, name, pins in mapped.instances:
        pins = {pin: bits[0] for pin, bits in pins.items() if bits}
        if master == buffer_cell:
            aliases[pins["Y"]] = pins["A"]
        elif master not in spare_cells:
            fail(f"the remapped logic uses {master}, which is no spare type")
        else:
            gates.append((master, pins))
    aliases.update(dict(mapped.assigns))
    values = dict(port_values)
    values.update({"0": 0, "1": mask})
    outputs = {pins[pin]: (master, pins, pin) for master, pins in gates for pin in pins if pin in cells[master].outputs}

    def value(net):
        while net not in values:
            if net in aliases:
                values[net] = value(aliases[net])
            else:
                master, pins, pin = outputs[net]
                inputs = {name: value(item) for name, item in pins.items() if name not in cells[master].outputs}
                values[net] = compile_function(cells[master].outputs[pin], [])(inputs, mask)
        return values[net]

    ports = {port[0]: port for port in input_ports}

    def sources(name):
        if name.startswith("B:"):
            return relabel(base.source(name[2:]), "B:")
        net = name[2:]
        if net in ("0", "1"):
            return ("constant", int(net))
        if net in ports:
            port = ports[net]
            return ("alias", "B:" + port[3][0]) if port[1] == "cut" else relabel(target.source(port[2]), "P:")
        if net in aliases:
            return ("alias", "M:" + aliases[net])
        master, pins, pin = outputs[net]
        return ("gate", master, pin, {item: "M:" + pins[item] for item in pins if item not in cells[master].outputs})

    extra = []
    for net in list(outputs):
        found = value(net)
        same = [name for name, polarity in signatures.get(found, []) if polarity == 0] if lively(found) else []
        same = [name for name in same if prove((sources, "M:" + net), base_side(name), f"mapped {net} as {name}")]
        if same:
            port = f"reuse{len(input_ports) + len(extra)}"
            extra.append((port, "cut", net, sorted(same), 0))
            # Later proofs whose cones hold this net read it as the base net it was proven equal to.
            ports[port] = extra[-1]
            values[port] = found
            del outputs[net]
            aliases[net] = port
    live = set()
    wanted = [port for port, kind, name in output_ports]
    while wanted:
        net = wanted.pop()
        if net in live:
            continue
        live.add(net)
        if net in aliases:
            wanted.append(aliases[net])
        elif net in outputs:
            master, pins, pin = outputs[net]
            wanted.extend(item for name, item in pins.items() if name not in cells[master].outputs)
    kept = [(master, pins) for master, pins in gates
            if any(pins[pin] in live and pins[pin] in outputs for pin in pins if pin in cells[master].outputs)]
    used = {port for port in live}
    return kept, aliases, [port for port in extra if port[0] in used]


best = None
for index, commands in enumerate(abc_scripts):
    abc_file = os.path.join(work, f"remap{index}.abc")
    mapped_file = os.path.join(work, f"mapped{index}.v")
    with open(abc_file, "w") as handle:
        handle.write(commands + "\n")
    script = ["read_verilog " + os.path.join(work, "cone.v"), "hierarchy -top eco_cone", "proc", "opt -full",
              "techmap", "opt -fast", f"abc -liberty {library} -script {abc_file}", "opt_clean -purge",
              "write_verilog -noattr -noexpr " + mapped_file]
    with open(os.path.join(work, f"remap{index}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run([arguments.yosys, "-q", "-s", os.path.join(work, f"remap{index}.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"eco_patch: ABC script {index} failed")
        continue
    mapped = read_verilog(mapped_file)["eco_cone"]
    if any(master.startswith("$") for master, name, pins in mapped.instances):
        print(f"eco_patch: ABC script {index} left unmapped logic")
        continue
    gates, aliases, extra = reuse(mapped)
    print(f"eco_patch: ABC script {index}: {len(gates)} cells, {len(extra)} outputs found in the base")
    if best is None or len(gates) < len(best[0]):
        best = (gates, aliases, extra)
if best is None:
    fail("every remapping failed")
gates, aliases, extra = best
input_ports.extend(extra)

# PATCH
# One line per item, read by the ECO script: the cuts with their base nets, the new registers,
# the gates with their pins' nets, and the targets with the nets that drive them. Nets inside
# the patch are named by the remapped module's wires.
def source_of(net):
    while net in aliases:
        net = aliases[net]
    return net


with open(arguments.patch, "w") as handle:
    for port, kind, net, candidates, polarity in [port for port in input_ports if port[1] == "cut"]:
        handle.write(f"cut {port} {' '.join(candidates)}\n")
    for port, kind, net, register, pin in [port for port in input_ports if port[1] == "register"]:
        handle.write(f"register {port} {register}\n")
    for index, (master, pins) in enumerate(gates):
        items = " ".join(f"{pin} {source_of(net)}" for pin, net in sorted(pins.items()))
        handle.write(f"gate g{index} {master} {items}\n")
    for port, kind, name in output_ports:
        handle.write(f"target {kind} {name} {source_of(port)}\n")
print(f"eco_patch: {len(gates)} gates after remapping, {len(new_registers)} new registers, patch in {arguments.patch}")
