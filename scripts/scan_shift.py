#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gn  # noqa: E402

PATTERN_BITS = 64
SCAN_PERIOD_NS = 5.0


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(gn.opener(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise gn.InputError(f"{path}:{number}: expected chain, order, instance and clock")
        chain, order = int(words[0]), int(words[1])
        if order != len(chains[chain]):
            raise gn.InputError(f"{path}:{number}: chain {chain} skips to order {order}")
        chains[chain].append(words[2])
    if not chains:
        raise gn.InputError(f"{path}: no chains")
    return dict(chains)


def macro_port_widths(paths):
    widths = {}
    for path in paths:
        module = None
        for line in gn.opener(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                widths[module] = {}
            declared = re.match(r"\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
            if declared and module:
                high = int(declared.group(2)) if declared.group(2) else 0
                widths[module][declared.group(4)] = high
    return widths


# ------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------

def model_of(cell):
    pins = {name: pin for name, pin in cell.pins.items() if pin.direction in ("input", "output")}
    if cell.buses:
        raise gn.InputError(f"{cell.name}: bus pins need a model of their own")
    header = ", ".join(pins)
    body = [f"module {cell.name} ({header});"]
    for name, pin in pins.items():
        body.append(f"  {pin.direction} {name};")

    if cell.kind == "icg":
        roles = {pin.gate_role: name for name, pin in cell.pins.items() if pin.gate_role}
        clock, enable, out = roles.get("clock"), roles.get("enable"), roles.get("out")
        test = roles.get("test")
        if not (clock and enable and out) or not cell.gating.startswith("latch_posedge"):
            raise gn.InputError(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
        latched = f"{enable} | {test}" if test and cell.gating.endswith("precontrol") else enable
        passed = "enable_q" if not test or cell.gating.endswith("precontrol") else f"(enable_q | {test})"
        # enable latch, open while the clock is low
        body += ["  reg enable_q;",
                 f"  always @({clock} or {enable}{' or ' + test if test else ''})",
                 f"    if (!{clock}) enable_q = {latched};",
                 f"  assign {out} = {clock} & {passed};"]
    elif cell.kind in ("flop", "latch"):
        state = cell.ff if cell.kind == "flop" else cell.latch
        names = state["names"]
        body.append(f"  reg {names[0]};")
        if len(names) > 1:
            body.append(f"  wire {names[1]} = ~{names[0]};")
        if state.get("clear") or state.get("preset"):
            raise gn.InputError(f"{cell.name}: set and reset of a register are not modelled")
        if cell.kind == "flop":
            clock = gn.parse_function(state["clocked_on"])
            body.append(f"  wire clock_edge = {gn.function_verilog(clock)};")
            body.append(f"  always @(posedge clock_edge) {names[0]} <= "
                        f"{gn.function_verilog(gn.parse_function(state['next_state']))};")
        else:
            body.append(f"  always @* if ({gn.function_verilog(gn.parse_function(state['enable']))}) "
                        f"{names[0]} = {gn.function_verilog(gn.parse_function(state['data_in']))};")
    for name, pin in pins.items():
        if pin.direction != "output" or cell.kind == "icg":
            continue
        if not pin.function:
            raise gn.InputError(f"{cell.name}/{name} has no function")
        body.append(f"  assign {name} = {gn.function_verilog(gn.parse_function(pin.function))};")
    body.append("endmodule")
    return "\n".join(body) + "\n"


def write_models(netlist, cells, macros, path):
    used = sorted(set(netlist.instances.values()))
    text = ["`timescale 1ns/1ps"]
    for master in used:
        cell = cells.get(master)
        if cell is None or master in macros:
            continue
        text.append(model_of(cell))
    Path(path).write_text("\n".join(text))


# ------------------------------------------------------------------
# Simulation netlist
# ------------------------------------------------------------------

def net_reference(net, netlist):
    if net in gn.CONSTANTS:
        return net
    found = re.match(r"(.*)\[(\d+)\]$", net)
    if net in netlist.ports and found and found.group(1) in netlist.buses:
        return f"{found.group(1)}[{found.group(2)}]"
    if net in netlist.ports or re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
        return net
    return f"\\{net} "


def write_netlist(netlist, cells, macro_widths, path):
    lines = ["`timescale 1ns/1ps", f"module {netlist.top} ("]
    names = []
    for port in netlist.port_order:
        base = port.split("[")[0] if re.search(r"\[\d+\]$", port) and port.split("[")[0] in netlist.buses \
            else port
        if base not in names:
            names.append(base)
    lines.append(",\n".join(f"  {name}" for name in names) + ");")
    for name in names:
        if name in netlist.buses:
            high, low = netlist.buses[name]
            direction = netlist.ports[f"{name}[{high}]"]
            lines.append(f"  {direction} [{high}:{low}] {name};")
        else:
            lines.append(f"  {netlist.ports[name]} {name};")

    nets = set()
    for connections in netlist.pins.values():
        nets.update(connections.values())
    for net in sorted(nets):
        if net not in netlist.ports and net not in gn.CONSTANTS:
            lines.append(f"  wire {net_reference(net, netlist)};")

    for instance, master in netlist.instances.items():
        connections = netlist.pins.get(instance, {})
        if master not in cells and master not in macro_widths:
            if connections:
                raise gn.InputError(f"{instance} ({master}) has nets but no model")
            continue
        if master in macro_widths:
            grouped = {}
            for port, high in macro_widths[master].items():
                bits = [connections.get(f"{port}[{index}]" if high else port) for index in range(high, -1, -1)]
                if any(bit is not None for bit in bits):
                    grouped[port] = "{" + ", ".join(net_reference(bit, netlist) if bit else "1'bz"
                                                     for bit in bits) + "}"
            pins = grouped
        else:
            pins = {pin: net_reference(net, netlist) for pin, net in connections.items()}
        body = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        # DEF lets an instance share a net's name, Verilog does not.
        name = f"{instance}__cell" if instance in nets else instance
        lines.append(f"  {master} \\{name} ({body});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Expected inversions
# ------------------------------------------------------------------

def flop_inversion(cell, scan_pin, enable_pin):
    """Output value after the flop captured 0 on its scan input, 1 meaning inverted."""
    state = cell.ff
    values = {name: 0 for name in cell.inputs()}
    values[enable_pin] = 1
    outputs = {}
    for scan_value in (0, 1):
        values[scan_pin] = scan_value
        captured = gn.evaluate(gn.parse_function(state["next_state"]), values)
        states = {state["names"][0]: captured}
        if len(state["names"]) > 1:
            states[state["names"][1]] = 1 - captured
        out = cell.outputs()[0]
        outputs[scan_value] = gn.evaluate(gn.parse_function(cell.pins[out].function), states)
    if outputs[0] == outputs[1]:
        raise gn.InputError(f"{cell.name} does not pass its scan input")
    return outputs[0]


def trace_chain(chain, flops, netlist, cells, driver, args):
    """Returns the inversions from scan_in to scan_out, or the first break."""
    inversions = 0
    expected = (gn.PORT, f"{args.scan_in}[{chain}]")

    def back(net):
        count = 0
        while True:
            found = driver.get(net)
            if found is None or found[0] == gn.PORT:
                return found, count
            cell = cells[netlist.instances[found[0]]]
            follower = cell.follower()
            if follower is None:
                return found, count
            count += follower[2]
            net = netlist.pins[found[0]].get(follower[0])

    for flop in flops:
        if flop not in netlist.instances:
            return None, f"{flop} is not in the netlist"
        cell = cells[netlist.instances[flop]]
        if cell.kind != "flop" or args.scan_pin not in cell.pins:
            return None, f"{flop} ({cell.name}) is not a scan flop"
        source, count = back(netlist.pins[flop].get(args.scan_pin))
        if source is None or source[0] != expected[0] or (expected[0] == gn.PORT and source[1] != expected[1]):
            wanted = expected[1] if expected[0] == gn.PORT else expected[0]
            return None, f"{flop}/{args.scan_pin} is not driven from {wanted}"
        inversions += count + flop_inversion(cell, args.scan_pin, args.scan_enable_pin)
        expected = (flop, None)

    # The port may follow the last flop through a gate that scan_en opens.
    source, count = back(f"{args.scan_out}[{chain}]")
    inversions += count
    if source is not None and source[0] not in (gn.PORT, expected[0]):
        gate = source[0]
        cell = cells[netlist.instances[gate]]
        inputs = {pin: netlist.pins[gate].get(pin) for pin in cell.inputs()}
        enables = [pin for pin, net in inputs.items() if back(net)[0] == (gn.PORT, args.scan_enable)]
        data = [pin for pin in inputs if pin not in enables]
        if len(enables) == 1 and len(data) == 1:
            function = gn.parse_function(cell.pins[cell.outputs()[0]].function)
            table = [gn.evaluate(function, {enables[0]: 1, data[0]: value}) for value in (0, 1)]
            if table in ([0, 1], [1, 0]):
                source, count = back(inputs[data[0]])
                inversions += count + table[0]
    if source is None or source[0] != expected[0]:
        return None, f"{args.scan_out}[{chain}] is not driven from {flops[-1]}"
    return inversions % 2, None


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

def pattern_bits(chain):
    marker = [1, 1, 1, 0] + [(chain >> bit) & 1 for bit in range(5, -1, -1)] + [0]
    body = [0, 0, 1, 1] * (PATTERN_BITS // 4)
    return (marker + body)[:PATTERN_BITS]


def write_bench(netlist, chains, cycles, folder, args):
    width = netlist.buses[args.scan_in][0] + 1
    rows = []
    for cycle in range(cycles):
        row = ["0"] * width
        for chain in chains:
            bits = pattern_bits(chain)
            if cycle < len(bits):
                row[width - 1 - chain] = str(bits[cycle])
        rows.append("".join(row))
    (folder / "pattern.mem").write_text("\n".join(rows) + "\n")

    held = {args.scan_mode: "1'b1", args.scan_enable: "1'b1"}
    tied_low = "'0"
    connections = []
    declarations = []
    for name in dict.fromkeys(port.split("[")[0] if port.split("[")[0] in netlist.buses else port
                              for port in netlist.port_order):
        if name in netlist.buses:
            high, low = netlist.buses[name]
            direction = netlist.ports[f"{name}[{high}]"]
            span = f"[{high}:{low}] "
        else:
            direction = netlist.ports[name]
            span = ""
        if name in (args.scan_in, args.scan_out, args.scan_clock):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({held.get(name, tied_low)})")
        else:
            declarations.append(f"  wire {span}{name}_open;")
            connections.append(f"    .{name}({name}_open)")

    half = SCAN_PERIOD_NS / 2
    declared = "\n".join(declarations)
    connected = ",\n".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg  [{width - 1}:0] {args.scan_in};
  wire [{width - 1}:0] {args.scan_out};
  reg  {args.scan_clock} = 1'b0;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
{declared}

  {netlist.top} dut (
{connected}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    {args.scan_in} = pattern[0];
    for (cycle = 1; cycle <= {cycles - 1}; cycle = cycle + 1) begin
      #{half} {args.scan_clock} = 1'b1;
      #{half} {args.scan_clock} = 1'b0;
      $display("SHIFT %0d %b", cycle, {args.scan_out});
      {args.scan_in} = pattern[cycle];
    end
    $finish;
  end
endmodule
"""
    (folder / "scan_shift_tb.v").write_text(bench)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist, flat Verilog or DEF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--macro-model", nargs="*", default=["tb/fakeram_256x128.v"])
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--report", default="build/checks/scan_shift.txt")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-clock", default="clk_scan")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    args = parser.parse_args()

    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    report_path = Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist  {args.netlist}", f"chains   {args.chains}"]

    def say(text):
        print(text)
        lines.append(text)

    def finish(code):
        report_path.write_text("\n".join(lines) + "\n")
        return code

    # Reading and structure
    try:
        chains = read_chains(args.chains)
        cells = gn.library(args.platform)
        netlist = gn.read_netlist(args.netlist)
        macro_widths = macro_port_widths(args.macro_model)
        masters = gn.read_lef_masters(gn.kit_lef(args.platform))
        gn.check_masters(netlist, cells, set(masters) - set(cells))
        for port in (args.scan_in, args.scan_out):
            if port not in netlist.buses:
                raise gn.InputError(f"{args.netlist}: no bus port {port}")
        missing = [chain for chain in chains if f"{args.scan_in}[{chain}]" not in netlist.ports
                   or f"{args.scan_out}[{chain}]" not in netlist.ports]
        if missing:
            raise gn.InputError(f"chains {missing} have no {args.scan_in} or {args.scan_out} bit")
        driver = netlist.drivers(cells)
        parity = {}
        breaks = {}
        for chain, flops in sorted(chains.items()):
            parity[chain], breaks[chain] = trace_chain(chain, flops, netlist, cells, driver, args)
        write_models(netlist, cells, macro_widths, folder / "cells.v")
        write_netlist(netlist, cells, macro_widths, folder / "netlist.v")
    except (gn.InputError, OSError, KeyError, ValueError) as error:
        say(f"FAIL input not understood: {error}")
        return finish(2)

    # Simulation
    longest = max(len(flops) for flops in chains.values())
    cycles = longest + PATTERN_BITS + 2
    write_bench(netlist, chains, cycles, folder, args)
    started = time.time()
    sources = ["scan_shift_tb.v", "netlist.v", "cells.v"] + [str(Path(model).resolve())
                                                            for model in args.macro_model]
    try:
        build = subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                               cwd=folder, capture_output=True, text=True, timeout=args.timeout)
        (folder / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            say(f"FAIL simulator build, see {folder / 'build.log'}")
            return finish(2)
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=folder, capture_output=True, text=True,
                             timeout=args.timeout)
        (folder / "run.log").write_text(run.stdout + run.stderr)
    except subprocess.TimeoutExpired:
        say(f"FAIL simulation took over {args.timeout} s")
        return finish(2)
    seconds = time.time() - started

    observed = {}
    for line in run.stdout.splitlines():
        found = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line)
        if found:
            observed[int(found.group(1))] = found.group(2).lower()
        elif line.strip() and not line.startswith(("VCD", "WARNING: ", "scan_shift_tb.v")):
            say(f"FAIL unread simulator line: {line[:100]}")
            return finish(2)
    if len(observed) != cycles - 1:
        say(f"FAIL the simulation gave {len(observed)} of {cycles - 1} cycles")
        return finish(2)

    # Comparison
    width = netlist.buses[args.scan_out][0] + 1
    failed = 0
    say(f"FIGURE scan_chains {len(chains)}")
    say(f"FIGURE scan_flops {sum(len(flops) for flops in chains.values())}")
    say(f"FIGURE scan_longest_chain {longest}")
    say(f"FIGURE scan_shift_cycles {cycles - 1}")
    say(f"FIGURE scan_shift_seconds {seconds:.1f}")
    for chain, flops in sorted(chains.items()):
        length = len(flops)
        bits = pattern_bits(chain)
        inverted = parity[chain] or 0
        wrong = []
        for index, bit in enumerate(bits):
            seen = observed[length + index][width - 1 - chain]
            if seen != str(bit ^ inverted):
                wrong.append((length + index, seen, bit ^ inverted))
        structure = f", {breaks[chain]}" if breaks[chain] else ""
        if wrong or breaks[chain]:
            failed += 1
            first = f", first at cycle {wrong[0][0]}: {wrong[0][1]} for {wrong[0][2]}" if wrong else ""
            say(f"FAIL chain {chain}: {length} flops, {len(wrong)} of {len(bits)} bits wrong{first}{structure}")
        else:
            lines.append(f"pass chain {chain}: {length} flops, "
                         f"{'inverting' if inverted else 'not inverting'}, {len(bits)} bits")
    say(f"FIGURE scan_chains_failed {failed}")
    if failed:
        say(f"FAIL scan_shift: {failed} of {len(chains)} chains")
        return finish(1)
    say(f"PASS scan_shift: {len(chains)} chains shift the pattern with their inversions")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
