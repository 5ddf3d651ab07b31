#!/usr/bin/env python3
# Scan shift simulation of kx_core

import argparse
import math
import os
import random
import re
import subprocess
import sys
import time


def say(text):
    print(f"scan-sim: {text}", flush=True)


def fail(text):
    print(f"scan-sim: FAIL: {text}", flush=True)
    sys.exit(1)


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-!\[\]]+|[{}():;,]', text)


def liberty_group(tokens, position):
    # Return (attributes, subgroups, next position) for the body after "{"
    attributes, groups = {}, []
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            position += 1
            continue
        close = tokens.index(")", position)
        arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
        position = close + 1
        if tokens[position] == "{":
            body, children, position = liberty_group(tokens, position + 1)
            groups.append((name, arguments, body, children))
        elif tokens[position] == ";":
            position += 1
    return attributes, groups, position + 1


def read_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        tokens = liberty_tokens(text[match.end():match.end() + 400000])
        attributes, groups, _ = liberty_group(tokens, 0)
        pins, sequential = {}, None
        for kind, arguments, body, children in groups:
            if kind == "pin":
                pins[arguments[0]] = body
            elif kind in ("ff", "latch", "statetable"):
                sequential = (kind, arguments, body)
        cells[name] = (pins, sequential)
    return cells


def verilog_expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
        raise ValueError(f"unknown Liberty function {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Cell models

def cell_model(name, pins, sequential):
    inputs = sorted(p for p, b in pins.items() if b.get("direction") == "input")
    outputs = sorted(p for p, b in pins.items() if b.get("direction") == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    if name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"):
        # Write the clock gate's latch by hand, since its Liberty has only a statetable
        enable = "GATE | SCE" if "SCE" in inputs else "GATE"
        lines += ["  reg enable_latch;",
                  f"  always_latch if (!CLK) enable_latch = {enable};",
                  "  assign GCLK = CLK & enable_latch;", "endmodule", ""]
        return "\n".join(lines)

    if sequential is not None:
        kind, state, body = sequential
        if kind != "ff":
            raise ValueError(f"{name}: no model for {kind}")
        iq, iqn = state
        clock = body["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        lines += [f"  reg {iq};", f"  wire {iqn} = ~{iq};"]
        events = [f"{edge} {clock}"]
        clear = body.get("clear")
        preset = body.get("preset")
        branches = []
        for term, value in ((clear, "1'b0"), (preset, "1'b1")):
            if term is None:
                continue
            match = re.fullmatch(r"!\(?(\w+)\)?", term)
            if not match:
                raise ValueError(f"{name}: unknown reset {term}")
            events.append(f"negedge {match.group(1)}")
            branches.append(f"if (!{match.group(1)}) {iq} <= {value};")
        branches.append(f"{iq} <= {verilog_expression(body['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def macro_stub(path, name):
    text = open(path).read()
    body = text[text.index(f"module {name}"):]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", body, flags=re.M)
    lines = [f"module {name} ({', '.join(p[2] for p in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width} {port};")
        if direction == "output":
            lines.append(f"  assign {port} = '0;")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){}.,;]|\[\d+\]")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        raise ValueError("expected one flat module")
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise ValueError("netlist has assign statements, which the tracer does not follow")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[3] != ".":
            continue
        cell, name = tokens[0], tokens[1].rstrip()
        connections, position = {}, 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth, nets, position = 0, [], position + 2
                while position < len(tokens):
                    token = tokens[position]
                    if token in "({":
                        depth += 1
                    elif token in ")}":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token != ",":
                        nets.append(token.rstrip())
                    position += 1
                connections[pin] = nets
            position += 1
        instances[name] = (cell, connections)
    return ports, instances


# Chain tracing

def trace_chains(ports, instances, cells, scan_cell, mux_cell):
    driver = {}
    for name, (cell, connections) in instances.items():
        pins = cells.get(cell, ({}, None))[0]
        for pin, nets in connections.items():
            if pins.get(pin, {}).get("direction") == "output" and len(nets) == 1:
                driver[nets[0]] = (name, pin)

    def single_input(cell):
        pins, sequential = cells[cell]
        inputs = [p for p, b in pins.items() if b.get("direction") == "input"]
        outputs = [p for p, b in pins.items() if b.get("direction") == "output"]
        if sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return inputs[0], True
        return None

    def root(net, through_gate=False):
        # Follow buffers and inverters back to a port or another cell
        inverted, gates = False, 0
        seen = set()
        while net not in ports or ports[net] != "input":
            if net in seen or net not in driver:
                return None, net, inverted, gates
            seen.add(net)
            name, pin = driver[net]
            cell, connections = instances[name]
            step = single_input(cell)
            if step:
                net = connections[step[0]][0]
                inverted ^= step[1]
            elif through_gate and cell.startswith("sg13g2_slgcp"):
                net = connections["CLK"][0]
                gates += 1
            else:
                return (name, pin), net, inverted, gates
        return "port", net, inverted, gates

    def trace_one(bit):
        found, net, inverted, _ = root(f"out_data[{bit}]")
        if not isinstance(found, tuple) or instances[found[0]][0] != mux_cell:
            raise ChainError(f"out_data[{bit}] is not driven by {mux_cell} (reached {net})")
        mux, connections = found[0], instances[found[0]][1]
        select, select_net, select_inverted, _ = root(connections["S"][0])
        if select != "port" or select_net != "test_mode":
            raise ChainError(f"select of {mux} does not come from test_mode")
        net = connections["A0" if select_inverted else "A1"][0]

        # Take a tail tied to a constant as an unused output
        found, _, step_inverted, _ = root(net)
        if isinstance(found, tuple):
            function = cells[instances[found[0]][0]][0][found[1]].get("function", "")
            if function in ("0", "1"):
                return bit, [], [], None, int(function) ^ inverted ^ step_inverted

        flops = []
        while True:
            found, net, step_inverted, _ = root(net)
            inverted ^= step_inverted
            if found == "port":
                if net != f"in_data[{bit}]":
                    raise ChainError(f"head reaches port {net}, not in_data[{bit}]")
                break
            if found is None or not instances[found[0]][0].startswith(scan_cell) or found[1] != "Q":
                raise ChainError(f"broken at net {net} (driver {found}) after {len(flops)} flops from the tail")
            name = found[0]
            if name in owner:
                raise ChainError(f"flop {name} already belongs to chain {owner[name]}")
            owner[name] = bit
            flops.append(name)
            net = instances[name][1]["SCD"][0]
        if inverted:
            raise ChainError("odd number of inversions between in_data and out_data")
        flops.reverse()

        edges, domains = [], set()
        for name in flops:
            connections = instances[name][1]
            enable, enable_net, enable_inverted, _ = root(connections["SCE"][0])
            if enable != "port" or enable_net != "scan_en" or enable_inverted:
                raise ChainError(f"SCE of {name} comes from {enable_net}, not scan_en")
            clock, clock_net, clock_inverted, _ = root(connections["CLK"][0], through_gate=True)
            if clock != "port":
                raise ChainError(f"clock of {name} does not reach a port (stops at {clock_net})")
            domains.add(clock_net)
            edges.append(0.5 if clock_inverted else 0.0)
        if len(domains) != 1:
            raise ChainError(f"flops on several clocks {sorted(domains)}")
        return bit, flops, edges, domains.pop(), None

    chains, owner, problems = [], {}, []
    for bit in range(32):
        try:
            chains.append(trace_one(bit))
        except ChainError as error:
            problems.append(f"chain {bit}: {error}")
    return chains, owner, problems


class ChainError(Exception):
    pass


def latency(edges, apply_phase, strobe_phase):
    # Count the cycles from applying a bit to strobing it, with rising edges at whole cycles
    moment = apply_phase
    for edge in edges:
        moment = math.floor(moment - edge) + 1 + edge
    return math.floor(math.floor(moment - strobe_phase) + 1 + strobe_phase)


# Testbench

TESTBENCH = """// Scan shift testbench
`timescale 1ns/1ps
module scan_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [31:0] in_data = '0;
  logic [31:0] pattern [CYCLES];
  wire [31:0] out_data;
  wire out_fp, irq_n, spi_miso, spi_miso_en;
  integer file;

  kx_core dut (
    .clk(clock), .line_clk(clock), .spi_sclk(clock),
    .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .in_data(in_data), .in_fp(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
    .out_data(out_data), .out_fp(out_fp), .irq_n(irq_n),
    .spi_miso(spi_miso), .spi_miso_en(spi_miso_en)
  );

  // Run every clock at 20 MHz
  always #25 clock = ~clock;

  initial begin
    $readmemh("{patterns}", pattern);
    file = $fopen("{outputs}", "w");
    // Apply 5 ns after each rising edge, strobe 5 ns before the next
    #30;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      in_data = pattern[cycle];
      #40 $fwrite(file, "%h\\n", out_data);
      #10;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            fail(f"{command[0]}: {error}")
    if result.returncode != 0:
        os.system(f"tail -20 {log}")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    for path in (arguments.netlist, liberty):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    say(f"netlist {arguments.netlist}, written {time.ctime(os.path.getmtime(arguments.netlist))}")

    # Read the netlist and the cells it uses
    try:
        ports, instances = read_netlist(arguments.netlist)
    except ValueError as error:
        fail(f"netlist: {error}")
    used = sorted({cell for cell, _ in instances.values()})
    standard = [c for c in used if c.startswith("sg13g2_")]
    macros = [c for c in used if not c.startswith("sg13g2_")]
    cells = read_cells(liberty, set(standard))
    missing = sorted(set(standard) - set(cells))
    if missing:
        fail(f"cells not in Liberty: {missing}")
    say(f"{len(instances)} instances of {len(used)} cell types, macros {macros}")

    # Trace the chains from out_data back to in_data
    # Spare flops are in no chain by design
    scan_flops = [n for n, (c, _) in instances.items()
                  if c.startswith("sg13g2_sdfrbpq_") and not n.startswith("spare_")]
    spares = sum(1 for n, (c, _) in instances.items() if c.startswith("sg13g2_sdfrbpq_") and n.startswith("spare_"))
    say(f"{spares} spare flops left out of the chains")
    chains, owner, problems = trace_chains(ports, instances, cells, "sg13g2_sdfrbpq_", "sg13g2_mux2_2")
    used_chains = [c for c in chains if c[1]]
    for bit, flops, _, _, value in chains:
        if not flops:
            say(f"out_data[{bit}] carries no chain (tied to {value})")
    for problem in problems:
        say(problem)
    outside = sorted(set(scan_flops) - set(owner))
    if outside:
        say(f"{len(outside)} scan flops in no chain, such as {outside[:3]}")
    if problems or outside or not used_chains:
        fail(f"{len(problems)} chains do not trace, {len(outside)} scan flops in no chain")
    in_chains = sum(len(c[1]) for c in used_chains)
    say(f"{len(used_chains)} chains, {in_chains} of {len(scan_flops)} scan flops, "
        f"lengths {min(len(c[1]) for c in used_chains)} to {max(len(c[1]) for c in used_chains)}")
    table = open(f"{arguments.work}/chains.tsv", "w")
    table.write("# chain\tclock\tflops\tfalling\tcycles\tfirst\tlast\n")
    expected = {}
    for bit, flops, edges, clock, _ in used_chains:
        expected[bit] = latency(edges, 0.1, 0.9)
        table.write(f"{bit}\t{clock}\t{len(flops)}\t{edges.count(0.5)}\t{expected[bit]}\t{flops[0]}\t{flops[-1]}\n")
        say(f"chain {bit:2}: {clock:8} {len(flops):4} flops, {edges.count(0.5)} on the falling edge, "
            f"{expected[bit]} cycles")
    table.close()

    # Generate the cell models and macro stubs
    models = [f"// Cell models from {os.path.basename(liberty)}", "`timescale 1ns/1ps", ""]
    for cell in standard:
        try:
            models.append(cell_model(cell, *cells[cell]))
        except ValueError as error:
            fail(f"model: {error}")
    for macro in macros:
        path = f"{sram_models}/{macro}.v"
        if not os.path.isfile(path):
            fail(f"no model for macro {macro}")
        models.append(macro_stub(path, macro))
    open(f"{arguments.work}/cells.v", "w").write("\n".join(models))
    say(f"wrote models of {len(standard)} cells and {len(macros)} macro stubs")

    # Build the patterns: 0011 repeated, then random, then flush with zeros
    length = max(len(c[1]) for c in used_chains) + arguments.margin
    longest = max(expected.values())
    generator = random.Random(arguments.seed)
    words = []
    for cycle in range(length):
        words.append(sum(((cycle + bit) >> 1 & 1) << bit for bit in range(32)))
    words += [generator.getrandbits(32) for _ in range(length)]
    words += [0] * (longest + 1)
    patterns = f"{arguments.work}/patterns.hex"
    outputs = f"{arguments.work}/outputs.hex"
    open(patterns, "w").write("".join(f"{w:08x}\n" for w in words))
    open(f"{arguments.work}/scan_tb.sv", "w").write(
        TESTBENCH.format(cycles=len(words), patterns=patterns, outputs=outputs))
    say(f"patterns: 0011 and random, {length} cycles each, {len(words)} cycles in all")

    # Compile and run in Verilator
    if os.path.exists(outputs):
        os.remove(outputs)
    objects = f"{arguments.work}/obj"
    compile_start = time.time()
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--top-module", "scan_tb", "-Mdir", objects, "-j", str(arguments.jobs),
         "-CFLAGS", "-O1", f"{arguments.work}/scan_tb.sv", f"{arguments.work}/cells.v", arguments.netlist],
        f"{arguments.work}/verilator.log", arguments.timeout)
    say(f"built in {time.time() - compile_start:.0f} s")
    simulation_start = time.time()
    run([f"{objects}/Vscan_tb", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        f"{arguments.work}/simulation.log", arguments.timeout)
    say(f"simulated in {time.time() - simulation_start:.0f} s")
    if not os.path.isfile(outputs):
        fail("the simulation wrote no outputs")
    seen = [int(line, 16) for line in open(outputs) if line.strip()]
    if len(seen) != len(words):
        fail(f"{len(seen)} output words for {len(words)} cycles")

    # Compare every bit after the chain's latency
    failures = 0
    for bit, flops, _, _, value in chains:
        if not flops:
            wrong = [c for c in range(len(words)) if (seen[c] >> bit & 1) != value]
            if wrong:
                failures += 1
                say(f"out_data[{bit}]: not {value} in {len(wrong)} cycles")
            continue
        delay = expected[bit]
        wrong = [c for c in range(2 * length) if (seen[c + delay] >> bit & 1) != (words[c] >> bit & 1)]
        if wrong:
            failures += 1
            measured = [d for d in range(len(words) - 2 * length)
                        if all((seen[c + d] >> bit & 1) == (words[c] >> bit & 1) for c in range(2 * length))]
            say(f"chain {bit}: {len(wrong)} of {2 * length} bits wrong, first in cycle {wrong[0]}; "
                f"latency seen {measured if measured else 'none'}, expected {delay}")
    elapsed = time.time() - start
    if failures:
        fail(f"{failures} of {len(chains)} outputs do not shift ({elapsed:.0f} s)")
    print(f"scan-sim: PASS: {len(used_chains)} chains, {in_chains} flops, {2 * length} bits each "
          f"({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
