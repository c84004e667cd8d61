#!/usr/bin/env python3
# ==========================================================================
# check_gate_enables.py  Clock gate enables against own flops and reset
# ==========================================================================
import argparse
import glob
import gzip
import os
import re
import sys
import tempfile
from collections import defaultdict

# X is held as 0.5, so that min, max and 1 - v are the three-valued AND, OR
# and NOT, and a + b - 2ab is the three-valued XOR.
X = 0.5

RESET_PORTS = {"rst_n": 0, "presetn": 0}
HELD_LOW = ("scan_en", "test_mode")
SCAN_ENABLE_PIN = "SE"

LIBERTY_DIR = "platforms/asap7/lib/NLDM"
LIBERTY_GLOB = "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"
VT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def show(value):
    return {0: "0", 1: "1"}.get(value, "X")


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    """Syntax tree of a Liberty function, as nested tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse function '{text}'")
        position = match.end()
        tokens.append(match.group(1) or match.group(2) or match.group(3))
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("variable", token)
        else:
            raise CheckError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot parse function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "variable":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "variable":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    terms = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return min(terms)
    if kind == "or":
        return max(terms)
    result = terms[0]
    for term in terms[1:]:
        result = result + term - 2 * result * term
    return result


# --------------------------------------------------------------------------
# Liberty cells
# --------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function", "clock_gate_enable_pin",
                  "clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_test_pin"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "data_in", "enable", "clear", "preset"}
STATE_GROUPS = {"ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.gate_pins = {}
        self.state_kind = None
        self.state_names = ()
        self.state_text = {}
        self.raw_functions = {}
        self.is_gate = False
        self.problem = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def combinational(self):
        return self.state_kind is None and not self.is_gate

    def finish(self):
        """Parse the functions, so that a cell that cannot be evaluated is known."""
        for pin, text in self.raw_functions.items():
            self.functions[pin] = parse_expression(text)
        if self.state_kind == "ff":
            if "clear" in self.state_text or "preset" in self.state_text:
                self.problem = "asynchronous set or reset"
                return
            self.next_state = parse_expression(self.state_text["next_state"])
            self.clock_pins = variables(parse_expression(self.state_text["clocked_on"]))
        elif self.state_kind == "latch":
            self.next_state = parse_expression(self.state_text["data_in"])
            self.clock_pins = variables(parse_expression(self.state_text["enable"]))
        if self.combinational:
            missing = [pin for pin in self.outputs if pin not in self.functions]
            if missing:
                self.problem = f"no function for output {missing[0]}"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    in_comment = False
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                kept = []
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            in_comment = False
                            rest = rest[end + 2:]
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            kept.append(rest)
                            rest = ""
                        else:
                            kept.append(rest[:start])
                            in_comment = True
                            rest = rest[start + 2:]
                line = " ".join(kept)
            if "{" in line:
                match = GROUP.match(line)
                if not match or line.count("{") != 1:
                    raise CheckError(f"{path}:{number}: group not understood")
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name.strip('"'))
                    cells.setdefault(cell.name, cell)
                elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                    pin = name.strip('"')
                elif cell and len(stack) == 3 and kind in STATE_GROUPS:
                    cell.state_kind = kind
                    cell.state_names = tuple(part.strip(' "') for part in name.split(","))
            elif ":" in line and cell and len(stack) == 3:
                match = ATTRIBUTE.match(line)
                key, value = match.groups() if match else ("", "")
                kind = stack[-1]
                if kind in ("pin", "bus") and key in PIN_ATTRIBUTES:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.raw_functions[pin] = value
                    elif key.startswith("clock_gate_") and value == "true":
                        cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
                elif kind in STATE_GROUPS and key in STATE_ATTRIBUTES:
                    cell.state_text[key] = value
            elif ":" in line and cell and len(stack) == 2:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in CELL_ATTRIBUTES:
                    cell.is_gate = True
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")


class Library:
    def __init__(self, folder):
        self.folder = folder
        self.cells = {}
        paths = sorted(glob.glob(os.path.join(folder, LIBERTY_GLOB)))
        if not paths:
            raise CheckError(f"no standard cell Liberty matching {LIBERTY_GLOB} in {folder}")
        for path in paths:
            read_liberty(path, self.cells)
        self.ready = set()

    def lookup(self, master):
        name = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if name not in self.cells:
            path = os.path.join(self.folder, f"{master}.lib")
            if os.path.exists(path):
                read_liberty(path, self.cells)
        if name not in self.cells:
            raise CheckError(f"no Liberty cell for master {master}")
        cell = self.cells[name]
        if name not in self.ready:
            cell.finish()
            self.ready.add(name)
        if cell.problem:
            raise CheckError(f"cell {master} cannot be evaluated: {cell.problem}")
        return cell


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)
DECLARATIONS = ("input", "output", "inout", "wire")


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        if base != 2:
            raise CheckError(f"constant {text} not handled")
        bits = ["'x" if digit in "xz?" else "'" + digit for digit in digits]
    else:
        number = int(digits, base)
        count = int(width) if width else max(number.bit_length(), 1)
        bits = ["'" + bit for bit in format(number, f"0{count}b")]
    count = int(width) if width else len(bits)
    bits = ["'0"] * (count - len(bits)) + bits[-count:]
    return bits


class Instance:
    def __init__(self, name, master, start):
        self.name = name
        self.master = master
        self.start = start
        self.end = start
        self.atoms = {}
        self.spans = {}
        self.pins = {}


class Netlist:
    def __init__(self, path, library):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.library = library
        self.instances = {}
        self.vectors = {}
        self.scalars = set()
        self.port_directions = defaultdict(list)
        self.assigns = []
        self.parse()
        self.resolve()

    # Statements
    def parse(self):
        tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup != "space":
                tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        if position != len(self.text):
            line = self.text.count("\n", 0, position) + 1
            raise CheckError(f"{self.path}:{line}: text not understood")
        tokens.append(("end", "", position, position))
        self.tokens = tokens
        self.index = 0

        modules = 0
        while self.peek()[0] != "end":
            word = self.take()[1]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{self.path}: more than one module, a flat netlist is needed")
                self.name = self.take_name()
                self.expect("(")
                while self.peek()[1] != ")":
                    self.take_name()
                    if self.peek()[1] == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
            elif word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                self.assigns.append((target, source))
            elif word == "endmodule":
                continue
            elif self.tokens[self.index - 1][0] == "name" and self.peek()[0] == "name":
                self.instance(word)
            else:
                raise CheckError(f"{self.path}:{self.line()}: statement '{word}' not understood")
        if modules != 1:
            raise CheckError(f"{self.path}: no module")

    def line(self):
        return self.text.count("\n", 0, self.tokens[max(self.index - 1, 0)][2]) + 1

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, symbol):
        token = self.take()
        if token[1] != symbol:
            raise CheckError(f"{self.path}:{self.line()}: '{symbol}' expected, '{token[1]}' found")

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise CheckError(f"{self.path}:{self.line()}: name expected, '{token[1]}' found")
        return token[1].lstrip("\\")

    def take_number(self):
        token = self.take()
        if token[0] != "number":
            raise CheckError(f"{self.path}:{self.line()}: number expected, '{token[1]}' found")
        return int(token[1])

    def declaration(self, word):
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.take_number()
            self.expect(":")
            low = self.take_number()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                self.vectors[name] = bounds
            else:
                self.scalars.add(name)
            if word != "wire":
                self.port_directions[word].append(name)
            if self.take()[1] == ";":
                break

    def expression(self):
        """Atoms of a connection, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take()
            atoms = []
            while True:
                atoms.extend(self.expression())
                if self.take()[1] == "}":
                    return atoms
        if token[0] == "constant":
            self.take()
            return [("constant", token[1])]
        if token[0] == "name":
            name = self.take_name()
            if self.peek()[1] != "[":
                return [("net", name, None)]
            self.take()
            high = self.take_number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.take_number()
            self.expect("]")
            return [("net", name, (high, low))]
        if token[1] == ")":
            return []
        raise CheckError(f"{self.path}:{self.line()}: connection '{token[1]}' not understood")

    def instance(self, master):
        start = self.tokens[self.index - 1][2]
        instance = Instance(self.take_name(), master, start)
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take_name()
            self.expect("(")
            first = self.peek()[2]
            instance.atoms[pin] = self.expression()
            instance.spans[pin] = (first, self.peek()[2])
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        instance.end = self.take()[3]
        if instance.name in self.instances:
            raise CheckError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    # Nets
    def bits(self, atoms):
        result = []
        for atom in atoms:
            if atom[0] == "constant":
                result.extend(constant_bits(atom[1]))
                continue
            _, name, select = atom
            if name in self.vectors:
                high, low = select or self.vectors[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            elif name in self.scalars and select is None:
                result.append(name)
            else:
                raise CheckError(f"{self.path}: net {name} is not declared")
        return result

    def resolve(self):
        for name, (high, low) in self.vectors.items():
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                if f"{name}[{index}]" in self.scalars:
                    raise CheckError(f"{self.path}: net {name}[{index}] is declared twice")
        self.inputs = set(self.bits(("net", name, None) for name in self.port_directions["input"]))
        if self.port_directions["inout"]:
            raise CheckError(f"{self.path}: inout ports are not handled")

        self.driver = {}
        self.loads = defaultdict(list)

        def drive(net, source):
            if net.startswith("'"):
                raise CheckError(f"{self.path}: a constant is driven by {source}")
            if net in self.driver or net in self.inputs:
                raise CheckError(f"{self.path}: net {net} has more than one driver")
            self.driver[net] = source

        for instance in self.instances.values():
            cell = self.library.lookup(instance.master)
            instance.cell = cell
            for pin, atoms in instance.atoms.items():
                if pin not in cell.directions:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                bits = self.bits(atoms)
                instance.pins[pin] = bits
                for bit in bits:
                    if cell.directions[pin] == "output":
                        drive(bit, (instance.name, pin))
                    else:
                        self.loads[bit].append((instance.name, pin))
            instance.atoms = None
        for target, source in self.assigns:
            targets = self.bits(target)
            sources = self.bits(source)
            if len(targets) != len(sources):
                raise CheckError(f"{self.path}: assignment of unequal widths")
            for left, right in zip(targets, sources):
                drive(left, ("=", right))
                self.loads[right].append(("=", left))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{instance.name}: pin {pin} is not connected to one net")
        return bits[0]

    def of_kind(self, test):
        return [instance for instance in self.instances.values() if test(instance.cell)]


# --------------------------------------------------------------------------
# Three-valued evaluation
# --------------------------------------------------------------------------
class Evaluation:
    """Net values with fixed leaves, every other input and state at X."""

    def __init__(self, netlist, leaves, states):
        self.netlist = netlist
        self.leaves = leaves
        self.states = states
        self.values = {"'0": 0, "'1": 1, "'x": X}

    def sources(self, net):
        netlist = self.netlist
        source = netlist.driver.get(net)
        if source is None:
            if net in netlist.inputs:
                return []
            raise CheckError(f"net {net} has no driver")
        if source[0] == "=":
            return [source[1]]
        instance = netlist.instances[source[0]]
        cell = instance.cell
        if not cell.combinational and cell.state_kind not in ("ff", "latch"):
            return []
        tree = cell.functions.get(source[1])
        if tree is None:
            if cell.combinational:
                raise CheckError(f"{instance.master} has no function for {source[1]}")
            return []
        return [netlist.net(instance, pin) for pin in sorted(variables(tree))
                if pin not in cell.state_names]

    def compute(self, net):
        netlist = self.netlist
        source = netlist.driver.get(net)
        if source is None:
            return self.leaves.get(net, X)
        if source[0] == "=":
            return self.values[source[1]]
        instance = netlist.instances[source[0]]
        cell = instance.cell
        tree = cell.functions.get(source[1])
        if tree is None:
            return X
        values = {}
        if cell.state_kind in ("ff", "latch"):
            state = self.states.get(instance.name, X)
            values[cell.state_names[0]] = state
            if len(cell.state_names) > 1:
                values[cell.state_names[1]] = 1 - state
        elif not cell.combinational:
            return X
        for pin in variables(tree):
            if pin not in values:
                values[pin] = self.values[netlist.net(instance, pin)]
        return evaluate(tree, values)

    def value(self, net):
        values = self.values
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            missing = [source for source in self.sources(current) if source not in values]
            if missing:
                if current in opened:
                    raise CheckError(f"combinational loop through net {current}")
                opened.add(current)
                stack.extend(missing)
                continue
            values[current] = self.compute(current)
            stack.pop()
        return values[net]

    def next_state(self, flop):
        """The value that a flop loads, with its scan multiplexer at SE=0."""
        cell = flop.cell
        values = {}
        for pin in variables(cell.next_state):
            if pin == SCAN_ENABLE_PIN:
                values[pin] = 0
            else:
                values[pin] = self.value(self.netlist.net(flop, pin))
        return evaluate(cell.next_state, values)


# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
def is_sequential(cell):
    return cell.state_kind in ("ff", "latch")


def behind(netlist, gate):
    """Flops and latches clocked from a gate output, through buffers and inverters."""
    found = []
    seen = set()
    todo = [netlist.net(gate, gate.cell.gate_pins["out"])]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "=":
                todo.append(pin)
                continue
            instance = netlist.instances[name]
            cell = instance.cell
            if is_sequential(cell) and pin in cell.clock_pins:
                found.append(instance)
            elif cell.combinational and len(cell.inputs) == 1:
                todo.extend(bit for out in cell.outputs for bit in instance.pins.get(out, []))
    return found


def data_loads(netlist, nets):
    """Flops whose data inputs see any of the nets through logic alone."""
    found = {}
    seen = set()
    todo = list(nets)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "=":
                todo.append(pin)
                continue
            instance = netlist.instances[name]
            cell = instance.cell
            if cell.state_kind == "ff" and pin not in cell.clock_pins:
                found[name] = instance
            elif cell.combinational:
                todo.extend(bit for out in cell.outputs for bit in instance.pins.get(out, []))
    return [found[name] for name in sorted(found)]


def outputs_of(instance):
    return [bit for pin in instance.cell.outputs for bit in instance.pins.get(pin, [])]


def synchronizer(netlist, port, asserted):
    """Second stage flops of the reset synchronizer of a port, with their reset states."""
    if port not in netlist.inputs:
        raise CheckError(f"reset port {port} is not an input of {netlist.name}")
    held = {name: 0 for name in HELD_LOW}

    def loaded(flop, leaves, states):
        return Evaluation(netlist, {**held, **leaves}, states).next_state(flop)

    first = {}
    for flop in data_loads(netlist, [port]):
        on = loaded(flop, {port: asserted}, {})
        off = loaded(flop, {port: 1 - asserted}, {})
        if on in (0, 1) and off == 1 - on:
            first[flop.name] = on
    if not first:
        raise CheckError(f"no synchronizer flop loads {port}")

    second = {}
    stage_outputs = [bit for name in first for bit in outputs_of(netlist.instances[name])]
    for flop in data_loads(netlist, stage_outputs):
        if flop.name in first:
            continue
        on = loaded(flop, {}, first)
        off = loaded(flop, {}, {name: 1 - state for name, state in first.items()})
        if on in (0, 1) and off == 1 - on:
            second[flop.name] = on
    if not second:
        raise CheckError(f"no second synchronizer stage after {', '.join(sorted(first))} ({port})")
    return second


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def gates_of(netlist):
    gates = sorted(netlist.of_kind(lambda cell: cell.is_gate), key=lambda gate: gate.name)
    if not gates:
        raise CheckError(f"no clock gate in {netlist.path}")
    for gate in gates:
        if not {"enable", "clock", "out"} <= set(gate.cell.gate_pins):
            raise CheckError(f"{gate.master}: clock gate pins not marked in its Liberty")
    return gates


def own_flop_faults(netlist):
    """Gates whose enable is decoded from flops behind the same gate."""
    faults = []
    for gate in gates_of(netlist):
        own = {flop.name for flop in behind(netlist, gate)}
        seen = set()
        todo = [netlist.net(gate, gate.cell.gate_pins["enable"])]
        while todo:
            net = todo.pop()
            source = netlist.driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            if source[0] == "=":
                todo.append(source[1])
                continue
            instance = netlist.instances[source[0]]
            if instance.name in own:
                faults.append(f"{gate.name}: enable decoded from {instance.name}, which the gate clocks")
            elif instance.cell.combinational:
                todo.extend(bit for pin in instance.cell.inputs for bit in instance.pins.get(pin, []))
    return faults


def reset_evaluation(netlist, report=print):
    """Evaluation with both synchronized resets asserted."""
    states = {}
    for port, asserted in RESET_PORTS.items():
        states.update(synchronizer(netlist, port, asserted))
    evaluation = Evaluation(netlist, {name: 0 for name in HELD_LOW}, states)
    for name in states:
        nets = ", ".join(f"{net} at {show(evaluation.value(net))}"
                         for net in outputs_of(netlist.instances[name]))
        report(f"reset synchronizer {name}  reset net {nets}")
    return evaluation


def reset_flops(netlist, evaluation, gate):
    return [flop for flop in behind(netlist, gate)
            if flop.cell.state_kind == "ff" and evaluation.next_state(flop) in (0, 1)]


def reset_reach(netlist, report=print):
    """Gates that serve reset flops and are not opened by the reset."""
    evaluation = reset_evaluation(netlist, report)
    gates = gates_of(netlist)
    serving = []
    flops = 0
    faults = []
    for gate in gates:
        served = reset_flops(netlist, evaluation, gate)
        if not served:
            continue
        serving.append(gate)
        flops += len(served)
        enable = evaluation.value(netlist.net(gate, gate.cell.gate_pins["enable"]))
        if enable != 1:
            faults.append((gate.name, f"{gate.name}: enable is {show(enable)} in reset, "
                                      f"so reset flop {served[0].name} keeps its value"))
    return len(gates), serving, flops, faults


def run(path, library, report=print):
    netlist = Netlist(path, library)
    own = own_flop_faults(netlist)
    gates, serving, flops, reach = reset_reach(netlist, report)
    return netlist, own, (gates, serving, flops, reach)


# --------------------------------------------------------------------------
# Negative cases
# --------------------------------------------------------------------------
OWN_FLOP_CASE = """module bad (clk, a, se);
  input clk, a, se;
  wire gated, q, e;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(e), .SE(se), .GCLK(gated));
  SDFHx1_ASAP7_75t_R reg0 (.CLK(gated), .D(a), .SE(se), .SI(a), .QN(q));
  INVx1_ASAP7_75t_R u_inv (.A(q), .Y(e));
endmodule
"""

RESET_CASE = """module bad (clk, rst_n, pclk, presetn, a, en, scan_en, test_mode);
  input clk, rst_n, pclk, presetn, a, en, scan_en, test_mode;
  wire rst_stage_n, rst_stage, rst, prst_stage_n, prst_stage, prst;
  wire load, pload, clear, pclear, clk_good, clk_bad, pclk_good, q0, q1, q2;
  DFFHQNx1_ASAP7_75t_L rst_stage1 (.CLK(clk), .D(rst_n), .QN(rst_stage_n));
  INVx1_ASAP7_75t_R rst_inv (.A(rst_stage_n), .Y(rst_stage));
  DFFHQNx1_ASAP7_75t_L rst_stage2 (.CLK(clk), .D(rst_stage), .QN(rst));
  DFFHQNx1_ASAP7_75t_L prst_stage1 (.CLK(pclk), .D(presetn), .QN(prst_stage_n));
  INVx1_ASAP7_75t_R prst_inv (.A(prst_stage_n), .Y(prst_stage));
  DFFHQNx1_ASAP7_75t_L prst_stage2 (.CLK(pclk), .D(prst_stage), .QN(prst));
  OR2x2_ASAP7_75t_R u_load (.A(en), .B(rst), .Y(load));
  OR2x2_ASAP7_75t_SL u_pload (.A(en), .B(prst), .Y(pload));
  NOR2x1_ASAP7_75t_R u_clear (.A(a), .B(rst), .Y(clear));
  NOR2x1_ASAP7_75t_R u_pclear (.A(a), .B(prst), .Y(pclear));
  ICGx1_ASAP7_75t_R u_gate_good (.CLK(clk), .ENA(load), .SE(scan_en), .GCLK(clk_good));
  ICGx1_ASAP7_75t_R u_gate_bad (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(clk_bad));
  ICGx1_ASAP7_75t_R u_gate_pclk (.CLK(pclk), .ENA(pload), .SE(scan_en), .GCLK(pclk_good));
  SDFHx1_ASAP7_75t_R reg_good (.CLK(clk_good), .D(clear), .SE(scan_en), .SI(a), .QN(q0));
  DFFHQNx1_ASAP7_75t_L reg_bad (.CLK(clk_bad), .D(clear), .QN(q1));
  DFFHQNx1_ASAP7_75t_L reg_pclk (.CLK(pclk_good), .D(pclear), .QN(q2));
endmodule
"""


def fixture(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def mutate(netlist, evaluation, gates):
    """Copy of the netlist with one gate's enable moved to an input of its driver left at X."""
    for gate in gates:
        pin = gate.cell.gate_pins["enable"]
        source = netlist.driver.get(netlist.net(gate, pin))
        if not source or source[0] == "=":
            continue
        driver = netlist.instances[source[0]]
        for input_pin in driver.cell.inputs:
            if evaluation.value(netlist.net(driver, input_pin)) == X:
                start, end = driver.spans[input_pin]
                replacement = netlist.text[start:end].strip()
                start, end = gate.spans[pin]
                text = netlist.text[:start] + replacement + " " + netlist.text[end:]
                return gate.name, replacement, text
    raise CheckError("no gate serving reset flops has an enable driver with an input at X")


def quiet(line):
    pass


def negative(path, library):
    failures = 0
    with tempfile.TemporaryDirectory() as folder:

        # Enable decoded from an own flop
        netlist = Netlist(fixture(folder, "own_flop.v", OWN_FLOP_CASE), library)
        faults = own_flop_faults(netlist)
        if faults:
            print(f"negative own flop: {faults[0]}: caught")
        else:
            print("negative own flop: a gate enabled from its own flop was NOT caught")
            failures += 1

        # Reset term missing in a small netlist
        netlist = Netlist(fixture(folder, "reset.v", RESET_CASE), library)
        _, serving, flops, faults = reset_reach(netlist, quiet)
        names = [name for name, _ in faults]
        if names == ["u_gate_bad"] and len(serving) == 3 and flops == 3:
            print(f"negative reset term: {faults[0][1]}: caught, the two gates with the term pass")
        else:
            print(f"negative reset term: expected u_gate_bad alone of 3 gates, found {names or 'none'} "
                  f"of {len(serving)}")
            failures += 1

        # Reset term removed from a passing gate of the design
        netlist = Netlist(path, library)
        _, serving, _, faults = reset_reach(netlist, quiet)
        failing = {name for name, _ in faults}
        passing = [gate for gate in serving if gate.name not in failing]
        name, replacement, text = mutate(netlist, reset_evaluation(netlist, quiet), passing)
        mutant = Netlist(fixture(folder, "mutant.v", text), library)
        _, _, _, faults = reset_reach(mutant, quiet)
        caught = [message for gate, message in faults if gate == name]
        if caught:
            print(f"negative design gate: ENA of {name} moved to {replacement}: {caught[0]}: caught")
        else:
            print(f"negative design gate: ENA of {name} moved to {replacement} was NOT caught")
            failures += 1
    return failures


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="clock gate enables against own flops and reset")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="folder of the kit's Liberty files")
    parser.add_argument("--negative", action="store_true",
                        help="run the cases that must fail, the last one on a copy of the netlist")
    args = parser.parse_args()

    folder = args.liberty
    if not folder:
        if not os.environ.get("FLOW_HOME"):
            print("check_gate_enables: FAIL: FLOW_HOME is not set and no --liberty folder is given")
            return 1
        folder = os.path.join(os.environ["FLOW_HOME"], LIBERTY_DIR)
    try:
        library = Library(folder)
        if args.negative:
            failures = negative(args.netlist, library)
            print(f"check_gate_enables negative: {'FAIL' if failures else 'PASS'}")
            return 1 if failures else 0
        _, own, (gates, serving, flops, reach) = run(args.netlist, library)
    except (CheckError, OSError) as error:
        print(f"check_gate_enables: FAIL: {error}")
        return 1

    for fault in own[:20]:
        print(fault)
    for _, fault in reach[:20]:
        print(fault)
    print(f"check_gate_enables: {gates} gates, {len(own)} enabled from their own flops: "
          f"{'FAIL' if own else 'PASS'}")
    print(f"check_gate_enables: {gates} gates, {len(serving)} serve {flops} reset flops, "
          f"{len(reach)} of them not opened by reset: {'FAIL' if reach else 'PASS'}")
    return 1 if own or reach else 0


if __name__ == "__main__":
    sys.exit(main())
