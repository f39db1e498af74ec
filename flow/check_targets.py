# Targets beyond sign-off

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import core_utilization  # noqa: E402

STAGES = ("5_place_detail", "6_1_cts", "6_2_route_global", "6_3_route_detail", "6_4_eco", "6_final")
designs = []


def latest_database(level):
    """The database of the level's latest stage, leaving out every stage
    from the first one that is older than the stage before it, since a
    rerun of an earlier stage has outdated it"""
    chosen = None
    for stage in STAGES:
        path = f"build/flow/{level}/{stage}.odb"
        if not os.path.exists(path) or (chosen and os.path.getmtime(path) < os.path.getmtime(chosen)):
            break
        chosen = path
    return chosen or f"build/flow/{level}/{STAGES[-1]}.odb"


def read_block(path):
    if not os.path.exists(path):
        return None
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    # Keep both objects alive, since a freed Tech takes the database with it
    designs.append((tech, design))
    return design.getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def outline(top):
    die = top.getDieArea()
    width = um(die.dx(), top)
    height = um(die.dy(), top)
    ratio = width / height
    low = 1.4 * 0.99
    high = 1.4 * 1.01
    yield (f"outline {width:.3f} x {height:.3f} um, east-west to north-south {ratio:.3f},"
           f" limit {low:.3f} to {high:.3f}", low <= ratio <= high)


def slice_utilization(placed, frozen):
    # The outline is derived at RTL freeze from 53% of the placed slice's
    # cells, taps and macros, so the figure is taken after detailed
    # placement and before clock tree and hold repair add cells. A row of
    # the slice's height moves it by 0.3 points, and 1 point is allowed.
    value = core_utilization(placed)
    text = f"slice utilization {value:.1f}% at placement, target 53% within 1 point"
    if frozen:
        yield text, abs(value - 53.0) <= 1.0
    else:
        yield text + ", information until RTL freeze fixes the outline", None


def channels(top):
    slices = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "aau_slice"),
                    key=lambda inst: inst.getBBox().yMin())
    if len(slices) != 4:
        yield f"{len(slices)} slices in the top, expected 4", False
        return
    for lower, upper in zip(slices, slices[1:]):
        width = um(upper.getBBox().yMin() - lower.getBBox().yMax(), top)
        yield (f"channel between {lower.getName()} and {upper.getName()} {width:.3f} um, limit 12 um",
               0 <= width <= 12.0)


def band_box(block):
    """The feedthrough band: the floorplan's box of each station fence, which
    the routing stage flanks with a box on either side"""
    boxes = []
    for name in ("south_station", "north_station"):
        region = block.findRegion(name)
        if region is None or not region.getBoundaries():
            return None
        by_x = sorted(region.getBoundaries(), key=lambda box: box.xMin())
        middle = by_x[len(by_x) // 2]
        boxes.append((middle.xMin(), middle.yMin(), middle.xMax(), middle.yMax()))
    return (max(box[0] for box in boxes), min(box[1] for box in boxes),
            min(box[2] for box in boxes), max(box[3] for box in boxes))


def slvt_share(block, level):
    counts = {"SL": 0, "L": 0, "R": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        flavour = name.rsplit("_", 1)[-1]
        if flavour in counts:
            counts[flavour] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    yield f"SLVT in {level} {counts['SL']} of {cells} cells ({share:.1f}%), limit 25%", cells > 0 and share <= 25.0


def supply_layers(top):
    nets = [net for net in top.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        yield "no supply net in the top", False
    for net in nets:
        straps = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    name = box.getTechLayer().getName()
                    straps[name] = straps.get(name, 0) + 1
        found = ", ".join(f"{straps.get(layer, 0)} on {layer}" for layer in ("M8", "M9"))
        yield f"{net.getName()} straps {found}, required on M8 and M9", bool(straps.get("M8") and straps.get("M9"))


def pin_rows(top):
    """Port, edge, layer and position along the edge of every signal port"""
    die = top.getDieArea()
    rows = []
    for bterm in top.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        pin = bterm.getBPins()[0]
        box = pin.getBBox()
        layer = pin.getBoxes()[0].getTechLayer().getName()
        if box.xMin() == die.xMin():
            edge, position = "west", (box.yMin() + box.yMax()) / 2
        elif box.xMax() == die.xMax():
            edge, position = "east", (box.yMin() + box.yMax()) / 2
        elif box.yMin() == die.yMin():
            edge, position = "south", (box.xMin() + box.xMax()) / 2
        elif box.yMax() == die.yMax():
            edge, position = "north", (box.xMin() + box.xMax()) / 2
        else:
            edge, position = "none", 0
        rows.append((bterm.getName(), edge, layer, um(position, top)))
    return rows


def write_table(path, title, rows):
    with open(path, "w") as table:
        table.write(f"# {title}, written by flow/check_targets.py\n")
        table.write(f"{'port':<24} {'edge':<6} {'layer':<6} {'position (um)':>13}\n")
        for port, edge, layer, position in rows:
            if port.startswith("#"):
                table.write(f"{port}\n")
            else:
                table.write(f"{port:<24} {edge:<6} {layer:<6} {position:>13.3f}\n")


def bit_key(name):
    bus, _, bit = name.partition("[")
    return bus, int(bit.rstrip("]") or 0)


def in_bit_order(rows):
    """Each bus in one run, its bits rising along the edge"""
    keys = [bit_key(row[0]) for row in rows]
    runs = [bus for index, (bus, _) in enumerate(keys) if index == 0 or keys[index - 1][0] != bus]
    rising = all(first[1] < second[1] for first, second in zip(keys, keys[1:]) if first[0] == second[0])
    return len(runs) == len(set(runs)) and rising


def pin_orders(top, out_dir):
    rows = pin_rows(top)
    by_edge = {edge: sorted((row for row in rows if row[1] == edge), key=lambda row: row[3])
               for edge in ("west", "east", "south", "north")}

    # Check the interfaces' ports against their edges
    for edge, pattern in (("west", r"^(d2d_|core_clk$|core_rst_n$)"), ("east", r"^l2_")):
        wanted = {row[0] for row in rows if re.search(pattern, row[0])}
        placed = {row[0] for row in by_edge[edge] if row[0] in wanted}
        yield f"{edge} pin order holds {len(placed)} of {len(wanted)} ports", bool(wanted) and placed == wanted

    # Check each L2 pin level with its slice's pin, so that the east table
    # serves every slice
    level = 0
    east = [row for row in by_edge["east"] if re.match(r"^l2_s\d+_", row[0])]
    for port, _, _, position in east:
        index, name = re.match(r"^l2_s(\d+)_(.*)$", port).groups()
        inst = top.findInst(f"u_slice{index}")
        iterm = inst.findITerm(f"l2_{name}") if inst is not None else None
        if iterm is not None and abs(um((iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2, top) - position) < 0.001:
            level += 1
    yield f"L2 pins level with their slice's pin {level} of {len(east)}", bool(east) and level == len(east)

    # Check the feedthrough in bit order on the south edge and each output
    # above its input on the north edge
    south = [row for row in by_edge["south"] if row[0].startswith("ft_in_")]
    north = [row for row in by_edge["north"] if row[0].startswith("ft_out_")]
    in_order = in_bit_order(south)
    matched = sum(1 for low, high in zip(south, north)
                  if low[0].replace("ft_in_", "") == high[0].replace("ft_out_", "") and abs(low[3] - high[3]) < 0.001)
    yield f"feedthrough inputs in bit order west to east: {'yes' if in_order else 'no'}", bool(south) and in_order
    yield (f"feedthrough outputs over their inputs {matched} of {len(south)} bits, {len(north)} outputs",
           bool(south) and matched == len(south) == len(north))
    band = band_box(top)
    if band is None:
        yield "feedthrough band: no station regions in the top", False
    else:
        low, high = um(band[0], top), um(band[2], top)
        inside = sum(1 for row in south + north if low <= row[3] <= high)
        total = len(south) + len(north)
        yield (f"feedthrough pins inside the band from {low:.3f} to {high:.3f} um {inside} of {total}",
               bool(south) and inside == total)

    # Write the tables for the neighbouring teams
    if out_dir is None:
        return
    os.makedirs(out_dir, exist_ok=True)
    west_rows = by_edge["west"]
    east_rows = []
    group = None
    for row in by_edge["east"]:
        match = re.match(r"^l2_s(\d+)_", row[0])
        current = f"u_slice{match.group(1)}" if match else "all slices"
        if current != group:
            east_rows.append((f"# {current}", "", "", 0))
            group = current
        east_rows.append(row)
    tables = {
        "pins_west.txt": ("West pins of aau_top, south to north", west_rows),
        "pins_east.txt": ("East pins of aau_top by slice, south to north", east_rows),
        "pins_feedthrough.txt": ("Feedthrough pins of aau_top, south edge then north edge, west to east",
                                 south + north),
    }
    for name, (title, table_rows) in tables.items():
        write_table(os.path.join(out_dir, name), title, table_rows)
    print(f"check_targets: pin orders written to {out_dir}: "
          + ", ".join(f"{name} ({sum(1 for row in table[1] if not row[0].startswith('#'))} pins)"
                      for name, table in tables.items()))


def ir_rails(path):
    """Drop of each rail in percent from a sign-off report, or None when its
    IR check did not run"""
    if not os.path.exists(path):
        return None
    with open(path) as report_file:
        report = json.load(report_file)
    result = report.get("checks", {}).get("ir", {})
    if result.get("status") not in ("pass", "fail", "open"):
        return None
    rails = {}
    for item in result.get("items", []):
        rail = re.match(r"^drop/(\S+)$", item.get("name", ""))
        value = re.match(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)", item.get("text", ""))
        if rail and value:
            rails[rail.group(1)] = float(value.group(1))
    if not rails and "ir_drop_pct" in report.get("figures", {}):
        rails["worst rail"] = float(report["figures"]["ir_drop_pct"])
    return rails or None


def ir_split(signoff_dir):
    # Sign-off holds each level to its own share, and the drops of the two
    # levels add on each rail
    drops = {}
    for level, share in (("aau_slice", 1.0), ("aau_top", 2.0)):
        path = os.path.join(signoff_dir, level, "report.json")
        drops[level] = ir_rails(path)
        if drops[level] is None:
            yield f"IR drop of {level} not run ({path} holds no IR result)", False
        else:
            figures = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(drops[level].items()))
            yield f"IR drop of {level} {figures}, share {share:.1f}% judged by sign-off", None
    if None in drops.values():
        return
    slice_drops = drops["aau_slice"]
    top_drops = drops["aau_top"]
    if set(slice_drops) != set(top_drops):
        slice_drops = {"worst rail": max(slice_drops.values())}
        top_drops = {"worst rail": max(top_drops.values())}
    for rail in sorted(slice_drops):
        total = slice_drops[rail] + top_drops[rail]
        yield f"IR drop of {rail} in both levels {total:.2f}%, limit 3.0%", total <= 3.0


def measure(databases, settings, quiet=False):
    """Return (item, text, verdict) for every target, verdict None for
    information"""
    results = []

    def note(item, text, verdict):
        results.append((item, text, verdict))
        if not quiet:
            print(f"check_targets: {({True: 'pass', False: 'FAIL', None: 'info'})[verdict]} {text}")

    def run(item, database, function, *arguments):
        if databases[database] is None:
            note(item, f"{item}: no {database} database", False)
            return
        for text, verdict in function(databases[database], *arguments):
            note(item, text, verdict)

    run("outline", "top", outline)
    run("utilization", "placed", slice_utilization, settings["frozen"])
    run("channels", "top", channels)
    run("slvt", "slice", slvt_share, "aau_slice")
    run("slvt", "top", slvt_share, "aau_top")
    run("supply", "top", supply_layers)
    note("layers", "signal layers are judged by sign-off's routing check (M6 in the slice, M7 in the top)", None)
    run("pins", "top", pin_orders, settings["out_dir"])
    for text, verdict in ir_split(settings["signoff_dir"]):
        note("ir", text, verdict)
    return results


def plant_utilization(databases, settings):
    settings["frozen"] = True
    placed = databases["placed"]
    master = placed.getDataBase().findMaster("fakeregfile_128x64")
    copies = 0
    while abs(core_utilization(placed) - 53.0) <= 1.0:
        odb.dbInst_create(placed, master, f"planted_macro{copies}")
        copies += 1


def plant_channel(databases, settings):
    inst = databases["top"].findInst("u_slice3")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + 8 * databases["top"].getDbUnitsPerMicron())


def plant_slvt(databases, settings):
    block = databases["slice"]
    database = block.getDataBase()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_L")
             and not inst.getMaster().getName().startswith("TAPCELL")]
    for inst in cells[:len(cells) * 4 // 10]:
        faster = database.findMaster(inst.getMaster().getName()[:-2] + "_SL")
        if faster is not None:
            inst.swapMaster(faster)


def plant_supply(databases, settings):
    net = databases["top"].findNet("VDD")
    for swire in list(net.getSWires()):
        for box in list(swire.getWires()):
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                odb.dbSBox_destroy(box)


def swap_pins(block, first, second):
    boxes = [block.findBTerm(name).getBPins()[0].getBoxes()[0] for name in (first, second)]
    rects = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
    for name, box, rect in zip((first, second), boxes, reversed(rects)):
        pin = block.findBTerm(name).getBPins()[0]
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, *rect)


def plant_feedthrough(databases, settings):
    swap_pins(databases["top"], "ft_out_data[3]", "ft_out_data[4]")


def plant_band(databases, settings):
    top = databases["top"]
    for name in ("ft_in_data[0]", "ft_out_data[0]"):
        pin = top.findBTerm(name).getBPins()[0]
        box = pin.getBoxes()[0]
        rect = (box.getTechLayer(), box.xMin() - 60 * top.getDbUnitsPerMicron(), box.yMin(),
                box.xMax() - 60 * top.getDbUnitsPerMicron(), box.yMax())
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, *rect)


def plant_east(databases, settings):
    swap_pins(databases["top"], "l2_s1_rd_valid", "l2_s2_rd_valid")


def plant_outline(databases, settings):
    top = databases["top"]
    die = top.getDieArea()
    top.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy() * 3 // 2, die.yMax()))


def plant_turned(databases, settings):
    top = databases["top"]
    die = top.getDieArea()
    top.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy(), die.yMin() + die.dx()))


def plant_ir(databases, settings):
    settings["signoff_dir"] = os.path.join(settings["scratch"], "signoff")
    for level, drop in (("aau_slice", 1.2), ("aau_top", 1.9)):
        folder = os.path.join(settings["signoff_dir"], level)
        os.makedirs(folder, exist_ok=True)
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.5g} % (at most 2)"}
                 for rail in ("VDD", "VSS")]
        report = {"figures": {"ir_drop_pct": drop},
                  "checks": {"ir": {"status": "pass", "items": items, "figures": {"ir_drop_pct": {"value": drop}}}}}
        with open(os.path.join(folder, "report.json"), "w") as report_file:
            json.dump(report, report_file)


# Target, database that the fault changes, description and planting
FAULTS = [
    ("outline", "top", "outline widened to 1.5:1", plant_outline),
    ("outline", "top", "outline turned north-south", plant_turned),
    ("utilization", "placed", "outline frozen with the slice off 53%", plant_utilization),
    ("channels", "top", "u_slice3 moved 8 um north", plant_channel),
    ("slvt", "slice", "40% of the slice's LVT cells swapped to SLVT", plant_slvt),
    ("supply", "top", "VDD straps on M9 removed", plant_supply),
    ("pins", "top", "two feedthrough outputs swapped", plant_feedthrough),
    ("pins", "top", "feedthrough bit 0 moved 60 um west at both edges", plant_band),
    ("pins", "top", "L2 pins of two slices swapped", plant_east),
    ("ir", None, "IR figures of 1.2% and 1.9%", plant_ir),
]


def main():
    top_odb = os.environ.get("TOP_ODB") or latest_database("aau_top")
    slice_odb = os.environ.get("SLICE_ODB") or latest_database("aau_slice")
    placed_odb = os.environ.get("SLICE_PLACED_ODB") or "build/flow/aau_slice/5_place_detail.odb"
    settings = {
        "frozen": os.environ.get("RTL_FROZEN", "0") == "1",
        "out_dir": os.environ.get("OUT_DIR") or os.path.join(os.path.dirname(top_odb), "reports"),
        "signoff_dir": os.environ.get("SIGNOFF_DIR") or "build/signoff",
    }

    # Read the databases, and measure every target
    paths = {"top": top_odb, "slice": slice_odb, "placed": placed_odb}
    for name, path in paths.items():
        print(f"check_targets: {name} database {path}" + ("" if os.path.exists(path) else " is missing"))
    databases = {name: read_block(path) for name, path in paths.items()}
    results = measure(databases, settings)
    failures = [text for _, text, verdict in results if verdict is False]
    if failures:
        print(f"check_targets: {len(failures)} targets missed")
    else:
        print("check_targets: every target is met")

    # Plant each fault in a fresh copy of its database and show that its
    # target then fails where it passed before
    if os.environ.get("SELF_TEST") == "1":
        missed = 0
        for item, changed, description, plant in FAULTS:
            planted_databases = dict(databases)
            if changed is not None:
                planted_databases[changed] = read_block(paths[changed])
            planted = dict(settings, out_dir=None, scratch=os.environ.get("SCRATCH_DIR", "build/targets/self_test"))
            plant(planted_databases, planted)
            results = measure(planted_databases, planted, quiet=True)
            caught = [text for name, text, verdict in results if name == item and verdict is False
                      and text not in failures]
            print(f"check_targets: planted '{description}': {'caught' if caught else 'MISSED'}"
                  + (f" ({caught[0]})" if caught else ""))
            missed += not caught
        if missed:
            print(f"check_targets: {missed} planted faults were missed")
            sys.exit(1)
        print("check_targets: every planted fault was caught")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
