#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional patch of a routed netlist from a reference netlist
# ----------------------------------------------------------------------
"""Finds the smallest set of cells that makes the start netlist compute, at
the declared registers, what the reference netlist computes there.

Both netlists are simulated on the same random words, with the registers,
macros and ports as shared leaves (registers keep their names through
layout). A net of the reference whose values no start net gives must be
built; a net that some start net gives is taken from the start. Two
patches are tried for each declared register: a single two-input gate
that joins the register's present data net with one start net, which may
read only leaves of the reference's cone or of the present net, and a copy
of the reference's cone cut at the nets that the start already has. The
smaller one is kept. Gates that the new connection leaves without a load
are removed.

The plan is written as Tcl for the layout tool: cells to create with their
connections, the register pins to move, the gates to remove, and the nets
whose pins change.

Usage: eco_patch.py START.v START.def REFERENCE.v DECLARED.txt PLAN.tcl REPORT.txt LIBERTY...
"""

import gzip
import random
import re
import sys

WORD = 4096
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
PATCH_PREFIX = "eco_id"

# ---------------------------------------------------------------------- liberty


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """(name, body) of each 'keyword (name) { ... }' at any depth"""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword)
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                    if direction is None:
                        continue
                    if direction.group(1) == "output":
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                        cell.outputs[pin] = function.group(1) if function else None
                    elif direction.group(1) == "input":
                        cell.inputs.append(pin)
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


# ---------------------------------------------------------------------- boolean functions

def compile_function(expression):
    """Liberty function -> Python expression over the pin names"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(~%s)" % primary()
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError("unbalanced %s" % expression)
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise ValueError("cannot read %s" % expression)
    return compile("(%s) & MASK" % result, expression, "eval")


# ---------------------------------------------------------------------- netlists

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)] if text else []


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]*);", module):
        for name in names.split(","):
            name = unescape(name)
            if not name:
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, body in pattern.findall(module):
        if master in ("input", "output", "inout", "wire", "assign", "module", "supply0", "supply1"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
            bits = split_connection(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = net
        instances[unescape(name)] = Instance(unescape(name), master, pins)
    assigns = re.findall(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", module)
    return ports, instances, [(unescape(left), unescape(right)) for left, right in assigns]


def read_positions(path):
    positions = {}
    text = open(path).read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        positions[name.replace("\\", "")] = (int(x), int(y))
    return positions


class Design:
    """A netlist with its drivers, loads and simulated net values"""

    def __init__(self, path, cells):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if cell is not None and base in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def leaf_key(self, net):
        """Name of the shared leaf that drives a net, or None for logic"""
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        instance = self.instances[name]
        cell = self.cells.get(instance.master)
        if cell is None or cell.sequential:
            return "state:%s/%s" % (name, pin)
        return None

    def simulate(self, leaf_values):
        values = {}
        functions = {}
        mask = (1 << WORD) - 1
        for net in list(self.driver) + list(self.ports) + [n for n, _ in self.assigns]:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                alias = dict(self.assigns).get(current)
                if alias is not None and current not in self.driver:
                    if alias in values:
                        values[current] = values[alias]
                        stack.pop()
                    else:
                        stack.append(alias)
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaf_values(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                instance = self.instances[name]
                cell = self.cells[instance.master]
                missing = [instance.pins[p] for p in cell.inputs if p in instance.pins and instance.pins[p] not in values]
                if missing:
                    if len(stack) > 200000:
                        raise ValueError("loop through %s" % name)
                    stack.extend(missing)
                    continue
                inputs = {p: values[instance.pins[p]] for p in cell.inputs if p in instance.pins}
                for p in cell.inputs:
                    inputs.setdefault(p, 0)
                key = (instance.master, pin)
                if key not in functions:
                    functions[key] = compile_function(cell.outputs[pin])
                values[current] = eval(functions[key], {"MASK": mask}, {"v": inputs})
                stack.pop()
        return values


def leaf_source(seed):
    """Random words, partly biased so that wide AND and OR terms switch"""
    cache = {}
    chunk = WORD // 8

    def value(key):
        if key == "const0":
            return 0
        if key == "const1":
            return (1 << WORD) - 1
        if key.startswith("port:"):
            port = key[5:]
            if port in CONSTANT_PORTS:
                return 0 if CONSTANT_PORTS[port] == 0 else (1 << WORD) - 1
        if key not in cache:
            generator = random.Random("%d:%s" % (seed, key))
            word = 0
            for part, (kind, count) in enumerate([("any", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3),
                                                  ("and", 4), ("or", 4), ("any", 1)]):
                bits = generator.getrandbits(chunk)
                for _ in range(count - 1):
                    other = generator.getrandbits(chunk)
                    bits = bits & other if kind == "and" else bits | other
                word |= bits << (part * chunk)
            cache[key] = word
        return cache[key]

    return value


# ---------------------------------------------------------------------- patch

class Patch:
    def __init__(self, start, reference, positions):
        self.start = start
        self.reference = reference
        self.positions = positions
        source = leaf_source(1)
        self.start_values = start.simulate(source)
        self.reference_values = reference.simulate(source)
        self.by_value = {}
        for net, value in self.start_values.items():
            if net in start.ports and start.ports[net] == "output":
                continue
            self.by_value.setdefault(value, []).append(net)

    def distance(self, net, target):
        if net not in self.start.driver:
            return 0
        name = self.start.driver[net][0]
        x0, y0 = self.positions.get(name, (0, 0))
        x1, y1 = self.positions.get(target, (0, 0))
        return abs(x1 - x0) + abs(y1 - y0)

    def existing(self, value, target, avoid):
        candidates = [net for net in self.by_value.get(value, []) if net not in avoid]
        if not candidates:
            return None
        return min(candidates, key=lambda net: (self.distance(net, target), net))

    def joined(self, register, old_net, new_value, avoid, allowed):
        """One two-input gate of the old data net and a start net, or None"""
        mask = (1 << WORD) - 1
        old = self.start_values[old_net]
        for master, combine in (("OR2x2_ASAP7_75t_R", lambda a, b: a | b),
                                ("AND2x2_ASAP7_75t_R", lambda a, b: a & b),
                                ("XOR2x1_ASAP7_75t_R", lambda a, b: a ^ b)):
            matches = [net for net, value in self.start_values.items()
                       if net not in avoid and net != old_net and combine(old, value) & mask == new_value]
            # A net that reads a leaf outside the reference's cone matches
            # the random words only by chance.
            matches = [net for net in matches if leaves(self.start, net) <= allowed]
            if matches:
                net = min(matches, key=lambda net: (self.distance(net, register), net))
                return [(master, {"A": old_net, "B": net})]
        return None

    def cone(self, net, register, avoid, cells, made):
        """Start net for a reference net, building what the start lacks"""
        value = self.reference_values[net]
        found = self.existing(value, register, avoid)
        if found is not None:
            return found
        if net in made:
            return made[net]
        if net not in self.reference.driver or self.reference.leaf_key(net) is not None:
            raise ValueError("reference leaf %s has no equal in the start netlist" % net)
        name, pin = self.reference.driver[net]
        instance = self.reference.instances[name]
        cell = self.reference.cells[instance.master]
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in instance.pins:
                connections[input_pin] = self.cone(instance.pins[input_pin], register, avoid, cells, made)
        output = "%s_net%d" % (PATCH_PREFIX, len(cells))
        connections[pin] = output
        cells.append((instance.master, connections))
        made[net] = output
        return output


def leaves(design, net):
    """Leaf keys in the fanin cone of a net"""
    found = set()
    seen = set()
    stack = [net]
    assigns = dict(design.assigns)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in assigns and current not in design.driver:
            stack.append(assigns[current])
            continue
        key = design.leaf_key(current)
        if key is not None:
            found.add(key)
            continue
        instance = design.instances[design.driver[current][0]]
        cell = design.cells[instance.master]
        stack.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)
    return found


def dead_gates(design, roots, moved_loads, new_cells):
    """Gates left without a load once the moved pins leave their nets"""
    loads = {net: list(pins) for net, pins in design.loads.items()}
    for net, load in moved_loads:
        loads[net].remove(load)
    for index, (master, connections) in enumerate(new_cells):
        for pin, net in connections.items():
            if pin in design.cells[master].inputs:
                loads.setdefault(net, []).append(("%s_%d" % (PATCH_PREFIX, index), pin))
    removed = []
    queue = list(roots)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in design.ports or net not in design.driver:
            continue
        name, _ = design.driver[net]
        instance = design.instances[name]
        cell = design.cells.get(instance.master)
        if cell is None or cell.sequential or name in removed:
            continue
        if any(loads.get(design_net) for p, design_net in instance.pins.items() if p.split("[")[0] in cell.outputs):
            continue
        removed.append(name)
        for pin in cell.inputs:
            if pin in instance.pins:
                input_net = instance.pins[pin]
                loads[input_net].remove((name, pin))
                queue.append(input_net)
    return removed


def find_register(design, name):
    matches = [instance for key, instance in design.instances.items()
               if key == name or re.fullmatch(re.escape(name) + r"\$_[A-Z0-9_]+_", key)]
    if len(matches) != 1:
        raise ValueError("%d registers named %s" % (len(matches), name))
    return matches[0]


def tcl_quote(name):
    return "{%s}" % name


def main(arguments):
    if len(arguments) < 7:
        print(__doc__)
        return 1
    start_path, def_path, reference_path, declared_path, plan_path, report_path = arguments[:6]
    cells = read_liberty(arguments[6:])
    start = Design(start_path, cells)
    reference = Design(reference_path, cells)
    patch = Patch(start, reference, read_positions(def_path))
    with open(declared_path) as handle:
        declared = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    plan = ["# Functional patch written by scripts/eco_patch.py; do not edit"]
    report = []
    all_removed = []
    for register in declared:
        start_register = find_register(start, register)
        reference_register = find_register(reference, register)
        old_net = start_register.pins["D"]
        new_value = patch.reference_values[reference_register.pins["D"]]
        if patch.start_values[old_net] == new_value:
            raise ValueError("%s computes the reference already" % register)
        avoid = {old_net}

        allowed = leaves(reference, reference_register.pins["D"]) | leaves(start, old_net)
        joined = patch.joined(register, old_net, new_value, avoid, allowed)
        cone_cells = []
        root = patch.cone(reference_register.pins["D"], start_register.name, avoid, cone_cells, {})
        if joined is not None and len(joined) <= len(cone_cells):
            master, connections = joined[0]
            connections = dict(connections, Y="%s_net0" % PATCH_PREFIX)
            new_cells = [(master, connections)]
            root = connections["Y"]
            kind = "joined with one gate"
        else:
            new_cells = cone_cells
            kind = "copied cone"
        loads = [(old_net, (start_register.name, "D"))] if root != old_net else []
        removed = dead_gates(start, [old_net], loads, new_cells) if loads else []
        all_removed += removed

        report.append("register %s: data net %s, %s, %d cells added, %d removed (joined: %s, cone: %d cells)"
                      % (register, old_net, kind, len(new_cells), len(removed),
                         "none" if joined is None else len(joined), len(cone_cells)))
        for index, (master, connections) in enumerate(new_cells):
            name = "%s_%d" % (PATCH_PREFIX, index)
            plan.append("eco_add_cell %s %s %s {%s}" % (name, master, tcl_quote(start_register.name),
                        " ".join("%s %s" % (pin, tcl_quote(net)) for pin, net in sorted(connections.items()))))
            report.append("  add %s %s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))
        plan.append("eco_move_pin %s D %s" % (tcl_quote(start_register.name), tcl_quote(root)))
        report.append("  move %s/D from %s to %s" % (start_register.name, old_net, root))
        for name in removed:
            plan.append("eco_remove_cell %s" % tcl_quote(name))
            report.append("  remove %s %s" % (name, start.instances[name].master))

    with open(plan_path, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
