#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PASS_CELLS = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
CLOCK_PORTS = ("clk", "csr_clk")
RESET_PORTS = ("rst_n", "csr_rst_n")
SHIFT_PORTS = ("scan_en", "test_mode")
FLOP_DELAY_NS = 0.01


def fail(text):
    print(f"SCAN FAIL {text}")
    sys.exit(1)


# NETLIST READER
# Only declarations and instances with named pins are read. The router writes
# no assign statements.
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
SELECT = re.compile(r"^(" + IDENT + r")\s*\[(\d+)(?::(\d+))?\]$")


def clean_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}

    def bits(self, expression):
        """Net names of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d*'[bh]", expression):
            return ["const:" + expression]
        if expression.startswith("\\"):
            return [clean_name(expression)]
        match = SELECT.match(expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), match.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.finditer(r"\bmodule\s+(" + IDENT + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(clean_name(body.group(1)))
        for statement in body.group(3).split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = clean_name(name)
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            cell, name, pins = instance.groups()
            module.instances[clean_name(name)] = (cell, {pin: expression for pin, expression in PIN.findall(pins)})
        modules[module.name] = module
    return modules


# CELL MODELS
# Pin directions of the kit's cells come from its behavioural models, which
# are read where they lie. The folder's dff.v redefines some flops for power
# estimation and is left out.
def model_file(name):
    return name == "empty.v" or name.startswith("asap7sc7p5t_") and name.endswith(".v")


def read_models(folder):
    models = {}
    for name in sorted(os.listdir(folder)):
        if not model_file(name):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for body in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            cell, port_list, inside = body.groups()
            order = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([\w\s,]+);", inside):
                for port in names.split(","):
                    directions[port.strip()] = kind
            models[cell] = {"order": order, "directions": directions, "sequential": "altos_dff" in inside}
    return models


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models

    def model_of(self, cell):
        match = KIT_SUFFIX.match(cell)
        if not match:
            return None
        return self.models.get(match.group(1) + "_ASAP7_75t_R")

    def outputs(self, cell):
        model = self.model_of(cell)
        if model:
            return {pin for pin, kind in model["directions"].items() if kind == "output"}
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port, kind in module.ports.items() if kind == "output"}
        if cell.startswith("fakeram"):
            return {"rd_out"}
        return set()

    def connectivity(self, module):
        drivers = {}
        loads = {}
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs(cell)
            for pin, expression in pins.items():
                for index, net in enumerate(reversed(module.bits(expression))):
                    key = (name, pin, index)
                    if pin in outputs:
                        drivers[net] = key
                    else:
                        loads.setdefault(net, []).append(key)
        return drivers, loads


# PATH TRACING
# Scan and clock paths pass through buffers and inverters only, and clocks
# also through the clock gates. A trace ends at a port bit.
def trace_back(design, module, drivers, net, through_gates=False):
    inversions = 0
    for _ in range(200):
        base = net.split("[")[0]
        if module.ports.get(base) == "input" or module.ports.get(net) == "input":
            return net, inversions
        if net not in drivers:
            return None, inversions
        name, _, _ = drivers[net]
        cell, pins = module.instances[name]
        stem = KIT_SUFFIX.match(cell).group(1) if KIT_SUFFIX.match(cell) else cell
        if PASS_CELLS.match(stem) and "A" in pins:
            net = module.bits(pins["A"])[0]
        elif INVERT_CELLS.match(stem) and "A" in pins:
            net = module.bits(pins["A"])[0]
            inversions += 1
        elif through_gates and stem.startswith("ICG"):
            net = module.bits(pins["CLK"])[0]
        else:
            return f"{cell} {name}", inversions
    return None, inversions


def trace_forward(design, module, loads, net):
    """The last flop of a chain often feeds logic and other ports as well, so
    every buffer and inverter path is searched for one to scan_out."""
    frontier = [(net, 0)]
    seen = {net}
    reached = []
    for _ in range(200):
        onward = []
        for net, inversions in frontier:
            base = net.split("[")[0]
            if module.ports.get(base) == "output":
                if base == "scan_out":
                    return net, inversions
                reached.append((net, inversions))
                continue
            for name, pin, _ in loads.get(net, []):
                cell, pins = module.instances[name]
                stem = KIT_SUFFIX.match(cell).group(1) if KIT_SUFFIX.match(cell) else cell
                if pin != "A" or not (PASS_CELLS.match(stem) or INVERT_CELLS.match(stem)):
                    continue
                outputs = [pin for pin in pins if pin in design.outputs(cell)]
                following = module.bits(pins[outputs[0]])[0]
                if following not in seen:
                    seen.add(following)
                    onward.append((following, inversions + bool(INVERT_CELLS.match(stem))))
        frontier = onward
    return reached[0] if reached else (None, 0)


# CHAIN LISTS
def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: expected 'CHAIN_INDEX FLOP_NAME'")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def port_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name or "")
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def map_chains(design, module, chain_list):
    """Port bits, clock port and length of each listed chain of a module."""
    drivers, loads = design.connectivity(module)
    listed = [flop for flops in chain_list.values() for flop in flops]
    if len(set(listed)) != len(listed):
        fail(f"{module.name}: a flop is listed twice")
    scan_flops = sum(1 for _, pins in module.instances.values() if "SI" in pins and "QN" in pins)
    print(f"SCAN {module.name}: {len(chain_list)} chains list {len(listed)} of its {scan_flops} scan flops")
    mapped = []
    for index in sorted(chain_list):
        flops = chain_list[index]
        for flop in flops:
            if flop not in module.instances:
                fail(f"{module.name}: chain {index}: flop {flop} is not in the netlist")
            if not {"SI", "QN", "CLK"} <= set(module.instances[flop][1]):
                fail(f"{module.name}: chain {index}: {flop} is not a scan flop")
        first_cell, first_pins = module.instances[flops[0]]
        last_cell, last_pins = module.instances[flops[-1]]
        scan_in, _ = trace_back(design, module, drivers, module.bits(first_pins["SI"])[0])
        scan_out, _ = trace_forward(design, module, loads, module.bits(last_pins["QN"])[0])
        clock, _ = trace_back(design, module, drivers, module.bits(first_pins["CLK"])[0], through_gates=True)
        in_port, in_bit = port_bit(scan_in)
        out_port, out_bit = port_bit(scan_out)
        if in_port != "scan_in" or out_port != "scan_out":
            fail(f"{module.name}: chain {index} runs from {scan_in} to {scan_out}, not between scan ports")
        if clock not in CLOCK_PORTS:
            fail(f"{module.name}: chain {index}: the clock of {flops[0]} traces to {clock}")
        mapped.append({"chain": index, "scan_in": in_bit, "scan_out": out_bit, "clock": clock, "length": len(flops),
                       "first": flops[0], "last": flops[-1]})
    return mapped


def gate_test_pins(design, module):
    """Which port holds the test pin of each clock gate."""
    drivers, _ = design.connectivity(module)
    sources = {}
    for name, (cell, pins) in module.instances.items():
        if cell.startswith("ICG") and "SE" in pins:
            source, inversions = trace_back(design, module, drivers, module.bits(pins["SE"])[0])
            label = source if inversions % 2 == 0 else f"~{source}"
            sources[label] = sources.get(label, 0) + 1
    return sources


# CELL WRAPPERS
# The netlist names LVT and SLVT cells, while the kit models only the RVT
# set, so each used cell gets a wrapper around its RVT model. Flops also get a
# small output delay. Without it a flop behind a clock gate, whose clock edge
# comes a few zero-time steps late, would take its neighbour's new value.
def write_wrappers(design, cells, path):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        model = design.model_of(cell)
        if model is None or cell.endswith("_ASAP7_75t_R"):
            continue
        order = model["order"]
        directions = model["directions"]
        inner = KIT_SUFFIX.match(cell).group(1) + "_ASAP7_75t_R"
        declared = ", ".join(f"{directions[port]} {port}" for port in order)
        lines.append(f"module {cell} ({declared});")
        if model["sequential"]:
            outputs = [port for port in order if directions[port] == "output"]
            for port in outputs:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_model;")
            connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in order)
        else:
            connections = ", ".join(f".{port}({port})" for port in order)
        if order:
            lines.append(f"  {inner} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# STIMULUS
# Every chain takes a flush of zeros, a flush of ones and a PRBS-31 pattern
# seeded by its scan_in bit, each phase longer than the longest chain.
def prbs(seed, count):
    state = (seed * 0x9E3779B1 + 1) & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def sequence_of(chain, flush, pattern):
    return [0] * flush + [1] * flush + prbs(chain["scan_in"] + 1, pattern)


def cut_scan_input(netlist, flop, out_path):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("\\" + flop + " ")
    if start < 0:
        start = re.search(r"\s" + re.escape(flop) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        fail(f"no SI pin on {flop}")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + statement + text[end:])


def prepare(options):
    for path in options.netlist + [options.chains] + ([options.slice_chains] if options.slice_chains else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(options.out, exist_ok=True)
    models = read_models(options.cells)
    if not models:
        fail(f"no cell models in {options.cells}")

    netlists = [os.path.abspath(path) for path in options.netlist]
    if options.cut:
        chain_number, stage = (int(field) for field in options.cut.split(":"))
        flop = read_chain_list(options.chains)[chain_number][stage]
        copy = os.path.join(os.path.abspath(options.out), os.path.basename(netlists[0]))
        cut_scan_input(netlists[0], flop, copy)
        netlists[0] = copy
        print(f"SCAN CUT SI of {flop} (chain {chain_number}, stage {stage}) in {copy}")

    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if options.top not in modules:
        fail(f"module {options.top} is not in {' '.join(options.netlist)}")
    design = Design(modules, models)
    top = modules[options.top]

    # PORTS
    for port in ("scan_in", "scan_out") + SHIFT_PORTS:
        if port not in top.ports:
            fail(f"{options.top} has no port {port}")
    width = top.ranges.get("scan_in", (0, 0))[0] + 1
    if top.ranges.get("scan_out", (0, 0))[0] + 1 != width:
        fail(f"{options.top}: scan_in and scan_out differ in width")
    clocks = [port for port in CLOCK_PORTS if port in top.ports]
    if "clk" not in clocks:
        fail(f"{options.top} has no port clk")

    # CHAINS
    chains = map_chains(design, top, read_chain_list(options.chains))
    for chain in chains:
        chain["name"] = f"{options.top}/{chain['chain']}"
    if options.slice_chains:
        inner = modules.get(options.slice_module)
        if inner is None:
            fail(f"module {options.slice_module} is not in {' '.join(options.netlist)}")
        inner_chains = map_chains(design, inner, read_chain_list(options.slice_chains))
        drivers, loads = design.connectivity(top)
        for name in sorted(top.instances):
            cell, pins = top.instances[name]
            if cell != options.slice_module:
                continue
            in_bits = list(reversed(top.bits(pins.get("scan_in", ""))))
            out_bits = list(reversed(top.bits(pins.get("scan_out", ""))))
            clock_net = top.bits(pins.get("clk", ""))
            if not in_bits or not out_bits or not clock_net:
                fail(f"{name}: scan_in, scan_out or clk is not connected")
            for chain in inner_chains:
                source, _ = trace_back(design, top, drivers, in_bits[chain["scan_in"]])
                sink, _ = trace_forward(design, top, loads, out_bits[chain["scan_out"]])
                clock, _ = trace_back(design, top, drivers, clock_net[0], through_gates=True)
                in_port, in_bit = port_bit(source)
                out_port, out_bit = port_bit(sink)
                if in_port != "scan_in" or out_port != "scan_out" or clock not in CLOCK_PORTS:
                    fail(f"{name}: chain {chain['chain']} reaches {source}, {sink}, clock {clock}")
                chains.append(dict(chain, scan_in=in_bit, scan_out=out_bit, clock=clock,
                                   name=f"{name}/{chain['chain']}"))
    used_in = sorted(chain["scan_in"] for chain in chains)
    if len(set(used_in)) != len(used_in):
        fail("two chains share a scan_in bit")

    # STIMULUS FILES
    longest = max(chain["length"] for chain in chains)
    flush = longest + 4
    pattern = longest + 64
    cycles = 2 * flush + pattern + longest + 2
    for clock in clocks:
        rows = [[0] * width for _ in range(cycles)]
        for chain in chains:
            if chain["clock"] == clock:
                for cycle, bit in enumerate(sequence_of(chain, flush, pattern)):
                    rows[cycle][width - 1 - chain["scan_in"]] = bit
        with open(os.path.join(options.out, f"stimulus_{clock}.mem"), "w") as handle:
            handle.write("".join("".join(map(str, row)) + "\n" for row in rows))

    # BENCH
    out = os.path.abspath(options.out)
    connections = []
    for port, kind in sorted(top.ports.items()):
        if kind != "input":
            continue
        if port in clocks:
            value = port
        elif port in RESET_PORTS or port in SHIFT_PORTS:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f".{port}({value})")
    connections.append(".scan_out(scan_out)")
    bench = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int WIDTH = {width};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic csr_clk = 1'b0;",
        "  logic [WIDTH-1:0] scan_in;",
        "  wire [WIDTH-1:0] scan_out;",
        "  logic done_clk = 1'b0;",
        "  logic done_csr_clk = " + ("1'b0;" if "csr_clk" in clocks else "1'b1;"),
        "",
    ]
    for clock in clocks:
        bench += [f"  logic [WIDTH-1:0] stimulus_{clock} [CYCLES];",
                  f"  logic [WIDTH-1:0] drive_{clock} = 'x;"]
    bench += [
        "",
        "  assign scan_in = " + " | ".join(f"drive_{clock}" for clock in clocks) + ";",
        "",
        f"  {options.top} dut ({', '.join(connections)});",
        "",
        "  // CLOCKS",
        "  // csr_clk rises with every other rising edge of clk.",
        "  always begin",
        "    #0.5 clk = 1'b1;",
        "    #0.5 clk = 1'b0;",
        "  end",
        "",
        "  always begin",
        "    #0.5 csr_clk = 1'b1;",
        "    #1.0 csr_clk = 1'b0;",
        "    #0.5;",
        "  end",
        "",
        "  // SHIFT",
        "  // Each cycle drives scan_in after the edge and samples scan_out just",
        "  // before the next one.",
    ]
    for clock in clocks:
        period = 1.0 if clock == "clk" else 2.0
        bench += [
            "  initial begin",
            f"    $readmemb(\"{out}/stimulus_{clock}.mem\", stimulus_{clock});",
            "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
            f"      @(posedge {clock});",
            f"      #0.2 drive_{clock} = stimulus_{clock}[cycle];",
            f"      #{period - 0.3:.1f} $display(\"SHIFT {clock} %0d %b\", cycle, scan_out);",
            "    end",
            f"    done_{clock} = 1'b1;",
            "  end",
            "",
        ]
    bench += [
        "  initial begin",
        "    wait (done_clk && done_csr_clk);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(options.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(bench))

    cells = set()
    for module in modules.values():
        cells.update(cell for cell, _ in module.instances.values())
    write_wrappers(design, cells, os.path.join(options.out, "cells.v"))

    # FILE LIST
    sources = [os.path.join(options.cells, name) for name in sorted(os.listdir(options.cells)) if model_file(name)]
    sources += [os.path.abspath(path) for path in options.models]
    sources += [os.path.join(out, "cells.v")] + netlists + [os.path.join(out, "scan_shift_tb.sv")]
    with open(os.path.join(options.out, "sim.f"), "w") as handle:
        handle.write("-nospecify\n" + "".join(path + "\n" for path in sources))

    setup = {"top": options.top, "netlists": [os.path.abspath(path) for path in options.netlist],
             "width": width, "flush": flush, "pattern": pattern, "cycles": cycles,
             "gate_test_pins": {name: gate_test_pins(design, module) for name, module in modules.items()},
             "chains": chains}
    with open(os.path.join(options.out, "chains.json"), "w") as handle:
        json.dump(setup, handle, indent=1)

    lengths = sorted({chain["length"] for chain in chains})
    by_clock = {clock: sum(chain["clock"] == clock for chain in chains) for clock in clocks}
    print(f"SCAN {len(chains)} chains, lengths {lengths[0]} to {lengths[-1]}, "
          + ", ".join(f"{count} on {clock}" for clock, count in by_clock.items()))
    for name, sources_of in setup["gate_test_pins"].items():
        if sources_of:
            print(f"SCAN clock gate test pins in {name}: "
                  + ", ".join(f"{count} from {source}" for source, count in sorted(sources_of.items())))


# CHECK
# A chain of length L shows at cycle t the bit that went in at t - L,
# inverted when L is odd, from the cycle it is first filled to the end.
def measured_length(samples, sequence, start, limit):
    for delay in range(1, limit):
        if all(samples[start + delay + offset] == str(bit ^ (delay & 1))
               for offset, bit in enumerate(sequence[start:]) if start + delay + offset < len(samples)):
            return delay
    return None


def check(options):
    with open(os.path.join(options.out, "chains.json")) as handle:
        setup = json.load(handle)
    if not os.path.isfile(options.log):
        fail(f"missing file {options.log}")
    samples = {}
    finished = False
    with open(options.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "SHIFT":
                samples.setdefault(fields[1], []).append(fields[3].lower())
            elif line.startswith("SHIFT DONE"):
                finished = True
    if not finished:
        fail(f"the simulation did not finish, see {options.log}")

    width = setup["width"]
    flush, pattern = setup["flush"], setup["pattern"]
    failures = 0
    for chain in setup["chains"]:
        rows = samples.get(chain["clock"], [])
        column = [row[width - 1 - chain["scan_out"]] for row in rows]
        sequence = sequence_of(chain, flush, pattern)
        length = chain["length"]
        if len(column) < length + len(sequence):
            fail(f"{chain['name']}: {len(column)} samples, {length + len(sequence)} needed")
        unknown = 0
        mismatches = 0
        first = None
        for cycle, bit in enumerate(sequence):
            seen = column[cycle + length]
            if seen not in "01":
                unknown += 1
            elif int(seen) != bit ^ (length & 1):
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle + length
        if unknown or mismatches:
            failures += 1
            delay = measured_length(column, sequence, 2 * flush, 2 * length + 16)
            found = f"a length of {delay} fits the pattern" if delay else "no length fits the pattern"
            print(f"SCAN MISMATCH {chain['name']} (scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}], "
                  f"{chain['clock']}, {length} flops listed): {mismatches} wrong and {unknown} unknown bits "
                  f"from cycle {first}; {found}")
    lengths = sorted({chain["length"] for chain in setup["chains"]})
    summary = (f"{len(setup['chains'])} chains of {lengths[0]} to {lengths[-1]} flops, "
               f"{setup['cycles']} cycles a clock, netlists {' '.join(setup['netlists'])}")
    if failures:
        print(f"SCAN FAIL {failures} of {len(setup['chains'])} chains, {summary}")
        sys.exit(1)
    print(f"SCAN PASS {summary}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
setup_command = commands.add_parser("prepare", help="write the bench, its stimulus and file list")
setup_command.add_argument("--netlist", action="append", required=True, help="the first names the top")
setup_command.add_argument("--chains", required=True, help="chain list of the top module")
setup_command.add_argument("--top", required=True)
setup_command.add_argument("--slice-chains", help="chain list of the slice module, for a top with slices")
setup_command.add_argument("--slice-module", default="qpc_slice")
setup_command.add_argument("--cells", required=True, help="folder of the kit's cell models")
setup_command.add_argument("--models", nargs="*", default=[], help="macro models")
setup_command.add_argument("--cut", help="CHAIN:STAGE, leave that flop's SI open in a copy of the first netlist")
setup_command.add_argument("--out", required=True)
check_command = commands.add_parser("check", help="compare the simulation log with the stimulus")
check_command.add_argument("--out", required=True)
check_command.add_argument("--log", required=True)
options = parser.parse_args()
if options.command == "prepare":
    prepare(options)
else:
    check(options)
