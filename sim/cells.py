#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import collections
import os
import re
import sys

CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)


def instances(path):
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    return counts, set(MODULE.findall(text))


# Delay the output buffer of every flop and latch. The models switch in zero
# time, so a flop behind a deeper clock branch would otherwise take the new
# value of a flop on a shallower one in the same edge. The clock gates end in
# an and gate, not a buffer, so they keep zero delay.
def delay_outputs(text, delay):
    blocks = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, block in enumerate(blocks):
        if re.search(r"\baltos_(dff|latch)\w*\s*\(", block):
            blocks[index] = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({delay}) (", block, flags=re.M)
    return "".join(blocks)


def write_models(path, delay):
    sources = sorted(name for name in os.listdir(CELLS) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", name))
    sources.append("empty.v")
    text = ""
    for name in sources:
        with open(os.path.join(CELLS, name)) as handle:
            text += handle.read() + "\n"
    if delay:
        text = delay_outputs(text, delay)

    # Copy the RVT models under the LVT and SLVT names. The threshold flavour
    # changes no function, and the shared primitives are guarded.
    flavours = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in ("L", "SL")]
    with open(path, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for copy in [text] + flavours:
            handle.write(copy)
    return set().union(*(MODULE.findall(copy) for copy in [text] + flavours))


def prepare(path, netlists, models, delay=0.0, label="cells"):
    # Refuse a delay below the models' 10 ps precision, which rounds to zero
    if 0 < delay < 0.01:
        print(f"{label}: a flop delay of {delay} ns is below the models' precision of 0.01 ns")
        return True
    modelled = write_models(path, delay)
    used = collections.Counter()
    defined = set()
    for source in netlists + models:
        counts, modules = instances(source)
        if source in netlists:
            used.update(counts)
        defined |= modules
    kit = {name: count for name, count in used.items() if name not in defined}

    # Report the kinds in use by flavour, then any without a model
    flavours = collections.Counter()
    kinds = collections.Counter()
    for name, count in kit.items():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        flavour = FLAVOURS[match.group(1)] if match else "other"
        flavours[flavour] += count
        kinds[flavour] += 1
    for flavour in ("RVT", "LVT", "SLVT", "other"):
        if kinds[flavour]:
            print(f"{label}: {kinds[flavour]} {flavour} cell kinds, {flavours[flavour]} instances in the netlist files")
    missing = sorted(name for name in kit if name not in modelled)
    for name in missing:
        print(f"{label}: no model for {name} ({kit[name]} instances)")
    if not missing:
        print(f"{label}: every kit cell in use has a model")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models and check that they cover a netlist")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="file of other modules, such as macro models")
    parser.add_argument("--delay", type=float, default=0.0, help="delay of sequential outputs, in the time unit")
    parser.add_argument("--label", default="cells")
    args = parser.parse_args()
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            print(f"{args.label}: missing {path}")
            sys.exit(1)
    sys.exit(1 if prepare(args.out, args.netlist, args.model, args.delay, args.label) else 0)


if __name__ == "__main__":
    main()
