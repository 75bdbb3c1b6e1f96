#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update.py
# Kit-update cell list, layer RC and extraction rules
# ----------------------------------------------------------------------
"""Usage:
  kit_update.py build OUTDIR      write withdrawn_cells.txt/.tsv, replacements.tcl/.tsv, set_rc.tcl, rcx_patterns.rules
  kit_update.py check LIST        hold a withdrawn-cell list to the kit's cell names (independent of 'build')
  kit_update.py remap FILE        prove every replacement network of a remap file against the Liberty functions
"""

import gzip
import itertools
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LIB_PATTERN = re.compile(r"^asap7sc7p5t_[A-Z0-9]+_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\d+\.lib(\.gz)?$")

# Wire capacitance rise by layer
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# Families that a name-based list once missed (three-high pull-up)
REMAP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "remap.txt")

PULL_UP_FAMILIES = ("AO211", "AO221", "AO222", "AOI211", "AOI221", "OA211", "OA221", "OA222")


# ---------------------------------------------------------------- Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open_text(path) as handle:
        text = handle.read()
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "sequential": False, "area": None}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and pin is None:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            match = re.match(r"area\s*:\s*([0-9.eE+-]+)\s*;?$", stripped)
            if match and pin is None:
                cell["area"] = float(match.group(1))
            if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped) or stripped.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                if match:
                    pin["function"] = match.group(1)
        depth += stripped.count("{") - stripped.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


# ---------------------------------------------------------------- Boolean functions

def tokenize(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()]|[01]", expression)


class Parser:
    # Liberty precedence: ! and ' bind tightest, then * & and juxtaposition, then ^, then + |
    def __init__(self, expression):
        self.tokens = tokenize(expression)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError("unparsed tail in function: " + " ".join(self.tokens[self.position:]))
        return tree

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected token %r" % token)
        else:
            tree = ("var", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    table = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table[bits] = evaluate(tree, dict(zip(inputs, bits)))
    return table


def unateness(table, count):
    senses = []
    for index in range(count):
        rises = falls = False
        for bits, value in table.items():
            if bits[index] == 0:
                flipped = bits[:index] + (1,) + bits[index + 1:]
                if table[flipped] > value:
                    rises = True
                if table[flipped] < value:
                    falls = True
        if rises and falls:
            return None
        senses.append("negative" if falls else "positive")
    return senses


def prime_sets(table, count, target):
    # Minimal sets of inputs that force the positive function to 'target' (1: implicants, 0: implicates)
    found = []
    for size in range(1, count + 1):
        for subset in itertools.combinations(range(count), size):
            if any(set(small) <= set(subset) for small in found):
                continue
            bits = tuple((1 if target else 0) if index in subset else (0 if target else 1) for index in range(count))
            if table[bits] == target:
                found.append(subset)
    return found


def majority(table):
    return all(value == (1 if sum(bits) >= 2 else 0) for bits, value in table.items())


# ---------------------------------------------------------------- classification

def classify(cell, vt):
    outputs = {name: pin for name, pin in cell["pins"].items() if pin["direction"] == "output"}
    functional = [pin for pin in outputs.values() if pin["function"]]
    reasons = []
    if not outputs:
        return reasons
    if re.search(r"xp\d", cell["name"]) and (functional or cell["sequential"]):
        reasons.append("sub-unit drive")
    if vt == "SLVT" and cell["sequential"]:
        reasons.append("SLVT flop, latch or clock gate")
    for pin in functional:
        tree = Parser(pin["function"]).parse()
        inputs = sorted(variables(tree, set()))
        table = truth_table(tree, inputs)
        if len(inputs) == 3:
            inverse = {bits: 1 - value for bits, value in table.items()}
            if majority(table) or majority(inverse):
                reasons.append("full adder or majority")
        if len(inputs) < 3:
            continue
        senses = unateness(table, len(inputs))
        if senses is None or len(set(senses)) != 1:
            continue
        positive = table if senses[0] == "positive" else {bits: 1 - value for bits, value in table.items()}
        implicants = prime_sets(positive, len(inputs), 1)
        implicates = prime_sets(positive, len(inputs), 0)
        if len(implicants) < 2 or len(implicates) < 2:
            continue
        stack = max(max(len(term) for term in implicants), max(len(term) for term in implicates))
        if stack >= 3:
            reasons.append("complex gate with a %d-high stack" % stack)
    return sorted(set(reasons))


def kit_libraries():
    # Functions and pins are the same at every corner, so the slow corner stands for all
    names = sorted(name for name in os.listdir(LIB_DIR) if LIB_PATTERN.match(name) and LIB_PATTERN.match(name).group(2) == "SS")
    if not names:
        raise SystemExit("kit_update: no standard-cell Liberty found in " + LIB_DIR)
    return [os.path.join(LIB_DIR, name) for name in names]


def withdrawn_cells():
    result = {}
    for path in kit_libraries():
        vt = LIB_PATTERN.match(os.path.basename(path)).group(1)
        for name, cell in read_cells(path).items():
            reasons = classify(cell, vt)
            if reasons:
                result.setdefault(name, set()).update(reasons)
    return result


# ---------------------------------------------------------------- RC scaling

def scaled_set_rc(source):
    # The mean wire RC of placement estimates rises as the mean of M2 to M7.
    old_total = new_total = 0.0
    for line in open(source):
        match = re.match(r"set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match and 2 <= int(match.group(1)) <= 7:
            old_total += float(match.group(2))
            new_total += float(match.group(2)) * CAP_SCALE[int(match.group(1))]
    if old_total == 0.0:
        raise SystemExit("kit_update: no layer capacitance of M2 to M7 in " + source)
    lines = []
    for line in open(source):
        match = re.match(r"(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)", line)
        if match and int(match.group(2)) in CAP_SCALE:
            value = float(match.group(3)) * CAP_SCALE[int(match.group(2))]
            line = "%s%.6E%s\n" % (match.group(1), value, match.group(4))
        match = re.match(r"(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)", line)
        if match:
            value = float(match.group(3)) * new_total / old_total
            line = "%s%.6E%s\n" % (match.group(1), value, match.group(4))
        lines.append(line)
    return lines


def scaled_rules(source):
    lines = []
    layer = None
    capacitance_table = False
    for line in open(source):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = int(header.group(1))
            capacitance_table = header.group(2) != "RESOVER"
        fields = line.split()
        if capacitance_table and layer in CAP_SCALE and len(fields) == 4 and re.match(r"^[0-9.eE+-]+$", fields[0]) and not line.startswith(("DIST", "WIDTH")):
            try:
                numbers = [float(field) for field in fields]
            except ValueError:
                numbers = None
            if numbers is not None:
                factor = CAP_SCALE[layer]
                line = "%s %g %g %s\n" % (fields[0], numbers[1] * factor, numbers[2] * factor, fields[3])
        lines.append(line)
    return lines


# ---------------------------------------------------------------- replacements

NAME_PATTERN = re.compile(r"^([A-Z0-9]+?)(x\d+p\d+|xp\d+|x\d+)(DC|f)?_ASAP7_75t_(L|R|SL|SRAM)$")
NETWORK_TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[(),=:])")


def split_name(name):
    match = NAME_PATTERN.match(name)
    if not match:
        return None
    return {"family": match.group(1), "drive": match.group(2), "suffix": match.group(3) or "", "vt": match.group(4)}


def parse_network(text):
    # CELL(PIN=ARG, ...), where ARG is a name or label:CELL(...)
    tokens = [token for token in NETWORK_TOKENS.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("unreadable network: " + text)
    position = [0]

    def take(expected=None):
        token = tokens[position[0]] if position[0] < len(tokens) else None
        if expected is not None and token != expected:
            raise ValueError("expected %r at %r in %s" % (expected, token, text))
        position[0] += 1
        return token

    def node():
        name = take()
        label = None
        if position[0] < len(tokens) and tokens[position[0]] == ":":
            take(":")
            label = name
            name = take()
        if position[0] < len(tokens) and tokens[position[0]] == "(":
            take("(")
            pins = []
            while True:
                pin = take()
                take("=")
                pins.append((pin, node()))
                if take() == ")":
                    break
            return ("cell", name, pins, label)
        if label is not None:
            raise ValueError("label %s names no cell in %s" % (label, text))
        return ("net", name)

    tree = node()
    if position[0] != len(tokens):
        raise ValueError("unparsed tail in network: " + text)
    return tree


def read_remap(path):
    remap = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        family, rest = line.split(None, 1)
        outputs = []
        for part in rest.split(";"):
            pin, network = part.split("=", 1)
            outputs.append((pin.strip(), parse_network(network)))
        if family in remap:
            raise ValueError("%s:%d: family %s listed twice" % (path, number, family))
        remap[family] = outputs
    return remap


def flatten(outputs, vt):
    # Cells in order of their inputs, each as (master, {input: net}, {output: net}).
    cells = []
    labels = {}
    count = [0]

    def build(tree, target):
        if tree[0] == "net":
            return labels.get(tree[1], tree[1])
        kind, base, pins, label = tree
        net = target
        if net is None:
            net = "n%d" % count[0]
            count[0] += 1
        if label is not None:
            labels[label] = net
        inputs = {}
        for pin, child in pins:
            inputs[pin] = build(child, None)
        cells.append(("%s_ASAP7_75t_%s" % (base, vt), inputs, net))
        return net

    for pin, tree in outputs:
        if tree[0] == "net":
            raise ValueError("output %s is a bare net" % pin)
        build(tree, pin)
    return cells


def check_network(cell, cells, kit):
    # Every input combination gives the withdrawn cell's outputs.
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    outputs = {name: Parser(pin["function"]).parse() for name, pin in cell["pins"].items()
               if pin["direction"] == "output" and pin["function"]}
    for master, _, _ in cells:
        if master not in kit:
            raise ValueError("%s: %s is not a kit cell" % (cell["name"], master))
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for master, connections, output in cells:
            model = kit[master]
            output_pins = [name for name, pin in model["pins"].items() if pin["direction"] == "output"]
            input_pins = sorted(name for name, pin in model["pins"].items() if pin["direction"] == "input")
            if sorted(connections) != input_pins or len(output_pins) != 1:
                raise ValueError("%s: %s needs inputs %s" % (cell["name"], master, " ".join(input_pins)))
            for net in connections.values():
                if net not in values:
                    raise ValueError("%s: net %s is used before it is driven" % (cell["name"], net))
            local = {pin: values[net] for pin, net in connections.items()}
            values[output] = evaluate(Parser(model["pins"][output_pins[0]]["function"]).parse(), local)
        for name, tree in outputs.items():
            if name not in values:
                raise ValueError("%s: output %s is not driven" % (cell["name"], name))
            if values[name] != evaluate(tree, values):
                raise ValueError("%s: output %s differs at %s" % (cell["name"], name, values))


def replacement_table(withdrawn, remap_path):
    kit = {}
    for path in kit_libraries():
        kit.update(read_cells(path))
    remap = read_remap(remap_path)
    table = {}
    for name in sorted(withdrawn):
        parts = split_name(name)
        if parts is None:
            raise ValueError("cannot read the name of withdrawn cell " + name)
        cell = kit[name]
        twins = []
        for other, model in kit.items():
            other_parts = split_name(other)
            if other in withdrawn or other_parts is None or other_parts["family"] != parts["family"]:
                continue
            if other_parts["vt"] == parts["vt"] or (cell["sequential"] and other_parts["vt"] == "L"):
                if model["area"] is None:
                    raise ValueError("no area for " + other)
                same_drive = (other_parts["drive"], other_parts["suffix"]) == (parts["drive"], parts["suffix"])
                twins.append((other_parts["vt"] != parts["vt"], not same_drive, model["area"], other))
        remapped = parts["family"] in remap
        if remapped:
            cells = flatten(remap[parts["family"]], parts["vt"])
            check_network(cell, cells, kit)
            table[name] = ("remap", cells)
        elif twins:
            twin = sorted(twins)[0][-1]
            pins = sorted(cell["pins"])
            if sorted(kit[twin]["pins"]) != pins:
                raise ValueError("%s and %s differ in pins" % (name, twin))
            for pin in pins:
                if cell["pins"][pin]["function"] != kit[twin]["pins"][pin]["function"]:
                    raise ValueError("%s and %s differ in function at %s" % (name, twin, pin))
            table[name] = ("swap", twin)
        else:
            raise ValueError("no allowed replacement for withdrawn cell " + name)
    return table


def write_replacements(table, outdir):
    with open(os.path.join(outdir, "replacements.tcl"), "w") as handle:
        handle.write("# generated by scripts/kit_update.py: allowed replacement of each withdrawn cell\n")
        for name in sorted(table):
            kind, detail = table[name]
            if kind == "swap":
                handle.write("set kit_replacement(%s) {swap %s}\n" % (name, detail))
                continue
            steps = []
            for master, connections, output in detail:
                pins = " ".join("%s %s" % (pin, connections[pin]) for pin in sorted(connections))
                steps.append("{%s {%s} %s}" % (master, pins, output))
            handle.write("set kit_replacement(%s) {remap {%s}}\n" % (name, " ".join(steps)))
    with open(os.path.join(outdir, "replacements.tsv"), "w") as handle:
        handle.write("cell\tkind\treplacement\n")
        for name in sorted(table):
            kind, detail = table[name]
            text = detail if kind == "swap" else " ".join(master for master, _, _ in detail)
            handle.write("%s\t%s\t%s\n" % (name, kind, text))

# ---------------------------------------------------------------- commands

def build(outdir):
    os.makedirs(outdir, exist_ok=True)
    cells = withdrawn_cells()
    with open(os.path.join(outdir, "withdrawn_cells.txt"), "w") as handle:
        handle.write("# generated by scripts/kit_update.py from the installed kit's Liberty functions\n")
        for name in sorted(cells):
            handle.write(name + "\n")
    with open(os.path.join(outdir, "withdrawn_cells.tsv"), "w") as handle:
        handle.write("cell\treasons\n")
        for name in sorted(cells):
            handle.write("%s\t%s\n" % (name, "; ".join(sorted(cells[name]))))
    with open(os.path.join(outdir, "set_rc.tcl"), "w") as handle:
        handle.write("# generated by scripts/kit_update.py: the platform's layer RC with the kit update's capacitance\n")
        handle.writelines(scaled_set_rc(os.path.join(PLATFORM, "setRC.tcl")))
    with open(os.path.join(outdir, "rcx_patterns.rules"), "w") as handle:
        handle.writelines(scaled_rules(os.path.join(PLATFORM, "rcx_patterns.rules")))
    table = replacement_table(cells, REMAP)
    write_replacements(table, outdir)
    remapped = sum(1 for kind, _ in table.values() if kind == "remap")
    print("kit_update: %d withdrawn cells written to %s, %d swapped and %d remapped" %
          (len(cells), outdir, len(table) - remapped, remapped))


def check(listing):
    listed = set()
    for line in open(listing):
        line = line.strip()
        if line and not line.startswith("#"):
            listed.add(line)
    missing = []
    extra = []
    logic_cells = set()
    for path in kit_libraries():
        vt = LIB_PATTERN.match(os.path.basename(path)).group(1)
        for name, cell in read_cells(path).items():
            base = name.split("_ASAP7")[0]
            physical = not any(pin["direction"] == "output" for pin in cell["pins"].values())
            if not physical:
                logic_cells.add(name)
            expected = False
            if re.match(r"(%s)x" % "|".join(PULL_UP_FAMILIES), base):
                expected = True
            if re.match(r"(FA|MAJ|MAJI)x", base):
                expected = True
            if re.search(r"xp\d", base) and not physical:
                expected = True
            if vt == "SLVT" and re.match(r"(DFF|DHL|DLL|ICG|SDF|ASYNC)", base):
                expected = True
            if physical and name in listed:
                extra.append(name)
            if expected and name not in listed:
                missing.append(name)
    # Fillers, taps and decaps have no Liberty cell with an output
    extra.extend(name for name in listed if name not in logic_cells)
    for name in sorted(set(missing)):
        print("MISSING %s" % name)
    for name in sorted(set(extra)):
        print("PHYSICAL-ONLY %s" % name)
    if missing or extra or not listed:
        print("WITHDRAWN LIST FAIL: %d missing, %d physical-only, %d listed" % (len(set(missing)), len(set(extra)), len(listed)))
        return 1
    print("WITHDRAWN LIST PASS: %d listed" % len(listed))
    return 0


def check_remap(path):
    try:
        table = replacement_table(withdrawn_cells(), path)
    except ValueError as error:
        print("REMAP FAIL: %s" % error)
        return 1
    print("REMAP PASS: %d withdrawn cells have a proved replacement" % len(table))
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "build":
        build(argv[2])
        return 0
    if len(argv) == 3 and argv[1] == "check":
        return check(argv[2])
    if len(argv) == 3 and argv[1] == "remap":
        return check_remap(argv[2])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
