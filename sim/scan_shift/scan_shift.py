#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

# Import the model writer without leaving bytecode in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cells  # noqa: E402

MARGIN = 256
SEARCH = 1024


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_ports(netlists, top):
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            continue
        ports = {}
        for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                     match.group(2), re.M):
            width = int(high) - int(low) + 1 if high else 1
            ports[name] = (direction, width)
        return ports
    fail(f"no module {top} in {', '.join(netlists)}")


# Read a chain report, whose chains start at bit FIRST of the ports when it
# is given as FIRST=PATH, as for a block's chains that pass through the top
def read_chain_report(argument):
    first, path = argument.split("=", 1) if "=" in argument else ("0", argument)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            index = int(first) + int(re.search(r"\[(\d+)\]", fields[1]).group(1))
            if index in lengths:
                fail(f"chain {index} is listed twice")
            lengths[index] = len(fields) - 3
    return lengths


def write_bench(path, top, ports, clocks, chains, cycles, pattern_file):
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines += ["", f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];", "  int cycle;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines.append('      $display("shift %0d %b %b", cycle, pattern[cycle], scan_out);')
    lines.append(f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];")
    lines.append("      if (cycle % 200 == 199) $display(\"progress %0d\", cycle + 1);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def matches(inputs, outputs, chain, source, delay, polarity, cycles):
    for cycle in range(delay, cycles):
        bit = outputs[cycle][chain]
        if bit not in "01" or int(bit) != inputs[cycle - delay][source] ^ polarity:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="scan netlist, repeat for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append",
                        help="[FIRST=]chain report: index, scan_in, registers in shift order, scan_out")
    parser.add_argument("--clock", action="append", help="clock port, default every input named *clk")
    parser.add_argument("--model", action="append", default=["rtl/fakeregfile_128x64.sv", "rtl/fakeregfile_64x64.sv"])
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delay", type=float, default=0.01,
                        help="delay of flop outputs in ns, at least the models' precision of 10 ps")
    parser.add_argument("--out", default="build/verif/scan_shift")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Find the ports and chains
    ports = read_ports(args.netlist, args.top)
    if "scan_en" not in ports or "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan_en, scan_in and scan_out ports")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        fail("scan_in and scan_out differ in width")
    clocks = args.clock or [name for name, (direction, _) in ports.items() if direction == "input" and name.endswith("clk")]
    lengths = None
    if args.chains:
        lengths = {}
        for argument in args.chains:
            report = read_chain_report(argument)
            if set(report) & set(lengths):
                fail(f"chain report {argument} lists chains that another report lists")
            lengths.update(report)
        if sorted(lengths) != list(range(chains)):
            fail(f"chain reports list chains {sorted(lengths)}, not 0 to {chains - 1}")
    cycles = (max(lengths.values()) if lengths else SEARCH) + MARGIN
    print(f"scan_shift: {args.top}, {chains} chains, clocks {' '.join(clocks)}, {cycles} shift cycles")

    # Draw the pattern
    generator = random.Random(args.seed)
    inputs = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for row in inputs:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Check that the kit's models cover every cell
    models = os.path.join(args.out, "cells.v")
    if cells.prepare(models, args.netlist, args.model, args.delay, "scan_shift"):
        fail("the cell models could not be prepared")

    # Compile and shift
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, clocks, chains, cycles, pattern_file)
    start = time.time()
    image = os.path.join(args.out, "scan_shift.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + args.netlist
                                + args.model + [models], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"compilation failed, see {compile_log}")
    print(f"scan_shift: compiled in {time.time() - start:.0f} s")

    start = time.time()
    outputs = []
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", image], stdout=subprocess.PIPE, text=True)
    for line in process.stdout:
        fields = line.split()
        if fields[:1] == ["shift"]:
            outputs.append(fields[3][::-1].lower())
        elif fields[:1] == ["progress"]:
            print(f"scan_shift: {fields[1]} of {cycles} cycles shifted")
    process.wait()
    if process.returncode != 0 or len(outputs) != cycles:
        fail(f"simulation ended after {len(outputs)} of {cycles} cycles")
    print(f"scan_shift: simulated in {time.time() - start:.0f} s")

    # Check every scan output against its own input. Each SDFH stores the
    # complement of its scan input, so a chain of L registers inverts when L is odd.
    failures = 0
    for chain in range(chains):
        if lengths is not None:
            length = lengths[chain]
            if length < 1:
                print(f"scan_shift: chain {chain} lists no register")
                failures += 1
                continue
            if matches(inputs, outputs, chain, chain, length - 1, length % 2, cycles):
                status = "ok" if length <= args.max_length else f"over {args.max_length}"
            else:
                status = "broken"
                for source in range(chains):
                    for polarity in (0, 1):
                        if source != chain and matches(inputs, outputs, chain, source, length - 1, polarity, cycles):
                            status = f"broken, it carries the pattern of scan_in[{source}]"
        else:
            found = [(delay + 1, polarity) for delay in range(SEARCH) for polarity in (0, 1)
                     if matches(inputs, outputs, chain, chain, delay, polarity, cycles)]
            if not found:
                length = "unknown"
                status = f"broken, no length up to {SEARCH} repeats scan_in[{chain}]"
                for source in range(chains):
                    for delay in range(SEARCH):
                        for polarity in (0, 1):
                            if source != chain and matches(inputs, outputs, chain, source, delay, polarity, cycles):
                                status = f"broken, it carries the pattern of scan_in[{source}] after {delay + 1} registers"
            else:
                length, polarity = found[0]
                if polarity != length % 2:
                    status = "inverted once more than its registers"
                elif length > args.max_length:
                    status = f"over {args.max_length}"
                else:
                    status = "ok"
        print(f"scan_shift: chain {chain} length {length}: {status}")
        failures += status != "ok"

    if failures:
        fail(f"{failures} of {chains} chains failed")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
