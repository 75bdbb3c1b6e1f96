#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update.py
# Kit-update cell list, layer RC and extraction rules
# ----------------------------------------------------------------------
"""Usage:
  kit_update.py build OUTDIR      write withdrawn_cells.txt, withdrawn_cells.tsv, set_rc.tcl, rcx_patterns.rules
  kit_update.py check LIST        hold a withdrawn-cell list to the kit's cell names (independent of 'build')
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
            cell = {"name": match.group(1), "pins": {}, "sequential": False}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and pin is None:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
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
    lines = []
    for line in open(source):
        match = re.match(r"(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)", line)
        if match and int(match.group(2)) in CAP_SCALE:
            value = float(match.group(3)) * CAP_SCALE[int(match.group(2))]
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
    print("kit_update: %d withdrawn cells written to %s" % (len(cells), outdir))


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


def main(argv):
    if len(argv) == 3 and argv[1] == "build":
        build(argv[2])
        return 0
    if len(argv) == 3 and argv[1] == "check":
        return check(argv[2])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
