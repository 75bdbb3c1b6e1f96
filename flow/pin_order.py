#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py
# Writes the committed pin order of a DWU level
# ----------------------------------------------------------------------

# Run from the repository: python3 flow/pin_order.py [LEVEL] > flow/LEVEL_pins.txt
# The level is dwu (the default), dwu_q256, dwu_q256_compact or dwu_q256_3buf.

import math
import pathlib
import re
import sys

# ---------------------------------------------------------------------- outline and grid

# The die is the level's frozen core from the layout settings with 2.16 um
# of margin around it.
SETTINGS = pathlib.Path(__file__).resolve().parent / "settings.tcl"
CORE_MARGIN = 2.160
CORNER_AVOIDANCE = 4.320

# Track grids of the kit (make_tracks): M4 rows and M5 columns
TRACK_OFFSET = {"M4": 0.012, "M5": 0.012}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}

# M5 strap pairs of the core grid, 0.312 um wide, every 5.4 um from
# x = 2.400 um. A north or south pin on a strap column would have to
# leave its track to enter the core, so those tracks are skipped.
STRAP_START = 2.400
STRAP_WIDTH = 0.312
STRAP_PITCH = 5.400
STRAP_CLEARANCE = 0.036

EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def frozen_die(level):
    text = SETTINGS.read_text()
    table = re.search(r"array set frozen_core \{(.*?)\n\}", text, re.S)
    if table is None:
        sys.exit(f"pin_order: no frozen_core table in {SETTINGS}")
    for line in table.group(1).splitlines():
        fields = line.replace("{", " ").replace("}", " ").split()
        if fields and fields[0] == level:
            if len(fields) != 3:
                sys.exit(f"pin_order: the outline of {level} is not frozen in {SETTINGS}")
            width, height = (float(value) for value in fields[1:])
            return round(width + 2 * CORE_MARGIN, 3), round(height + 2 * CORE_MARGIN, 3)
    sys.exit(f"pin_order: no outline of {level} in {SETTINGS}")


# ---------------------------------------------------------------------- ports


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# The entry fields are as wide as the queue's entry number.
ENTRY_BITS = {"dwu": 7, "dwu_q256": 8, "dwu_q256_compact": 8, "dwu_q256_3buf": 8}

QUAD_INPUT = (["qi_valid", "qi_ready", "qi_last"] + bus("qi_state", 3) + bus("qi_cov", 4)
              + bus("qi_addr", 8) + bus("qi_sref", 8) + bus("qi_depth", 96))


def pass_kill(entry_bits):
    return (["pk_valid", "pk_ready", "pk_tentative"] + bus("pk_entry", entry_bits) + bus("pk_cand", 4)
            + bus("pk_pass", 4))


def combiner(entry_bits):
    return bus("cr_entry", entry_bits) + ["cr_valid", "cr_ready"] + bus("cr_kill", 4)

TILE_LOAD = bus("tp_ld_data", 128) + ["tp_ld_valid", "tp_ld_ready"]
TILE_COMMAND = ["tp_cmd_valid", "tp_cmd_ready"] + bus("tp_cmd_op", 2)
TILE_STORE = ["tp_st_valid", "tp_st_ready"] + bus("tp_st_data", 128)
SCAN = bus("scan_in", 12) + bus("scan_out", 12) + ["scan_en", "test_mode"]
RING_IN = (["rg_in_valid", "rg_in_write", "rg_in_ack"] + bus("rg_in_node", 4)
           + bus("rg_in_addr", 8) + bus("rg_in_data", 32))
RING_OUT = (["rg_out_valid", "rg_out_write", "rg_out_ack"] + bus("rg_out_node", 4)
            + bus("rg_out_addr", 8) + bus("rg_out_data", 32))

# ---------------------------------------------------------------------- groups by edge

# Each group starts at or after the given position along its edge (um
# from the south or west end) and steps by its pitch. Bus bits run LSB
# first along the edge.
RELEASED_DIE = (159.030, 107.460)
RELEASED_EDGES = {
    # Quads enter beside the tag array and hold queue in the south-west.
    # Results leave just above them, level with the pass/kill FIFO, which
    # sits between the test stage and the entry logic of the commit.
    "west": [
        (8.000, 0.336, QUAD_INPUT),
        (50.500, 0.432, pass_kill(ENTRY_BITS["dwu"])),
    ],
    # Between the queue pairs, entry bits toward the read address pins of
    # both pairs and kill bits toward the commit stage in the east.
    "north": [
        (42.000, 0.576, combiner(ENTRY_BITS["dwu"])),
    ],
    # The load and store links each span half of the store columns. Their
    # handshakes meet the command link in the middle, so the tile port
    # control that joins them stays compact.
    "east": [
        (10.000, 0.336, TILE_LOAD),
        (54.400, 0.336, TILE_COMMAND),
        (56.400, 0.336, TILE_STORE),
    ],
    # Scan west of the middle, the core clock and reset in the middle
    # with clear tracks beside them, and the ring east of them under the
    # store columns, beside the core copies of its registers. Its clock
    # and reset stand between its in and out packets.
    "south": [
        (62.000, 0.480, SCAN),
        (79.500, 0.480, ["clk"]),
        (83.500, 0.480, ["rst_n"]),
        (88.000, 0.432, RING_IN),
        (109.000, 0.432, ["rg_rst_n", "rg_clk"]),
        (111.000, 0.432, RING_OUT),
    ],
}

# The derivative keeps the groups and their order on every edge. The west
# edge is unchanged. The store columns stand at the east and north edges,
# so the tile port moves up and the ring east with them, and the clocks
# stay in the middle of the south edge. The combiner result is centred
# over the pin channel between the bank 0 queue pairs, whose centre the
# floorplan gives at this outline (x = QUEUE_CHANNEL_CENTRE um). The
# compact and three-buffer levels take the same groups at their own
# outlines.
QUEUE_CHANNEL_CENTRE = {"dwu_q256": 58.418, "dwu_q256_compact": 50.534, "dwu_q256_3buf": 49.454}


def derivative_edges(level, die):
    grow_x = die[0] - RELEASED_DIE[0]
    grow_y = die[1] - RELEASED_DIE[1]
    entry_bits = ENTRY_BITS[level]
    centre = QUEUE_CHANNEL_CENTRE[level]
    if centre is None:
        sys.exit(f"pin_order: no queue channel centre for {level}")
    result = combiner(entry_bits)
    result_span = (len(result) - 1) * 0.576
    return {
        "west": [
            (8.000, 0.336, QUAD_INPUT),
            (50.500, 0.432, pass_kill(entry_bits)),
        ],
        "north": [
            (centre - result_span / 2, 0.576, result),
        ],
        "east": [
            (10.000 + grow_y, 0.336, TILE_LOAD),
            (54.400 + grow_y, 0.336, TILE_COMMAND),
            (56.400 + grow_y, 0.336, TILE_STORE),
        ],
        "south": [
            (62.000 + grow_x / 2, 0.480, SCAN),
            (79.500 + grow_x / 2, 0.480, ["clk"]),
            (83.500 + grow_x / 2, 0.480, ["rst_n"]),
            (88.000 + grow_x, 0.432, RING_IN),
            (109.000 + grow_x, 0.432, ["rg_rst_n", "rg_clk"]),
            (111.000 + grow_x, 0.432, RING_OUT),
        ],
    }

# ---------------------------------------------------------------------- placement


def on_strap(layer, position):
    if layer != "M5":
        return False
    phase = (position - STRAP_START) % STRAP_PITCH
    return phase > STRAP_PITCH - STRAP_CLEARANCE or phase < STRAP_WIDTH + STRAP_CLEARANCE


def next_track(layer, position):
    offset = TRACK_OFFSET[layer]
    pitch = TRACK_PITCH[layer]
    track = math.ceil(round((position - offset) / pitch, 6))
    while on_strap(layer, offset + track * pitch):
        track += 1
    return round(offset + track * pitch, 3)


def place_edge(edge, groups, die):
    layer = EDGE_LAYER[edge]
    rows = []
    last = None
    for start, pitch, ports in groups:
        position = start if last is None else max(start, last + TRACK_PITCH[layer])
        for port in ports:
            centre = next_track(layer, position)
            rows.append((port, centre))
            last = centre
            position = centre + pitch
    length = die[1] if edge in ("west", "east") else die[0]
    for port, centre in rows:
        if centre < CORNER_AVOIDANCE or centre > length - CORNER_AVOIDANCE:
            sys.exit(f"pin_order: {port} at {centre:.3f} um is too close to a corner")
    return layer, rows


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else "dwu"
    if level not in ENTRY_BITS or len(sys.argv) > 2:
        sys.exit(f"usage: pin_order.py [{' | '.join(ENTRY_BITS)}]")
    die = frozen_die(level)
    if level == "dwu":
        if die != RELEASED_DIE:
            sys.exit(f"pin_order: the frozen die of dwu is {die}, the released order is for {RELEASED_DIE}")
        edges = RELEASED_EDGES
        title = "Pin order of the DWU"
    else:
        edges = derivative_edges(level, die)
        title = f"Pin order of {level}"
    lines = [
        "# ----------------------------------------------------------------------",
        f"# {level}_pins.txt",
        f"# {title}, generated by pin_order.py",
        "# ----------------------------------------------------------------------",
        "",
        "# Edit flow/pin_order.py and run it again rather than editing rows.",
        "# Order counts from the south end of the west and east edges and from",
        "# the west end of the north and south edges. The spacing is from the",
        "# previous pin's centre, or from that end of the die for the first.",
        "",
        f"# {'edge':<6} {'order':>5}  {'port':<16} {'layer':<5} {'spacing_um':>10}",
    ]
    seen = set()
    for edge, groups in edges.items():
        layer, rows = place_edge(edge, groups, die)
        previous = 0.0
        for order, (port, centre) in enumerate(rows, start=1):
            if port in seen:
                sys.exit(f"pin_order: {port} is listed twice")
            seen.add(port)
            lines.append(f"  {edge:<6} {order:>5}  {port:<16} {layer:<5} {centre - previous:>10.3f}")
            previous = centre
    print("\n".join(lines))


if __name__ == "__main__":
    main()
