#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py
# Agreement of the hand-off views with each other
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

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


def compare_sets(view, what, found, expected):
    missing = expected - found
    extra = found - expected
    if missing:
        fail(view, f"{len(missing)} {what} missing: {listed(missing)}")
    if extra:
        fail(view, f"{len(extra)} {what} not in the netlist: {listed(extra)}")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------- netlist

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def read_netlist(path, top):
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
        fail("netlist", f"modules {modules}, expected only {top}")
    physical = {name for name, master in instances.items() if re.match(r"(TAPCELL|FILLER|DECAP)", master)}
    if physical:
        fail("netlist", f"{len(physical)} tap, fill or decap instances left in: {listed(physical)}")
    return ports, nets, instances, uses


# ---------------------------------------------------------------------- abstract

def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
    if macro != top:
        fail("abstract", f"macro {macro}, expected {top}")
    if size is None:
        fail("abstract", "no SIZE")
    return size, pins


# ---------------------------------------------------------------------- pin order

def read_pin_order(path):
    rows = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        edge, order, name, direction, layer, x, y = line.split()
        rows.append((edge, int(order), name, direction, layer, float(x), float(y)))
    return rows


def check_pin_order(rows, lef_pins, size):
    width, height = size
    edges = {}
    for edge, order, name, direction, layer, x, y in rows:
        edges.setdefault(edge, []).append((order, name, x, y))
        pin = lef_pins.get(name)
        if pin is None:
            continue
        if pin["direction"] != direction:
            fail("pin order", f"{name} is {direction}, the abstract says {pin['direction']}")
        if len(pin["shapes"]) != 1:
            fail("abstract", f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape_layer, x0, y0, x1, y1 = pin["shapes"][0]
        if shape_layer != layer or abs((x0 + x1) / 2 - x) > 0.0015 or abs((y0 + y1) / 2 - y) > 0.0015:
            fail("pin order", f"{name} at {layer} ({x}, {y}), the abstract has {shape_layer} "
                              f"({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f})")
        touches = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
        if not touches.get(edge, False):
            fail("pin order", f"{name} is listed on the {edge} edge, its shape is not on it")
    for edge, entries in edges.items():
        if edge not in ("west", "east", "north", "south"):
            fail("pin order", f"unknown edge {edge}")
            continue
        entries.sort()
        if [order for order, *_ in entries] != list(range(1, len(entries) + 1)):
            fail("pin order", f"{edge} edge is not numbered 1 to {len(entries)}")
        along = [y if edge in ("west", "east") else x for order, name, x, y in entries]
        if any(later <= earlier for earlier, later in zip(along, along[1:])):
            fail("pin order", f"{edge} edge positions do not rise with the order")


# ---------------------------------------------------------------------- timing model

def read_liberty(path, top):
    text = read_text(path)
    cell = re.search(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)
    if not cell or cell.group(1) != top:
        fail(f"timing model {os.path.basename(path)}", f"cell {cell.group(1) if cell else None}, expected {top}")
    pins = {}
    clocks = set()
    name = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            pins[name] = None
            continue
        if re.match(r"\s*bus\s*\(", line):
            name = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and name is not None and pins[name] is None:
            pins[name] = match.group(1)
        if re.match(r"\s*clock\s*:\s*true", line) and name is not None:
            clocks.add(name)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return pins, clocks, float(voltage.group(1)) if voltage else None, clock_to_output(text)


# Mean of the clock-to-output delay tables, to put the corners in order.
def clock_to_output(text):
    values = []
    for arc in re.finditer(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", arc.group(2), re.S):
            values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(1))]
    return sum(values) / len(values) if values else None


# ---------------------------------------------------------------------- parasitics

def check_spef(path, top, ports, nets, instances, uses):
    view = f"parasitics {os.path.basename(path)}"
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

def check_gds(path, top, size):
    try:
        import klayout.db as layout_db
    except ImportError:
        fail("layout", "the klayout Python module is missing, so the GDS was not read")
        return
    layout = layout_db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail("layout", f"top cells {tops}, expected {top}")
        return
    box = layout.top_cell().dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
       abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001:
        fail("layout", f"extent {box}, the abstract is {size[0]} x {size[1]}")


# ---------------------------------------------------------------------- constraints

def check_model_sdc(model, source):
    kept = [line for line in read_text(source).splitlines() if not line.startswith("set_driving_cell")]
    lines = read_text(model).splitlines()
    if any("set_driving_cell" in line for line in lines):
        fail("model constraints", "set_driving_cell is still in the model SDC")
    if lines != kept:
        fail("model constraints", f"differs from {source} beyond the driver lines")
    clocks = set(re.findall(r"create_clock\b.*\[get_ports\s+(\w+)\]", "\n".join(lines)))
    if not clocks:
        fail("model constraints", "no clock")
    return clocks


# ---------------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views agree.")
    parser.add_argument("folder")
    parser.add_argument("--top", default="dwu")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="slowest first")
    parser.add_argument("--model-sdc", required=True, help="functional SDC as the timing models read it")
    args = parser.parse_args()

    def view_file(name):
        path = os.path.join(args.folder, name)
        if not os.path.exists(path):
            fail("views", f"{path} is missing")
            return None
        return path

    paths = {key: view_file(name) for key, name in [
        ("netlist", f"{args.top}.v"), ("lef", f"{args.top}.lef"), ("pins", f"{args.top}_pins.txt"),
        ("gds", f"{args.top}.gds"), ("func_sdc", f"{args.top}_func.sdc"), ("shift_sdc", f"{args.top}_shift.sdc")]}
    if None in (paths["netlist"], paths["lef"]):
        return 1

    ports, nets, instances, uses = read_netlist(paths["netlist"], args.top)
    size, lef_pins = read_lef(paths["lef"], args.top)
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = set(lef_pins) - signal_pins
    compare_sets("abstract", "signal pins", signal_pins, set(ports))
    for name in signal_pins & set(ports):
        if lef_pins[name]["direction"] != ports[name]:
            fail("abstract", f"{name} is {lef_pins[name]['direction']}, the netlist says {ports[name]}")
    if not supply_pins:
        fail("abstract", "no supply pins")

    if paths["pins"]:
        rows = read_pin_order(paths["pins"])
        compare_sets("pin order", "ports", {row[2] for row in rows}, set(ports))
        if len(rows) != len({row[2] for row in rows}):
            fail("pin order", "a port is listed twice")
        if size:
            check_pin_order(rows, lef_pins, size)

    clocks = check_model_sdc(args.model_sdc, paths["func_sdc"]) if paths["func_sdc"] else set()

    delays = []
    for corner in args.corners:
        liberty = view_file(f"{args.top}_{corner}.lib")
        if liberty:
            view = f"timing model {corner}"
            pins, lib_clocks, voltage, delay = read_liberty(liberty, args.top)
            compare_sets(view, "pins", set(pins), set(ports))
            for name in set(pins) & set(ports):
                if pins[name] != ports[name]:
                    fail(view, f"{name} is {pins[name]}, the netlist says {ports[name]}")
            if lib_clocks != clocks:
                fail(view, f"clock pins {listed(lib_clocks)}, the constraints clock {listed(clocks)}")
            if delay is None:
                fail(view, "no clock-to-output arcs")
            delays.append((corner, voltage, delay))
            print(f"  {view}: {len(pins)} pins, {voltage} V, mean clock-to-output {delay:.1f}")
        spef = view_file(f"{args.top}_{corner}.spef")
        if spef:
            spef_nets = check_spef(spef, args.top, ports, nets, instances, uses)
            print(f"  parasitics {corner}: {len(spef_nets)} nets")

    # A fast view written beside a slow corner takes the slow delays.
    for (slow, slow_voltage, slow_delay), (fast, fast_voltage, fast_delay) in zip(delays, delays[1:]):
        if slow_delay is not None and fast_delay is not None and not fast_delay < slow_delay:
            fail("timing model", f"{fast} clock-to-output {fast_delay:.1f} is not below {slow}'s {slow_delay:.1f}")
        if slow_voltage is not None and fast_voltage is not None and not fast_voltage > slow_voltage:
            fail("timing model", f"{fast} at {fast_voltage} V is not above {slow}'s {slow_voltage} V")

    if paths["gds"] and size:
        check_gds(paths["gds"], args.top, size)

    print(f"  {len(ports)} ports, {len(signal_pins)} signal pins and {len(supply_pins)} supply pins in the abstract")
    if failures:
        print(f"handoff-check: FAIL, {len(failures)} faults")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
