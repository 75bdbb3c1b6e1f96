#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_bench.py
# Scan shift testbench written from a netlist
# ----------------------------------------------------------------------
"""usage: scan_bench.py NETLIST CHAINS OUTPUT_DIR [TOP]

The chain list gives the order of the flops. Each chain's inversions
are taken from the netlist by tracing every scan input back to the
cell that drives it, so that buffers and inverters added by the repair
steps are counted. A link that cannot be traced is reported and left
to the simulation, which then fails on it.
"""

import os
import random
import re
import sys

# ---------------------------------------------------------------------- cells

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CKINV|INV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

SHIFT_PERIOD_NS = 10
TAIL = 16
SNAPSHOT = 32


# ---------------------------------------------------------------------- netlist

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Cells by name and the driver of every net."""
    with open(path) as handle:
        text = handle.read()

    cells = {}
    drivers = {}
    instance = re.compile(
        r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = unescape(name)
        pins = {}
        for pin_name, net in pin.findall(body):
            if net:
                pins[pin_name] = unescape(net)
        cells[name] = (master, pins)
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS:
                drivers[net] = (name, pin_name)

    # Port nets joined by assignments act as wires.
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        aliases[unescape(left)] = unescape(right)
    return cells, drivers, aliases


def trace_back(net, cells, drivers, aliases):
    """Walk back through buffers and inverters to the source of a net.

    Returns (source, inversions): source is the name of a scan flop or
    lockup latch, "port NAME" for an input port, or a description of
    what stopped the walk.
    """
    inversions = 0
    for _ in range(64):
        if net is None:
            return "no net", inversions
        while net in aliases:
            net = aliases[net]
        if net not in drivers:
            if re.match(r"^scan_in\[\d+\]$", net):
                return "port " + net, inversions
            return "undriven net " + net, inversions
        name, pin_name = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) or LOCKUP.match(master):
            return name, inversions
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        else:
            return f"{master} {name}", inversions
    return "loop", inversions


# ---------------------------------------------------------------------- chains

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            chain, position, kind, name = fields
            # The chain list escapes brackets as the layout database does.
            chains.setdefault(int(chain), []).append((kind, re.sub(r"\\(.)", r"\1", name)))
    return [chains[index] for index in sorted(chains)]


def chain_links(index, members, cells, drivers, aliases, problems):
    """Flops of a chain with the parity of each flop's output.

    parity[p] is the inversion from the chain's scan input to the
    output of flop p, and the last entry of the result is that of the
    scan output port.
    """
    flops = []
    parity = []
    running = 0
    expected = f"port scan_in[{index}]"
    pending_lockup = None
    for kind, name in members:
        if name not in cells:
            problems.append(f"chain {index}: {name} is not in the netlist")
            continue
        master, pins = cells[name]
        if kind == "lockup":
            source, inversions = trace_back(pins.get("D"), cells, drivers, aliases)
            if source != expected:
                problems.append(f"chain {index} lockup {name}: D traced to {source}, expected {expected}")
            running ^= inversions & 1
            expected = name
            pending_lockup = name
            continue
        source, inversions = trace_back(pins.get("SI"), cells, drivers, aliases)
        if source != expected:
            problems.append(f"chain {index} flop {len(flops)}: SI of {name} traced to {source}, "
                            f"expected {expected}")
        # The scan flops have only an inverting output.
        running ^= (inversions & 1) ^ 1
        flops.append(name)
        parity.append(running)
        expected = name
        pending_lockup = None
    if pending_lockup is not None:
        problems.append(f"chain {index}: ends on lockup {pending_lockup}")

    source, inversions = trace_back(f"scan_out[{index}]", cells, drivers, aliases)
    if source != expected:
        problems.append(f"chain {index}: scan_out traced to {source}, expected {expected}")
    parity.append(running ^ (inversions & 1))
    return flops, parity


# ---------------------------------------------------------------------- patterns

def chain_pattern(index, longest, generator):
    """Alternating bits, a walking one and random bits, each longer than the longest chain."""
    span = longest + TAIL
    alternating = [(bit + index) & 1 for bit in range(span)]
    walking = [0] * span
    walking[(TAIL + 37 * index) % span] = 1
    noise = [generator.getrandbits(1) for _ in range(span)]
    return alternating + walking + noise


def vector(bits):
    """Bits as a Verilog literal, element 0 least significant."""
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{len(bits)}'h{value:x}"


def escaped(name):
    return "\\" + name + " "


# ---------------------------------------------------------------------- testbench

def write_bench(path, top, flops_by_chain, parity_by_chain, patterns, cycles):
    count = len(flops_by_chain)
    lengths = [len(flops) for flops in flops_by_chain]
    out = []
    out.append("// " + "-" * 70)
    out.append("// scan_tb.sv")
    out.append("// Scan shift test of every chain")
    out.append("// " + "-" * 70)
    out.append("`timescale 1ns/10ps")
    out.append("")
    out.append("module scan_tb;")
    out.append("")
    out.append(f"  localparam int CHAINS = {count};")
    out.append(f"  localparam int CYCLES = {cycles};")
    out.append(f"  localparam real HALF_PERIOD = {SHIFT_PERIOD_NS / 2};")
    out.append(f"  localparam int SNAPSHOT = {SNAPSHOT};")
    out.append("")
    out.append("  logic clk = 0;")
    out.append("  logic [CHAINS-1:0] scan_in = '0;")
    out.append("  wire  [CHAINS-1:0] scan_out;")
    out.append("  int errors = 0;")
    out.append("  int checked = 0;")
    out.append("  int flop_errors = 0;")
    out.append("  int flop_checks = 0;")
    out.append("")
    out.append("  // ================================================================ chains")
    out.append("")
    out.append(f"  int length [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};")
    out.append("  logic output_inverted [CHAINS] = '{"
               + ", ".join(f"1'b{parity[-1]}" for parity in parity_by_chain) + "};")
    out.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    out.append("")
    out.append("  initial begin")
    for index, bits in enumerate(patterns):
        out.append(f"    pattern[{index}] = {vector(bits)};")
    out.append("  end")
    out.append("")
    out.append("  // ================================================================ design")
    out.append("")
    out.append("  // Both clocks run together at the shift period, as on the tester.")
    out.append("  always #(HALF_PERIOD) clk = ~clk;")
    out.append("")
    out.append(f"  {top} dut (")
    out.append("    .clk          (clk),")
    out.append("    .rg_clk       (clk),")
    out.append("    .rst_n        (1'b1),")
    out.append("    .rg_rst_n     (1'b1),")
    out.append("    .scan_en      (1'b1),")
    out.append("    .test_mode    (1'b1),")
    out.append("    .scan_in      (scan_in),")
    out.append("    .scan_out     (scan_out),")
    for port in ("qi_valid", "qi_last", "pk_ready", "cr_valid", "tp_cmd_valid", "tp_ld_valid",
                 "tp_st_ready", "rg_in_valid", "rg_in_write", "rg_in_ack"):
        out.append(f"    .{port:<12} (1'b0),")
    for port in ("qi_addr", "qi_depth", "qi_cov", "qi_sref", "qi_state", "cr_entry", "cr_kill",
                 "tp_cmd_op", "tp_ld_data", "rg_in_node", "rg_in_addr", "rg_in_data"):
        out.append(f"    .{port:<12} ('0),")
    outputs = ("qi_ready", "pk_valid", "pk_pass", "pk_cand", "pk_tentative", "pk_entry",
               "cr_ready", "tp_cmd_ready", "tp_ld_ready", "tp_st_valid", "tp_st_data",
               "rg_out_valid", "rg_out_write", "rg_out_ack", "rg_out_node", "rg_out_addr",
               "rg_out_data")
    for position, port in enumerate(outputs):
        comma = "," if position < len(outputs) - 1 else ""
        out.append(f"    .{port:<12} (){comma}")
    out.append("  );")
    out.append("")
    out.append("  // ================================================================ shift")
    out.append("")
    out.append("  // Each cycle the scan outputs are sampled and the next bits driven")
    out.append("  // at the falling edge, away from the capturing rising edge.")
    out.append("  initial begin")
    out.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    out.append("      @(negedge clk);")
    out.append("      if (cycle % SNAPSHOT == SNAPSHOT - 1) begin")
    out.append("        check_flops(cycle);")
    out.append("      end")
    out.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    out.append("        if (cycle >= length[chain]) begin")
    out.append("          logic expected;")
    out.append("          expected = pattern[chain][cycle - length[chain]] ^ output_inverted[chain];")
    out.append("          checked++;")
    out.append("          if (scan_out[chain] !== expected) begin")
    out.append("            errors++;")
    out.append("            if (errors <= 20) begin")
    out.append("              $display(\"scan_out[%0d] cycle %0d: %b, expected %b\",")
    out.append("                       chain, cycle, scan_out[chain], expected);")
    out.append("            end")
    out.append("          end")
    out.append("        end")
    out.append("        scan_in[chain] = pattern[chain][cycle];")
    out.append("      end")
    out.append("    end")
    out.append("    @(negedge clk);")
    out.append("    check_flops(CYCLES);")
    out.append("    if (errors == 0 && checked > 0 && flop_checks > 0) begin")
    out.append("      $display(\"scan-test: PASS, %0d chains, %0d output bits, %0d flop bits\",")
    out.append("               CHAINS, checked, flop_checks);")
    out.append("    end else begin")
    out.append("      $display(\"scan-test: FAIL, %0d mismatches\", errors);")
    out.append("      $error(\"scan shift failed\");")
    out.append("    end")
    out.append("    $finish;")
    out.append("  end")
    out.append("")
    out.append("  // ================================================================ flop contents")
    out.append("")
    out.append("  // Every flop is compared with its chain's pattern at regular points")
    out.append("  // and after the last shift, which shows that each chain runs in the")
    out.append("  // listed order.")
    out.append("  task automatic flop(int cycle, int chain, int position, logic parity, logic value);")
    out.append("    logic expected;")
    out.append("    if (cycle - 1 - position < 0) begin")
    out.append("      return;")
    out.append("    end")
    out.append("    expected = pattern[chain][cycle - 1 - position] ^ parity;")
    out.append("    flop_checks++;")
    out.append("    if (value !== expected) begin")
    out.append("      errors++;")
    out.append("      flop_errors++;")
    out.append("      if (flop_errors <= 20) begin")
    out.append("        $display(\"chain %0d flop %0d cycle %0d: %b, expected %b\",")
    out.append("                 chain, position, cycle, value, expected);")
    out.append("      end")
    out.append("    end")
    out.append("  endtask")
    out.append("")
    out.append("  task automatic check_flops(int cycle);")
    for index, flops in enumerate(flops_by_chain):
        parity = parity_by_chain[index]
        for position, name in enumerate(flops):
            out.append(f"    flop(cycle, {index}, {position}, 1'b{parity[position]}, dut.{escaped(name)}.QN);")
    out.append("  endtask")
    out.append("")
    out.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    netlist, chain_file, output_dir = sys.argv[1:4]
    top = sys.argv[4] if len(sys.argv) == 5 else "dwu"
    cells, drivers, aliases = read_netlist(netlist)
    chains = read_chains(chain_file)
    if not chains:
        sys.exit(f"scan_bench: no chains in {chain_file}")

    problems = []
    flops_by_chain = []
    parity_by_chain = []
    for index, members in enumerate(chains):
        flops, parity = chain_links(index, members, cells, drivers, aliases, problems)
        flops_by_chain.append(flops)
        parity_by_chain.append(parity)

    longest = max(len(flops) for flops in flops_by_chain)
    generator = random.Random(1)
    patterns = [chain_pattern(index, longest, generator) for index in range(len(chains))]
    cycles = len(patterns[0])

    os.makedirs(output_dir, exist_ok=True)
    write_bench(os.path.join(output_dir, "scan_tb.sv"), top, flops_by_chain, parity_by_chain,
                patterns, cycles)

    for index, flops in enumerate(flops_by_chain):
        inverted = "inverted" if parity_by_chain[index][-1] else "true"
        print(f"scan_bench: chain {index}: {len(flops)} flops, output {inverted}")
    for problem in problems:
        print(f"scan_bench: {problem}")
    print(f"scan_bench: {len(chains)} chains, longest {longest}, {cycles} shift cycles, "
          f"{len(problems)} untraced links")


if __name__ == "__main__":
    main()
