#!/usr/bin/env python3
# Scan inputs in mode func

import argparse
import os
import random
import sys

import scan_shift
from scan_shift import CheckError, build_bench, progress, read_design, run_command

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
HELD = ("test_mode", "scan_en", "scan_in")
SCAN_BITS = 41
RESET_CYCLES = 80
SLICE_INSTANCES = ("u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne")

# State of the project's own models, which have no Liberty state
MODEL_STATE = {"ICGx1_ASAP7_75t_R": ("enable_latched", 1), "fakeram_256x128": ("rd_out", 128)}
SRAM_WORDS = 256

# Verilator prints at most 8192 bits in one $display
PRINT_BITS = 4096


def port_width(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        return abs(high - low) + 1
    return 1


def reference(path, instance, member):
    escaped = instance.startswith("\\")
    return f"{path}.{instance}{' ' if escaped else ''}.{member}"


def readable(instance):
    return instance.lstrip("\\")


# List every state element of the top and of the slice body under each slice instance
def state_elements(modules, cells, project_models):
    elements = []
    counts = {"flip-flops": 0, "clock gate latches": 0, "SRAM output registers": 0}

    def visit(module, path, label):
        for cell_name, instance, _ in module.instances:
            if cell_name == "gru_slice":
                continue
            if cell_name in project_models:
                if cell_name not in MODEL_STATE:
                    raise CheckError(f"{cell_name} has a model in tb/models but no known state")
                member, width = MODEL_STATE[cell_name]
                kind = "clock gate latches" if width == 1 else "SRAM output registers"
            else:
                cell = cells.get(cell_name)
                if cell is None or cell["kind"] not in ("scan_flop", "sequential", "clock_gate"):
                    continue
                if cell["kind"] == "clock_gate":
                    raise CheckError(f"{cell_name} is a clock gate without a model in tb/models")
                storage = cell["ff"] or cell["latch"]
                if storage is None:
                    raise CheckError(f"{cell_name} has no ff or latch group to read its state from")
                member, width = storage["states"][0], 1
                kind = "flip-flops"
            counts[kind] += 1
            elements.append((reference(path, instance, member), width, f"{label}{readable(instance)}", member))

    visit(modules["gru_top"], "dut", "")
    slices = [instance for cell_name, instance, _ in modules["gru_top"].instances if cell_name == "gru_slice"]
    if sorted(slices) != sorted(SLICE_INSTANCES):
        raise CheckError(f"the top holds slices {', '.join(slices)}, expected {', '.join(SLICE_INSTANCES)}")
    for instance in SLICE_INSTANCES:
        visit(modules["gru_slice"], f"dut.{instance}", f"{instance}/")
    memories = [(instance, sram) for instance in SLICE_INSTANCES
                for cell_name, sram, _ in modules["gru_slice"].instances if cell_name == "fakeram_256x128"]
    return elements, counts, memories


# Fill a return beat with rows that the slice accepts: one row, or two in different banks
def legal_beat(generator):
    beat = generator.getrandbits(256)
    first = generator.randrange(4096)
    second = first ^ 0b100 if generator.random() < 0.5 else first
    for descriptor in range(4):
        row = first if descriptor < 2 else second
        head = descriptor == 0 or (descriptor == 2 and second != first)
        fields = generator.getrandbits(20) | row << 20 | 1 << 32 | int(head) << 33
        beat |= fields << (256 + 34 * descriptor)
    return beat


def functional_value(name, width, generator):
    if name.endswith("_beat") and generator.random() < 0.5:
        return legal_beat(generator)
    if name == "apb_addr" and generator.random() < 0.5:
        return generator.randrange(16) << 2
    return generator.getrandbits(width)


def write_hex(path, values, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_bench(path, top, inputs, outputs, input_bits, output_bits, elements, state_bits, memories):
    lines = ["// Functional-mode scan input bench", "", "`timescale 1ns/1ps", "",
             "module scan_func_top_tb;", "",
             f"    localparam int INPUT_BITS = {input_bits};",
             f"    localparam int OUTPUT_BITS = {output_bits};",
             f"    localparam int STATE_BITS = {state_bits};",
             f"    localparam int SCAN_BITS = {SCAN_BITS};",
             f"    localparam int RESET_CYCLES = {RESET_CYCLES};",
             "    localparam int MAX_CYCLES = 16384;", "",
             "    logic clk = 1'b0;", "    logic pclk = 1'b0;", "    logic rst_n = 1'b0;",
             "    logic presetn = 1'b0;", "    logic scan_en = 1'b0;",
             "    logic [INPUT_BITS-1:0] functional = '0;", "    logic [SCAN_BITS-1:0] scan_in = '0;",
             "    logic [INPUT_BITS-1:0] functional_stimulus [0:MAX_CYCLES-1];",
             "    logic [SCAN_BITS-1:0] scan_stimulus [0:MAX_CYCLES-1];",
             "    wire [OUTPUT_BITS-1:0] outputs;", "    wire [STATE_BITS-1:0] state;",
             "    string functional_file;", "    string scan_file;", "    int scan_enable;", "    int cycles;", ""]

    # Connect the top
    connections = [f"        .{name}({name})" for name in CLOCKS + RESETS]
    connections.append("        .test_mode(1'b0)")
    connections.append("        .scan_en(scan_en)")
    connections.append("        .scan_in(scan_in)")
    for name, offset, width in inputs:
        connections.append(f"        .{name}(functional[{offset + width - 1}:{offset}])")
    for name, offset, width in outputs:
        connections.append(f"        .{name}(outputs[{offset + width - 1}:{offset}])")
    lines += [f"    {top} dut (", ",\n".join(connections), "    );", ""]

    # Gather the state
    lines.append("    // Flip-flops, clock gate latches and SRAM output registers")
    offset = 0
    for target, width, _, _ in elements:
        lines.append(f"    assign state[{offset + width - 1}:{offset}] = {target};")
        offset += width
    lines.append("")

    # Run pclk at 10 ns, its edges away from those of clk
    lines += ["    initial begin", "        #0.3;", "        forever begin", "            #5 pclk = ~pclk;",
              "        end", "    end", ""]

    # Apply inputs at each falling clk edge, print outputs and state before each rising one
    lines += ["    initial begin",
              "        if (!$value$plusargs(\"functional=%s\", functional_file) ||",
              "            !$value$plusargs(\"scan=%s\", scan_file) ||",
              "            !$value$plusargs(\"scan_en=%d\", scan_enable) ||",
              "            !$value$plusargs(\"cycles=%d\", cycles)) begin",
              "            $display(\"scan_func_tb: FAIL give +functional=FILE +scan=FILE +scan_en=N +cycles=N\");",
              "            $fatal(1);", "        end",
              "        if (cycles > MAX_CYCLES) begin",
              "            $display(\"scan_func_tb: FAIL %0d cycles is more than %0d\", cycles, MAX_CYCLES);",
              "            $fatal(1);", "        end",
              "        $readmemh(functional_file, functional_stimulus, 0, cycles - 1);",
              "        $readmemh(scan_file, scan_stimulus, 0, cycles - 1);",
              "        scan_en = scan_enable[0];",
              "        for (int cycle = 0; cycle < cycles; cycle++) begin",
              "            functional = functional_stimulus[cycle];",
              "            scan_in = scan_stimulus[cycle];",
              "            rst_n = cycle >= RESET_CYCLES;",
              "            presetn = cycle >= RESET_CYCLES;",
              "            #0.5;",
              *print_lines("out", "outputs", output_bits),
              *print_lines("state", "state", state_bits),
              "            #0.125;", "            clk = 1'b1;", "            #0.625;", "            clk = 1'b0;",
              "            if (cycle % 200 == 199) begin",
              "                $display(\"scan_func_tb: %0d of %0d cycles\", cycle + 1, cycles);",
              "            end", "        end"]

    # Print the SRAM contents once at the end
    for index, (instance, sram) in enumerate(memories):
        target = reference(f"dut.{instance}", sram, "mem[word]")
        lines += [f"        for (int word = 0; word < {SRAM_WORDS}; word++) begin",
                  f"            $display(\"memory {index} %0d %h\", word, {target});", "        end"]
    lines += ["        $display(\"scan_func_tb: done\");", "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def pieces(width):
    return [(low, min(low + PRINT_BITS, width) - 1) for low in range(0, width, PRINT_BITS)]


def print_lines(kind, vector, width):
    return [f"            $display(\"{kind} %0d {low} %h\", cycle, {vector}[{high}:{low}]);"
            for low, high in pieces(width)]


# Collect the printed outputs, state and SRAM words of one run
def read_run(lines, cycles, widths):
    found = {"out": {}, "state": {}, "memory": {}}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] in ("out", "state"):
            found[words[0]][(int(words[1]), int(words[2]))] = words[3]
        elif len(words) == 4 and words[0] == "memory":
            found["memory"][(int(words[1]), int(words[2]))] = words[3]
    for kind, width in widths.items():
        missing = [(cycle, low) for cycle in range(cycles) for low, _ in pieces(width) if (cycle, low) not in found[kind]]
        if missing:
            raise CheckError(f"the bench printed no {kind} line for {len(missing)} pieces, first in cycle {missing[0][0]}")
    if "scan_func_tb: done" not in lines:
        raise CheckError("the bench stopped before its end")
    return found


def bits_of(text, width):
    digits = {f"{value:x}": f"{value:04b}" for value in range(16)}
    expanded = "".join(digits.get(character.lower(), character * 4) for character in text)
    return expanded[-width:][::-1]


# Count the state bits that change at least once after the reset, a measure of what the stimulus reaches
def active_bits(run, cycles, width):
    count = 0
    for low, _ in pieces(width):
        changed = 0
        for cycle in range(RESET_CYCLES + 1, cycles):
            try:
                changed |= int(run[(cycle, low)], 16) ^ int(run[(cycle - 1, low)], 16)
            except ValueError:
                continue
        count += bin(changed).count("1")
    return count


# Find the bits that differ between the two runs in one cycle
def differing(first, second, cycle, width):
    found = []
    for low, high in pieces(width):
        a, b = first[(cycle, low)], second[(cycle, low)]
        if a != b:
            size = high - low + 1
            found += [low + index for index, pair in enumerate(zip(bits_of(a, size), bits_of(b, size))) if pair[0] != pair[1]]
    return found


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run the final top netlist in mode func twice, with scan_in held at 0 and with scan_in "
                    "at random, and require every output and state bit to agree in every cycle.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stimulus and of the initial state, 1 or more")
    parser.add_argument("--cycles", type=int, default=1000, help="clk cycles, the first 80 in reset")
    parser.add_argument("--scan-en", type=int, choices=(0, 1), default=0,
                        help="1 only to see the check fail when the scan inputs are captured")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each build and run")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    scan_shift.TOOL = "scan_func"
    try:
        return check(arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        cause = error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        print(f"scan_func: FAIL could not run: {cause}")
        return 1


def check(arguments):
    if arguments.seed < 1:
        raise CheckError("the seed must be 1 or more, because Verilator draws a fresh initial state for 0")
    if arguments.cycles <= RESET_CYCLES:
        raise CheckError(f"give more than the {RESET_CYCLES} reset cycles")
    os.makedirs(arguments.work, exist_ok=True)
    netlists = [("gru_slice", arguments.slice_netlist), ("gru_top", arguments.top_netlist)]
    modules, cells, model_path, project_models, _ = read_design(arguments, netlists)
    top = modules["gru_top"]

    # Split the top ports into held, clock, reset, functional inputs and outputs
    inputs, outputs = [], []
    input_bits = output_bits = 0
    for name in top.ports:
        direction = top.directions.get(name)
        width = port_width(top, name)
        if direction == "output":
            outputs.append((name, output_bits, width))
            output_bits += width
        elif direction != "input":
            raise CheckError(f"port {name} is {direction}, which the bench does not drive")
        elif name not in CLOCKS + RESETS + HELD:
            inputs.append((name, input_bits, width))
            input_bits += width
    if port_width(top, "scan_in") != SCAN_BITS:
        raise CheckError(f"scan_in has {port_width(top, 'scan_in')} bits, expected {SCAN_BITS}")
    output_names = [f"{name}[{bit}]" if width > 1 else name
                    for name, _, width in outputs for bit in range(width)]

    # List the state to compare
    elements, counts, memories = state_elements(modules, cells, project_models)
    state_names = [name if width == 1 else f"{name}.{member}[{bit}]"
                   for _, width, name, member in elements for bit in range(width)]
    state_bits = len(state_names)
    progress("comparing " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
             + f" ({state_bits} state bits), {output_bits} output bits and {len(memories)} SRAM macros")

    # Write the stimulus: one functional sequence, and scan_in held at 0 or at random
    generator = random.Random(arguments.seed)
    functional = []
    for _ in range(arguments.cycles):
        value = 0
        for name, offset, width in inputs:
            value |= functional_value(name, width, generator) << offset
        functional.append(value)
    scan_generator = random.Random(f"scan_in {arguments.seed}")
    scan_patterns = {"zero": [0] * arguments.cycles,
                     "random": [scan_generator.getrandbits(SCAN_BITS) for _ in range(arguments.cycles)]}
    functional_path = os.path.join(arguments.work, "functional.hex")
    write_hex(functional_path, functional, input_bits)
    for label, values in scan_patterns.items():
        write_hex(os.path.join(arguments.work, f"scan_{label}.hex"), values, SCAN_BITS)

    # Build the bench
    bench_path = os.path.join(arguments.work, "scan_func_top_tb.sv")
    write_bench(bench_path, top.name, inputs, outputs, input_bits, output_bits, elements, state_bits, memories)
    sources = [model_path] + sorted(set(project_models.values()))
    sources += [arguments.slice_netlist, arguments.top_netlist, bench_path]
    progress(f"building the bench on {arguments.simulator}")
    # Compile without optimization, which halves the build of the whole netlist, while the run stays short
    command = build_bench(arguments, sources, "scan_func_top_tb", arguments.timeout, arguments.jobs, ["-O0"])

    # Run it twice from the same seed, so from the same initial state
    runs = {}
    for label in scan_patterns:
        progress(f"running {arguments.cycles} cycles with scan_en = {arguments.scan_en}, scan_in {label}, "
                 f"seed {arguments.seed}")
        plusargs = [f"+functional={functional_path}", f"+scan={os.path.join(arguments.work, f'scan_{label}.hex')}",
                    f"+scan_en={arguments.scan_en}", f"+cycles={arguments.cycles}"]
        lines = run_command(command + plusargs, os.path.join(arguments.work, f"simulation_{label}.log"),
                            arguments.timeout, lambda line: line.startswith("scan_func_tb"))
        runs[label] = read_run(lines, arguments.cycles, {"out": output_bits, "state": state_bits})
    quiet, noisy = runs["zero"], runs["random"]
    ones = sum(bits_of(quiet["state"][(0, low)], high - low + 1).count("1") for low, high in pieces(state_bits))
    progress(f"initial state: {ones} of {state_bits} state bits at 1")
    active = active_bits(quiet["state"], arguments.cycles, state_bits)
    progress(f"{active} of {state_bits} state bits change after the reset")
    if not active:
        raise CheckError("no state bit changes after the reset, so the runs show nothing")

    # Compare every cycle
    failures = []
    first_cycle = None
    state_seen, output_seen = set(), set()
    for cycle in range(arguments.cycles):
        state_differs = differing(quiet["state"], noisy["state"], cycle, state_bits)
        output_differs = differing(quiet["out"], noisy["out"], cycle, output_bits)
        if (state_differs or output_differs) and first_cycle is None:
            first_cycle = cycle
            names = [state_names[index] for index in state_differs[:4]]
            names += [output_names[index] for index in output_differs[:4]]
            progress(f"cycle {cycle}: first difference, at {', '.join(names)}")
        state_seen.update(state_differs)
        output_seen.update(output_differs)
    if state_seen or output_seen:
        failures.append(f"{len(state_seen)} state bits and {len(output_seen)} output bits differ between the runs, "
                        f"first in cycle {first_cycle}")
    memory_differs = [key for key in quiet["memory"] if noisy["memory"].get(key) != quiet["memory"][key]]
    if len(quiet["memory"]) != len(memories) * SRAM_WORDS:
        failures.append(f"the bench printed {len(quiet['memory'])} SRAM words, expected {len(memories) * SRAM_WORDS}")
    if memory_differs:
        macro, word = memory_differs[0]
        instance, sram = memories[macro]
        failures.append(f"{len(memory_differs)} SRAM words differ at the end, first {instance}/{readable(sram)} "
                        f"word {word}")

    # Report
    compared = (f"{state_bits} state bits ({counts['flip-flops']} flip-flops) and {output_bits} output bits "
                f"in each of {arguments.cycles} cycles, and {len(memories) * SRAM_WORDS} SRAM words at the end")
    for failure in failures:
        print(f"scan_func: FAIL {failure}")
    if failures:
        print(f"scan_func: FAIL with scan_en = {arguments.scan_en}, scan_in changed the design (compared {compared})")
        return 1
    print(f"scan_func: PASS with scan_en = {arguments.scan_en}, scan_in changed nothing (compared {compared})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
