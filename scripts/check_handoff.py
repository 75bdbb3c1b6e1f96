#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py
# Agreement of the hand-off views of both levels
# ----------------------------------------------------------------------

import argparse
import bisect
import gzip
import os
import re
import sys

# A model arc may differ from the session's timing of the same path by this
# much. The model's tables are sampled at index points, so a value between
# them is interpolated, which left up to 3.5 ps on the frozen block (the
# setup of tp_st_ready at SS in run R06). The faults that the comparison is
# for (another corner, a driver counted in, a derate lost) move the arcs by
# 10 ps or more.
ARC_TOLERANCE_PS = 5.0

# Positions in the abstract and the pin order are multiples of 1 nm.
POSITION_TOLERANCE_UM = 0.0005

failures = []


def fail(view, message):
    failures.append(f"{view}: {message}")
    print(f"  FAIL {view}: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare_sets(view, what, found, expected, against="the netlist"):
    missing = expected - found
    extra = found - expected
    if missing:
        fail(view, f"{len(missing)} {what} missing: {listed(missing)}")
    if extra:
        fail(view, f"{len(extra)} {what} not in {against}: {listed(extra)}")


def plain(name):
    return name.replace("\\", "")


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# ---------------------------------------------------------------------- netlist

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def read_netlist(path, top, view):
    ports = {}
    nets = set()
    instances = {}
    modules = []
    text = read_text(path)
    for line in text.splitlines():
        if line.startswith("module "):
            modules.append(line.split()[1].split("(")[0])
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.groups()
            for bit in expand(plain(name), high, low):
                nets.add(bit)
                if kind != "wire":
                    ports[bit] = kind
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "assign", "endmodule"):
            instances[plain(match.group(2))] = match.group(1)
    uses = {}
    body = text[text.find(");") + 2:]
    for match in re.finditer(r"\.\w+\((.*?)\)\)?[,;]", body, re.S):
        for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", match.group(1)):
            uses[plain(net)] = uses.get(plain(net), 0) + 1
    if modules != [top]:
        fail(view, f"modules {modules}, expected only {top}")
    physical = {name for name, master in instances.items() if re.match(r"(TAPCELL|FILLER|DECAP)", master)}
    if physical:
        fail(view, f"{len(physical)} tap, fill or decap instances left in: {listed(physical)}")
    return ports, nets, instances, uses


# ---------------------------------------------------------------------- abstract

def read_lef(path, top, view):
    abstract = {"macro": None, "size": None, "foreign": None, "origin": None, "pins": {}, "obstruction_layers": set()}
    pin = None
    section = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            abstract["macro"] = words[1]
        elif words[0] == "FOREIGN":
            abstract["foreign"] = tuple(words[1:])
        elif words[0] == "ORIGIN":
            abstract["origin"] = tuple(float(word) for word in words[1:3])
        elif words[0] == "SIZE" and abstract["macro"]:
            abstract["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "END":
            if section == "pin" and len(words) > 1 and words[1] in abstract["pins"]:
                section = None
            elif section == "obstruction":
                section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1]
        elif section and words[0] == "LAYER":
            layer = words[1]
            if section == "obstruction":
                abstract["obstruction_layers"].add(layer)
        elif section == "pin" and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
    if abstract["macro"] != top:
        fail(view, f"macro {abstract['macro']}, expected {top}")
    if abstract["size"] is None:
        fail(view, "no SIZE")
    return abstract


# Metal and via layers only: the implant layers follow the Vt mix of the
# cells, which the ECO changes.
def routing_layers(abstract):
    layers = set(abstract["obstruction_layers"])
    for pin in abstract["pins"].values():
        layers.update(shape[0] for shape in pin["shapes"])
    return {layer for layer in layers if re.fullmatch(r"[MV]\d+", layer)}


def compare_abstracts(view, abstract, reference):
    for key, what in (("size", "size"), ("foreign", "FOREIGN"), ("origin", "origin")):
        if abstract[key] != reference[key]:
            fail(view, f"{what} {abstract[key]}, the frozen block has {reference[key]}")
    compare_sets(view, "pins", set(abstract["pins"]), set(reference["pins"]), "the frozen block")
    moved = []
    for name in sorted(set(abstract["pins"]) & set(reference["pins"])):
        pin = abstract["pins"][name]
        frozen = reference["pins"][name]
        if (pin["direction"], pin["use"]) != (frozen["direction"], frozen["use"]):
            fail(view, f"{name} is {pin['direction']} {pin['use']}, the frozen block has "
                       f"{frozen['direction']} {frozen['use']}")
        shapes = sorted(pin["shapes"])
        frozen_shapes = sorted(frozen["shapes"])
        if len(shapes) != len(frozen_shapes) or any(
                shape[0] != other[0] or max(abs(a - b) for a, b in zip(shape[1:], other[1:])) > POSITION_TOLERANCE_UM
                for shape, other in zip(shapes, frozen_shapes)):
            moved.append(name)
    if moved:
        first = abstract["pins"][moved[0]]["shapes"][:1]
        frozen = reference["pins"][moved[0]]["shapes"][:1]
        fail(view, f"{len(moved)} pins with other shapes than the frozen block's: {listed(moved)} "
                   f"({moved[0]} {first}, frozen {frozen})")
    layers = routing_layers(abstract)
    frozen_layers = routing_layers(reference)
    if layers != frozen_layers:
        fail(view, f"metal and via layers {listed(layers, 20)}, the frozen block has {listed(frozen_layers, 20)}")


# ---------------------------------------------------------------------- pin order

def read_pin_order(path, view):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            edge, order, name, layer, spacing = words
            if (edge, int(order)) in rows:
                fail(view, f"{edge} {order} is listed twice in {os.path.basename(path)}")
            rows[(edge, int(order))] = (name, layer, float(spacing))
        except ValueError:
            fail(view, f"{os.path.basename(path)} line {number} is not 'edge order port layer spacing_um': {line.strip()}")
    return rows


def compare_pin_orders(view, rows, committed):
    differ = []
    for key in sorted(set(rows) | set(committed)):
        found = rows.get(key)
        expected = committed.get(key)
        if found is None or expected is None or found[:2] != expected[:2] or \
           abs(found[2] - expected[2]) > POSITION_TOLERANCE_UM:
            differ.append(f"{key[0]} {key[1]} has {found}, the committed order {expected}")
    if differ:
        fail(view, f"{len(differ)} rows differ from the committed pin order, first {differ[0]}")


def check_pin_positions(view, rows, abstract, ports):
    names = [row[0] for row in rows.values()]
    compare_sets(view, "ports", set(names), set(ports))
    if len(names) != len(set(names)):
        fail(view, "a port is listed twice")
    width, height = abstract["size"]
    edges = {}
    for (edge, order), row in rows.items():
        edges.setdefault(edge, []).append((order, *row))
    for edge, entries in sorted(edges.items()):
        if edge not in ("west", "east", "north", "south"):
            fail(view, f"unknown edge {edge}")
            continue
        entries.sort()
        if [entry[0] for entry in entries] != list(range(1, len(entries) + 1)):
            fail(view, f"{edge} edge is not numbered 1 to {len(entries)}")
        along = 0.0
        for order, name, layer, spacing in entries:
            if spacing <= 0:
                fail(view, f"{name} is {spacing} um from the pin before it on the {edge} edge")
            along += spacing
            pin = abstract["pins"].get(name)
            if pin is None:
                continue
            if len(pin["shapes"]) != 1:
                fail(view, f"{name} has {len(pin['shapes'])} shapes in the abstract")
                continue
            shape_layer, x0, y0, x1, y1 = pin["shapes"][0]
            centre = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            touches = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}[edge]
            if shape_layer != layer or abs(centre - along) > 3 * POSITION_TOLERANCE_UM or not touches:
                fail(view, f"{name} is listed at {layer} {along:.3f} um along the {edge} edge, the abstract has "
                           f"{shape_layer} {centre:.3f} um, {'on' if touches else 'off'} that edge")


# ---------------------------------------------------------------------- Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


# Groups as {type, args, attributes, groups}; a complex attribute keeps a
# list of its argument lists.
def parse_liberty(text):
    root = {"type": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif tokens[index + 1] == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attributes"].setdefault(token, []).append(args)
                index = end + 1
        else:
            raise ValueError(f"unparsed token {token!r}")
    return root


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def read_liberty(path, top, view):
    try:
        library = subgroups(parse_liberty(read_text(path)), "library")[0]
    except (ValueError, IndexError) as error:
        fail(view, f"{os.path.basename(path)} could not be read: {error}")
        return None
    cells = subgroups(library, "cell")
    if [cell["args"][0] for cell in cells] != [top]:
        fail(view, f"cells {[cell['args'][0] for cell in cells]}, expected only {top}")
        return None
    types = {group["args"][0]: group["attributes"] for group in subgroups(library, "type")}
    model = {"pins": {}, "buses": {}, "clocks": set(), "library": library,
             "templates": {group["args"][0]: group for group in subgroups(library, "lu_table_template")}}
    voltage = library["attributes"].get("nom_voltage")
    model["voltage"] = float(voltage) if voltage else None
    model["time_unit"] = library["attributes"].get("time_unit")
    model["capacitance_unit"] = library["attributes"].get("capacitive_load_unit")

    def take(pin):
        model["pins"][pin["args"][0]] = pin
        if pin["attributes"].get("clock") == "true":
            model["clocks"].add(pin["args"][0])

    for pin in subgroups(cells[0], "pin"):
        take(pin)
    for bus in subgroups(cells[0], "bus"):
        kind = types.get(bus["attributes"].get("bus_type"), {})
        model["buses"][bus["args"][0]] = tuple(kind.get(key) for key in ("bit_width", "bit_from", "bit_to"))
        for pin in subgroups(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            take(pin)
    return model


def direction(pin):
    return pin["attributes"].get("direction")


# Mean of the clock-to-output tables, to put the corners in order.
def clock_to_output(model):
    values = []
    for pin in model["pins"].values():
        for timing in subgroups(pin, "timing"):
            if timing["attributes"].get("timing_type") in ("rising_edge", "falling_edge"):
                for table in subgroups(timing, "cell_rise") + subgroups(timing, "cell_fall"):
                    for row in table["attributes"]["values"][0]:
                        values += numbers(row)
    return sum(values) / len(values) if values else None


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def segment(position, index):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = max(1, min(len(index) - 1, bisect.bisect_right(index, position)))
    return upper - 1, upper, (position - index[upper - 1]) / (index[upper] - index[upper - 1])


# Linear in each variable between the index points and beyond the last.
def look_up(model, table, point):
    rows = [numbers(row) for row in table["attributes"]["values"][0]]
    if table["args"][0] == "scalar":
        return rows[0][0]
    template = model["templates"][table["args"][0]]
    variables = [template["attributes"][key] for key in ("variable_1", "variable_2") if key in template["attributes"]]
    indexes = [numbers((table["attributes"].get(f"index_{number}") or template["attributes"][f"index_{number}"])[0][0])
               for number in range(1, len(variables) + 1)]
    low, high, fraction = segment(point[variables[0]], indexes[0])
    if len(variables) == 1:
        return rows[0][low] + fraction * (rows[0][high] - rows[0][low])
    low_2, high_2, fraction_2 = segment(point[variables[1]], indexes[1])
    near = rows[low][low_2] + fraction_2 * (rows[low][high_2] - rows[low][low_2])
    far = rows[high][low_2] + fraction_2 * (rows[high][high_2] - rows[high][low_2])
    return near + fraction * (far - near)


def compare_models(view, model, reference):
    compare_sets(view, "pins", set(model["pins"]), set(reference["pins"]), "the frozen block's model")
    for name in sorted(set(model["pins"]) & set(reference["pins"])):
        if direction(model["pins"][name]) != direction(reference["pins"][name]):
            fail(view, f"{name} is {direction(model['pins'][name])}, "
                       f"the frozen block's model says {direction(reference['pins'][name])}")
    compare_sets(view, "buses", set(model["buses"]), set(reference["buses"]), "the frozen block's model")
    for name in sorted(set(model["buses"]) & set(reference["buses"])):
        if model["buses"][name] != reference["buses"][name]:
            fail(view, f"bus {name} has width, from and to {model['buses'][name]}, "
                       f"the frozen block's model {reference['buses'][name]}")
    if model["clocks"] != reference["clocks"]:
        fail(view, f"clock pins {listed(model['clocks'])}, the frozen block's model {listed(reference['clocks'])}")


# ---------------------------------------------------------------------- arcs

# Check roles of the session and the timing types that the model gives them.
CHECK_TYPES = {"setup": "setup_rising", "recovery": "setup_rising", "hold": "hold_rising", "removal": "hold_rising"}


def read_arcs(path, view):
    rows = []
    bounded = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[1:] == ["bounded"]:
            bounded.add(words[0])
            continue
        try:
            port, check, clock, edge, value, clock_slew, pin_slew, load = words
            rows.append({"port": port, "check": check, "clock": clock, "edge": edge, "value": float(value),
                         "clock_slew": float(clock_slew),
                         "pin_slew": None if pin_slew == "-" else float(pin_slew),
                         "load": None if load == "-" else float(load)})
        except ValueError:
            fail(view, f"{os.path.basename(path)} line {number} is not understood: {line.strip()}")
    return rows, bounded


# The model's delay arcs carry no derate, so that the chip's own derate
# applies to them. Its checks carry the block's derates, which the session
# times too. Delays are therefore scaled by the SDC's derates here.
def check_arcs(view, rows, bounded, model, derates):
    if model["time_unit"] != "1ps" or model["capacitance_unit"] != [["1", "fF"]]:
        fail(view, f"units {model['time_unit']} and {model['capacitance_unit']}, expected 1ps and 1 fF")
        return
    if not rows:
        fail(view, "no arcs in the report")
        return
    largest = 0.0
    off = []
    for row in rows:
        pin = model["pins"].get(row["port"])
        if pin is None:
            fail(view, f"{row['port']} is not in the model")
            continue
        found = None
        for timing in subgroups(pin, "timing"):
            attributes = timing["attributes"]
            if attributes.get("related_pin") != row["clock"]:
                continue
            if row["check"] in ("late", "early"):
                if attributes.get("timing_type") != "rising_edge" or ("sdf_cond" in attributes) != (row["check"] == "early"):
                    continue
                tables = subgroups(timing, f"cell_{row['edge']}")
                point = {"input_net_transition": row["clock_slew"], "total_output_net_capacitance": row["load"]}
                scale = derates[row["check"]]
            elif attributes.get("timing_type") == CHECK_TYPES.get(row["check"]):
                tables = subgroups(timing, f"{row['edge']}_constraint")
                point = {"related_pin_transition": row["clock_slew"], "constrained_pin_transition": row["pin_slew"]}
                scale = 1.0
            else:
                continue
            if tables:
                found = look_up(model, tables[0], point) * scale
                break
        if found is None:
            fail(view, f"{row['port']} has no {row['check']} {row['edge']} arc from {row['clock']} in the model")
            continue
        difference = found - row["value"]
        largest = max(largest, abs(difference))
        if abs(difference) > ARC_TOLERANCE_PS:
            off.append(f"{row['port']} {row['check']} {row['edge']} from {row['clock']}: model {found:.1f} ps, "
                       f"timed {row['value']:.1f} ps, off by {difference:+.1f} ps")
    for line in off[:4]:
        fail(view, f"{line}, more than {ARC_TOLERANCE_PS:g} ps")
    if len(off) > 4:
        fail(view, f"{len(off) - 4} more arcs off by more than {ARC_TOLERANCE_PS:g} ps")
    timed = {group_name(row["port"]) for row in rows} | {group_name(port) for port in bounded}
    clocked = set()
    for name, pin in model["pins"].items():
        for timing in subgroups(pin, "timing"):
            if timing["attributes"].get("related_pin") in model["clocks"] and \
               timing["attributes"].get("timing_type") in ("rising_edge", "setup_rising", "hold_rising"):
                clocked.add(group_name(name))
    missing = clocked - timed
    if missing:
        fail(view, f"{len(missing)} port groups with clocked arcs are not in the report: {listed(missing)}")
    print(f"  {view}: {len(rows)} arcs of {len({group_name(row['port']) for row in rows})} port groups, "
          f"largest difference {largest:.2f} ps; bounded by a maximum delay only: {listed(bounded, 10) or 'none'}")


# ---------------------------------------------------------------------- parasitics

def check_spef(path, view, top, ports, nets, instances, uses):
    names = {}
    design = None
    spef_ports = set()
    spef_nets = set()
    section = None
    bad_instances = set()
    for line in read_text(path).splitlines():
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = "net"
            net = line.split()[1]
            spef_nets.add(plain(names.get(net, net)))
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "map" and line.startswith("*"):
            number, name = line.split(maxsplit=1)
            names[number] = name.strip()
        elif section == "ports" and line.strip():
            spef_ports.add(plain(line.split()[0]))
        elif section == "conn" and line.startswith("*I "):
            instance = line.split()[1].rsplit(":", 1)[0]
            instance = plain(names.get(instance, instance))
            if instance not in instances:
                bad_instances.add(instance)
    if design != top:
        fail(view, f"design {design}, expected {top}")
    compare_sets(view, "ports", spef_ports, set(ports))
    unknown = spef_nets - nets
    if unknown:
        fail(view, f"{len(unknown)} nets not in the netlist: {listed(unknown)}")
    # A net with a single pin and no port has no wire to extract.
    bare = {net for net in nets - spef_nets if uses.get(net, 0) + (net in ports) > 1}
    if bare:
        fail(view, f"{len(bare)} connected nets without parasitics: {listed(bare)}")
    if bad_instances:
        fail(view, f"{len(bad_instances)} instances not in the netlist: {listed(bad_instances)}")
    return spef_nets


# ---------------------------------------------------------------------- layout

def check_gds(path, view, top, size):
    try:
        import klayout.db as layout_db
    except ImportError:
        fail(view, "the klayout Python module is missing, so the GDS was not read")
        return
    layout = layout_db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(view, f"top cells {tops}, expected {top}")
        return
    box = layout.top_cell().dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
       abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001:
        fail(view, f"extent {box}, the abstract is {size[0]} x {size[1]}")


# ---------------------------------------------------------------------- constraints

def check_model_sdc(model):
    view = "model constraints"
    lines = read_text(model).splitlines()
    if any("set_driving_cell" in line for line in lines):
        fail(view, "set_driving_cell is still in the model SDC")
    clocks = set(re.findall(r"create_clock\b.*\[get_ports\s+(\w+)\]", "\n".join(lines)))
    if not clocks:
        fail(view, "no clock")
    factors = {}
    for line in lines:
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*", line)
        if match:
            factors[(match.group(1), match.group(3))] = float(match.group(2))
    derates = {}
    for timing, check in (("late", "late"), ("early", "early")):
        cell = factors.get((timing, "cell_delay"), 1.0)
        if factors.get((timing, "net_delay"), 1.0) != cell:
            fail(view, f"the {timing} cell and net derates differ, so no one factor scales the model's arcs")
        derates[check] = cell
    return clocks, derates


# ---------------------------------------------------------------------- one level

def check_level(level, views, runs, args, clocks, derates, committed):
    top = args.top

    def view_file(folder, name):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            fail(f"{level} views", f"{path} is missing")
            return None
        return path

    paths = {key: view_file(views, name) for key, name in [
        ("netlist", f"{top}.v"), ("lef", f"{top}.lef"), ("pins", f"{top}_pins.txt"),
        ("gds", f"{top}.gds"), ("func_sdc", f"{top}_func.sdc"), ("shift_sdc", f"{top}_shift.sdc")]}
    if None in (paths["netlist"], paths["lef"]):
        return None

    ports, nets, instances, uses = read_netlist(paths["netlist"], top, f"{level} netlist")
    abstract = read_lef(paths["lef"], top, f"{level} abstract")
    pins = abstract["pins"]
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = set(pins) - signal_pins
    compare_sets(f"{level} abstract", "signal pins", signal_pins, set(ports))
    for name in signal_pins & set(ports):
        if pins[name]["direction"] != ports[name]:
            fail(f"{level} abstract", f"{name} is {pins[name]['direction']}, the netlist says {ports[name]}")
    if not supply_pins:
        fail(f"{level} abstract", "no supply pins")

    if paths["pins"]:
        rows = read_pin_order(paths["pins"], f"{level} pin positions")
        if abstract["size"]:
            check_pin_positions(f"{level} pin positions", rows, abstract, ports)
        if committed is None:
            fail(f"{level} pin order", f"the committed pin order {args.pin_order} is missing")
        else:
            compare_pin_orders(f"{level} pin order", rows, committed)

    if paths["func_sdc"]:
        kept = [line for line in read_text(paths["func_sdc"]).splitlines() if not line.startswith("set_driving_cell")]
        if kept != read_text(args.model_sdc).splitlines():
            fail(f"{level} constraints", "the functional SDC differs from the model SDC beyond its driver lines")

    models = {}
    delays = []
    for corner in args.corners:
        view = f"{level} timing model {corner}"
        liberty = view_file(views, f"{top}_{corner}.lib")
        model = read_liberty(liberty, top, view) if liberty else None
        if model:
            models[corner] = model
            compare_sets(view, "pins", set(model["pins"]), set(ports))
            for name in set(model["pins"]) & set(ports):
                if direction(model["pins"][name]) != ports[name]:
                    fail(view, f"{name} is {direction(model['pins'][name])}, the netlist says {ports[name]}")
            if model["clocks"] != clocks:
                fail(view, f"clock pins {listed(model['clocks'])}, the constraints clock {listed(clocks)}")
            delay = clock_to_output(model)
            if delay is None:
                fail(view, "no clock-to-output arcs")
            delays.append((corner, model["voltage"], delay))
            print(f"  {view}: {len(model['pins'])} pins, {len(model['buses'])} buses, {model['voltage']} V, "
                  f"mean clock-to-output {delay or 0:.1f} ps")
            report = view_file(runs, f"arcs_{corner}.txt")
            if report:
                rows, bounded = read_arcs(report, f"{level} arcs {corner}")
                check_arcs(f"{level} arcs {corner}", rows, bounded, model, derates)
        spef = view_file(views, f"{top}_{corner}.spef")
        if spef:
            spef_nets = check_spef(spef, f"{level} parasitics {os.path.basename(spef)}", top, ports, nets, instances, uses)
            print(f"  {level} parasitics {corner}: {len(spef_nets)} nets")

    # A fast view written beside a slow corner takes the slow delays.
    for (slow, slow_voltage, slow_delay), (fast, fast_voltage, fast_delay) in zip(delays, delays[1:]):
        if slow_delay is not None and fast_delay is not None and not fast_delay < slow_delay:
            fail(f"{level} timing model", f"{fast} clock-to-output {fast_delay:.1f} is not below {slow}'s {slow_delay:.1f}")
        if slow_voltage is not None and fast_voltage is not None and not fast_voltage > slow_voltage:
            fail(f"{level} timing model", f"{fast} at {fast_voltage} V is not above {slow}'s {slow_voltage} V")

    if paths["gds"] and abstract["size"]:
        check_gds(paths["gds"], f"{level} layout", top, abstract["size"])

    print(f"  {level}: {len(ports)} ports, {len(signal_pins)} signal pins and {len(supply_pins)} supply pins in the abstract")
    return {"abstract": abstract, "models": models}


# ---------------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views of each level agree, "
                                                 "and that later levels keep the first level's boundary.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "VIEWS", "RUNS"),
                        help="a level, its views folder and its run folder; the first is the frozen block")
    parser.add_argument("--top", default="dwu")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="slowest first")
    parser.add_argument("--model-sdc", required=True, help="functional SDC as the timing models read it")
    parser.add_argument("--pin-order", required=True, help="committed pin order")
    args = parser.parse_args()

    if not os.path.exists(args.model_sdc):
        fail("model constraints", f"{args.model_sdc} is missing")
        return 1
    clocks, derates = check_model_sdc(args.model_sdc)
    committed = read_pin_order(args.pin_order, "committed pin order") if os.path.exists(args.pin_order) else None
    if committed is not None and not committed:
        fail("committed pin order", f"{args.pin_order} has no rows")

    reference_level = args.level[0][0]
    for level, views, runs in args.level:
        print(f"{level}: views in {views}")
        result = check_level(level, views, runs, args, clocks, derates, committed)
        if level == reference_level:
            reference = result
        if level == reference_level or result is None or reference is None:
            continue
        compare_abstracts(f"{level} abstract against {reference_level}", result["abstract"], reference["abstract"])
        for corner in args.corners:
            if corner in result["models"] and corner in reference["models"]:
                compare_models(f"{level} timing model {corner} against {reference_level}",
                               result["models"][corner], reference["models"][corner])
        print(f"  {level} against {reference_level}: outline, pins and layers of the abstract, "
              f"pins, directions and buses of {len(result['models'])} models compared")

    if failures:
        print(f"handoff-check: FAIL, {len(failures)} faults")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
