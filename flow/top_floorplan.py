# Top slices, macros, pins and regions

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top_floorplan.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out_dir = os.environ["OUT_DIR"]


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap(value, pitch, origin=0):
    return origin + int(round((value - origin) / pitch)) * pitch


site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
die = block.getDieArea()
core = block.getCoreArea()
m4 = tech.getDB().getTech().findLayer("M4")
m5 = tech.getDB().getTech().findLayer("M5")
m4_tracks = sorted(block.findTrackGrid(m4).getGridY())
m5_tracks = sorted(block.findTrackGrid(m5).getGridX())
m4_pitch = m4_tracks[1] - m4_tracks[0]

# Stack the slices from the south, R0 and fixed, each reaching to the east
# margin. Their M4 pins must land on the top's M4 tracks, so the first slice
# and the slice pitch are snapped to the track grid rather than to rows.
slices = []
for index in range(4):
    inst = block.findInst(f"u_slice{index}")
    if inst is None:
        raise SystemExit(f"floorplan: no instance u_slice{index}")
    slices.append(inst)
slice_master = slices[0].getMaster()
slice_width = slice_master.getWidth()
slice_height = slice_master.getHeight()
strip_rows = int(os.environ["STRIP_ROWS"])
channel_rows = int(os.environ["CHANNEL_ROWS"])
east_margin = snap(to_dbu(float(os.environ["EAST_MARGIN"])), site_width)
slice_x = die.xMax() - east_margin - slice_width
slice_pitch = snap(slice_height + channel_rows * row_height, m4_pitch)
pin_offsets = [(box.yMin() + box.yMax()) // 2 for mterm in slice_master.getMTerms()
               if mterm.getSigType() == "SIGNAL" for mpin in mterm.getMPins()
               for box in mpin.getGeometry() if box.getTechLayer().getName() == "M4"]
first_y = core.yMin() + strip_rows * row_height
first_y = snap(first_y + pin_offsets[0], m4_pitch, m4_tracks[0]) - pin_offsets[0]
for index, inst in enumerate(slices):
    inst.setOrient("R0")
    inst.setLocation(slice_x, first_y + index * slice_pitch)
    inst.setPlacementStatus("FIRM")
track_set = set(m4_tracks)
for inst in slices:
    off_track = [y for y in pin_offsets if inst.getBBox().yMin() + y not in track_set]
    if off_track:
        raise SystemExit(f"floorplan: {len(off_track)} pins of {inst.getName()} miss the M4 tracks")
boxes = [inst.getBBox() for inst in slices]
column_east = boxes[0].xMin()
north_strip = core.yMax() - boxes[3].yMax()
south_strip = boxes[0].yMin() - core.yMin()
channels = [(boxes[index].yMax(), boxes[index + 1].yMin()) for index in range(3)]
print(f"floorplan: column {to_um(column_east):.3f} um wide, east margin {to_um(east_margin):.3f} um")
print(f"floorplan: strips {to_um(south_strip):.3f} and {to_um(north_strip):.3f} um of rows,"
      f" channels {to_um(channels[0][1] - channels[0][0]):.3f} um")
if abs(north_strip - south_strip) > row_height:
    raise SystemExit("floorplan: the north and south strips differ by more than a row")

# Find the top's register files by type and stand them upright on the
# column's east side at mid-height, south to north, pins facing west
macro_gap_x = to_dbu(2.16)
macro_gap_y = to_dbu(1.08)
macro_types = ["fakeregfile_128x64", "fakeregfile_64x64"]
macros = []
for name in macro_types:
    macros += sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name),
                     key=lambda inst: inst.getName())
if len(macros) != 3:
    raise SystemExit(f"floorplan: expected 3 register files in the top, found {len(macros)}")
stack_height = sum(inst.getMaster().getHeight() for inst in macros) + macro_gap_y * (len(macros) - 1)
y = (die.yMin() + die.yMax() - stack_height) // 2
for inst in macros:
    master = inst.getMaster()
    first_pin = min((box.yMin() + box.yMax()) // 2 for mterm in master.getMTerms()
                    if mterm.getSigType() == "SIGNAL" for mpin in mterm.getMPins()
                    for box in mpin.getGeometry())
    x = (column_east - macro_gap_x - master.getWidth()) // site_width * site_width
    y = min(track for track in m4_tracks if track >= y + first_pin) - first_pin
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} R0 at ({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f})"
          f" to ({to_um(box.xMax()):.3f}, {to_um(box.yMax()):.3f})")
    y = box.yMax() + macro_gap_y

# Cut the rows under the slices and macros, with the halo that taps use
halo_x = 1.08
halo_y = 0.54
design.evalTclString(f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}")

# End the feedthrough band BAND_EAST_GAP short of the slices' east edge. Ending
# at the edge, its last links took the M7 tracks beside the east margin's
# strap pair, and 19 of the 20 global-route overflows of the fifth pass lay
# in the gcells over that edge (runs/top_fifth_pass.rst).
band_width = snap(to_dbu(float(os.environ["BAND_WIDTH"])), site_width)
band_gap = snap(to_dbu(float(os.environ["BAND_EAST_GAP"])), site_width)
band_x1 = snap(slice_x + slice_width - band_gap, site_width)
band_x0 = band_x1 - band_width
print(f"floorplan: feedthrough band from {to_um(band_x0):.3f} to {to_um(band_x1):.3f} um")

# Group ports by interface, in edge order
clock_port = "core_clk"
west_south = [r"^d2d_rx_valid$", r"^d2d_rx_flit", r"^d2d_rx_"]
west_north = [r"^core_rst_n$", r"^d2d_tx_valid$", r"^d2d_tx_flit", r"^d2d_tx_", r"^d2d_link_up$"]
south = [r"^ft_in_data", r"^ft_in_ctrl"]
north_band = [r"^ft_out_data", r"^ft_out_ctrl"]
north_column = [r"^scan_in", r"^scan_en$", r"^scan_out", r"^fab_clk$", r"^fab_rst_n$",
                r"^ahb_h(sel|trans|write|size|ready)(\[|$)", r"^ahb_haddr", r"^ahb_hwdata",
                r"^ahb_hreadyout$", r"^ahb_hresp$", r"^ahb_hrdata"]
east = [r"^l2_s\d+_", r"^l2_link_up$"]


def bit_order(bterm):
    name, _, bit = bterm.getName().partition("[")
    return name, int(bit.rstrip("]") or 0)


def pick(patterns, taken):
    group = []
    for pattern in patterns:
        matched = [bterm for bterm in block.getBTerms()
                   if bterm.getName() not in taken and re.search(pattern, bterm.getName())]
        for bterm in sorted(matched, key=bit_order):
            group.append(bterm)
            taken.add(bterm.getName())
    return group


taken = {clock_port}
groups = {
    "west_south": pick(west_south, taken),
    "west_north": pick(west_north, taken),
    "south": pick(south, taken),
    "north_band": pick(north_band, taken),
    "north_column": pick(north_column, taken),
    "east": pick(east, taken),
}
left_over = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getName() not in taken and bterm.getSigType() not in ("POWER", "GROUND")]
if left_over:
    raise SystemExit(f"floorplan: no edge for ports {left_over[:10]}")

# Read the M5 strap pattern of the grid, since pins on the south and north
# edges must stay off the strap columns
design.evalTclString("source flow/top_grid.tcl")
grid = {name: float(design.evalTclString(f"set {name}"))
        for name in ("m5_width", "m5_spacing", "m5_pitch", "m5_offset", "core_x0")}
m5_width = m5.getWidth()
clearance = to_dbu(grid["m5_spacing"])


def on_m5_strap(x):
    period = to_dbu(grid["m5_pitch"])
    phase = (x - to_dbu(grid["core_x0"] + grid["m5_offset"] - grid["m5_width"] / 2)) % period
    pair = to_dbu(2 * grid["m5_width"] + grid["m5_spacing"])
    return phase < pair + clearance + m5_width // 2 or phase > period - clearance - m5_width // 2


# Put pins on tracks, spread evenly over each span
pin_length = to_dbu(0.096)
corner_margin = to_dbu(0.5)
rows = []


def place_pins(bterms, side, low, high, exact=None):
    layer = m4 if side in ("west", "east") else m5
    tracks = m4_tracks if layer is m4 else [x for x in m5_tracks if not on_m5_strap(x)]
    width = layer.getWidth()
    usable = [t for t in tracks if low <= t - width // 2 and t + width // 2 <= high]
    if exact is not None:
        positions = exact
    else:
        if len(usable) < len(bterms):
            raise SystemExit(f"floorplan: {len(bterms)} pins need more than {len(usable)} tracks on the {side} edge")
        step = len(usable) / max(len(bterms), 1)
        positions = [usable[int(index * step + step / 2)] for index in range(len(bterms))]
    for bterm, position in zip(bterms, positions):
        if side == "west":
            box = (die.xMin(), position - width // 2, die.xMin() + pin_length, position + width // 2)
        elif side == "east":
            box = (die.xMax() - pin_length, position - width // 2, die.xMax(), position + width // 2)
        elif side == "south":
            box = (position - width // 2, die.yMin(), position + width // 2, die.yMin() + pin_length)
        else:
            box = (position - width // 2, die.yMax() - pin_length, position + width // 2, die.yMax())
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
        rows.append((side, layer.getName(), position, bterm.getName()))
    return positions


# Put the core clock at the middle of the west edge, ingress below it and
# egress above
middle = (die.yMin() + die.yMax()) // 2
clock_track = min(m4_tracks, key=lambda y: abs(y - middle))
place_pins([block.findBTerm(clock_port)], "west", clock_track, clock_track, exact=[clock_track])
place_pins(groups["west_south"], "west", die.yMin() + corner_margin, clock_track - 2 * m4_pitch)
place_pins(groups["west_north"], "west", clock_track + 2 * m4_pitch, die.yMax() - corner_margin)

# Put each L2 pin level with its slice's pin, so that the wire across the
# margin is straight, and the link status on the middle channel
east_positions = []
link_up = None
for bterm in groups["east"]:
    match = re.match(r"^l2_s(\d+)_(.*)$", bterm.getName())
    if match is None:
        link_up = bterm
        continue
    inst = slices[int(match.group(1))]
    iterm = inst.findITerm("l2_" + match.group(2))
    if iterm is None:
        raise SystemExit(f"floorplan: {inst.getName()} has no pin for {bterm.getName()}")
    pin_box = iterm.getBBox()
    if pin_box.xMax() != inst.getBBox().xMax():
        raise SystemExit(f"floorplan: {iterm.getName()} is not on the slice's east edge")
    east_positions.append((bterm, (pin_box.yMin() + pin_box.yMax()) // 2))
place_pins([bterm for bterm, _ in east_positions], "east", 0, 0,
           exact=[position for _, position in east_positions])
channel_middle = (channels[1][0] + channels[1][1]) // 2
link_track = min(m4_tracks, key=lambda y: abs(y - channel_middle))
place_pins([link_up], "east", 0, 0, exact=[link_track])

# Put the feedthrough in bit order inside the band at both edges, each output
# above its input
band_positions = place_pins(groups["south"], "south", band_x0, band_x1)
place_pins(groups["north_band"], "north", 0, 0, exact=band_positions)
place_pins(groups["north_column"], "north", die.xMin() + corner_margin, column_east - corner_margin)
for name, bterms in groups.items():
    print(f"floorplan: {len(bterms)} pins {name}")

# Find the feedthrough stations. Registers are named after the nets that they
# drive, so a station register is found by its connection to the ports: the
# south one loads an ft_in port, the north one drives an ft_out port through
# its output inverter. The clock gates keep their station's name.


def is_register(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def followers(inst):
    found = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net_loads = loads(iterm.getNet())
            if len(net_loads) == 1 and not is_register(net_loads[0]):
                found.append(net_loads[0])
    return found


# Key cells by name, since each query returns a new handle
stations = {"south": {}, "north": {}}
for bterm in groups["south"]:
    for inst in loads(bterm.getNet()):
        if is_register(inst):
            stations["south"][inst.getName()] = inst
for bterm in groups["north_band"]:
    inverter = driver(bterm.getNet())
    inputs = [iterm for iterm in inverter.getITerms() if iterm.isInputSignal()] if inverter else []
    register = driver(inputs[0].getNet()) if len(inputs) == 1 else None
    if register is None or not is_register(register):
        raise SystemExit(f"floorplan: no station register drives {bterm.getName()}")
    stations["north"][register.getName()] = register
for side in stations:
    if len(stations[side]) != len(groups["south"]):
        raise SystemExit(f"floorplan: {len(stations[side])} {side} station registers for {len(groups['south'])} bits")
    for inst in list(stations[side].values()):
        stations[side].update((cell.getName(), cell) for cell in followers(inst))
    stations[side].update((inst.getName(), inst) for inst in block.getInsts()
                          if re.match(rf"^u_feedthrough\.u_ft_{side}\.", inst.getName())
                          and not is_register(inst))

# Fence the top's logic into the column and each station into its strip
# under the band. The global placer of this OpenROAD counts every placement
# blockage as fixed area inside each fence, which gave the station fences a
# negative target density and made the placer diverge (GPL-0302, GPL-0304).
# Fences therefore take the place of blockages: nothing is placed outside
# them but the few cells that drive the east pins, the fixed slices keep
# cells off themselves, and channels and strips stay free for repeaters.
east_drivers = set()
for bterm in groups["east"]:
    if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
        inst = driver(bterm.getNet())
        if inst is not None and not inst.getMaster().isBlock():
            east_drivers.add(inst.getName())

# Leave free the registers that feed only east drivers, with the inverters
# and buffers between, such as each slice's copy of the L2 link, so that they
# are placed beside the east pins
grown = True
while grown:
    grown = False
    for name in list(east_drivers):
        inst = block.findInst(name)
        if is_register(inst):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            source = driver(iterm.getNet())
            if source is None or source.getName() in east_drivers or source.getMaster().isBlock():
                continue
            if not (is_register(source) or re.match(r"^(INV|BUF)", source.getMaster().getName())):
                continue
            if all(load.getName() in east_drivers for load in loads(iterm.getNet())):
                east_drivers.add(source.getName())
                grown = True
station_cells = set(stations["south"]) | set(stations["north"])
fences = {
    "column": (core.xMin(), core.yMin(), column_east, core.yMax()),
    "south_station": (band_x0, core.yMin(), band_x1, boxes[0].yMin()),
    "north_station": (band_x0, boxes[3].yMax(), band_x1, core.yMax()),
}
members = {
    "column": [inst for inst in block.getInsts()
               if inst.getMaster().getName() != "aau_slice" and inst.getName() not in station_cells
               and inst.getName() not in east_drivers],
    "south_station": list(stations["south"].values()),
    "north_station": list(stations["north"].values()),
}
for name, box in fences.items():
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, name)
    for inst in members[name]:
        group.addInst(inst)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members[name])
    fence_area = (box[2] - box[0]) * (box[3] - box[1])
    print(f"floorplan: {name} fence {len(members[name])} cells, {100.0 * area / fence_area:.1f}% of its area")
free_registers = sum(1 for name in east_drivers if is_register(block.findInst(name)))
print(f"floorplan: {len(east_drivers)} cells left free to drive the east pins, {free_registers} of them registers")

# Write the pin order, south to north and west to east on each edge
with open(os.path.join(out_dir, "reports", "2_pins.txt"), "w") as report:
    for side, layer, position, name in sorted(rows):
        report.write(f"{side} {layer} {to_um(position):.3f} {name}\n")

# Write the regions in um, origin at the lower left corner
regions = [("outline", die.xMin(), die.yMin(), die.xMax(), die.yMax()),
           ("column", die.xMin(), die.yMin(), column_east, die.yMax()),
           ("south_strip", column_east, die.yMin(), die.xMax(), boxes[0].yMin()),
           ("north_strip", column_east, boxes[3].yMax(), die.xMax(), die.yMax())]
regions += [(inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for inst, box in zip(slices, boxes)]
regions += [(f"channel{index}", column_east, low, boxes[0].xMax(), high) for index, (low, high) in enumerate(channels)]
regions += [("east_margin", boxes[0].xMax(), boxes[0].yMin(), die.xMax(), boxes[3].yMax()),
            ("band", band_x0, die.yMin(), band_x1, die.yMax())]
regions += [(inst.getName(), inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
            for inst in macros]
with open(os.path.join(out_dir, "reports", "2_regions.txt"), "w") as report:
    report.write("region x0 y0 x1 y1 width height (um)\n")
    for name, x1, y1, x2, y2 in regions:
        report.write(f"{name} {to_um(x1):.3f} {to_um(y1):.3f} {to_um(x2):.3f} {to_um(y2):.3f}"
                     f" {to_um(x2 - x1):.3f} {to_um(y2 - y1):.3f}\n")

design.writeDb(os.path.join(out_dir, "2_floorplan.odb"))
