"""Run by openroad -python between the ORFS floorplan and tap cell steps, in place of the macro placer."""

import os
import re
import sys

import odb
from openroad import Design, Tech

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# macro index order of the specification, west to east in each row
NORTH_ROW = [("T0", 0, "MY"), ("T1", 1, "R0"), ("I0", 2, "MY"), ("I1", 3, "R0")]
SOUTH_ROW = [("E0", 4, "R180"), ("E1", 5, "MX"), ("O0", 6, "R180"), ("O1", 7, "MX")]

# A macro top edge 0.8 um above a multiple of 6.9 um routed without overflow.
ROUTING_GRID = 6.9
GRID_OFFSET = 0.8

results = os.environ["RESULTS_DIR"]
strip_um = float(os.environ["MFU_MACRO_STRIP"])
channel_um = float(os.environ["MFU_MACRO_CHANNEL"])

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_1_floorplan.odb")
block = design.getBlock()


def um(value):
    return design.micronToDBU(value)


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# macros by query
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 8 or any(inst.getMaster().getName() != MACRO for inst in macros):
    fail(f"expected eight {MACRO}, found {[inst.getName() for inst in macros]}")

by_index = {}
for inst in macros:
    indices = re.findall(r"\[(\d+)\\?\]", inst.getName())
    if not indices:
        fail(f"{inst.getName()} carries no macro index")
    by_index[int(indices[-1])] = inst
if sorted(by_index) != list(range(8)):
    fail(f"macro indices are not 0 to 7: {sorted(by_index)}")

core = block.getCoreArea()
site = block.getRows()[0].getSite().getWidth()
width = macros[0].getMaster().getWidth()
height = macros[0].getMaster().getHeight()
strip = um(strip_um)
channel = um(channel_um)
grid = um(ROUTING_GRID)
offset = um(GRID_OFFSET)


def on_site(x):
    return core.xMin() + (x - core.xMin()) // site * site


# columns: west strip, pair, central gap, pair, east strip
columns = [
    on_site(core.xMin() + strip),
    on_site(core.xMin() + strip + width + channel),
]
columns.append(on_site(core.xMax() - strip - 2 * width - channel))
columns.append(on_site(core.xMax() - strip - width))
gap = columns[2] - (columns[1] + width)
if gap < channel:
    fail(f"central gap of {gap / 1000:.1f} um is narrower than a pair channel")

# rows: top edges on the routing grid, with at least the strip to the core edge
north_top = (core.yMax() - strip - offset) // grid * grid + offset
north_y = north_top - height
south_top = -(-(core.yMin() + strip + height - offset) // grid) * grid + offset
south_y = south_top - height
spine = north_y - south_top
if spine <= 0:
    fail("the macro rows overlap")

for row, y in [(NORTH_ROW, north_y), (SOUTH_ROW, south_y)]:
    for (name, index, orient), x in zip(row, columns):
        inst = by_index[index]
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"floorplan: {name} {inst.getName()} {orient} at "
              f"({box.xMin() / 1000:.3f}, {box.yMin() / 1000:.3f}) to "
              f"({box.xMax() / 1000:.3f}, {box.yMax() / 1000:.3f})")

# pair channels
# Soft blockages keep the placer out of the channel mouths, which the side pins
# of port 0 need for routing.
for y in [north_y, south_y]:
    for west, east in [(columns[0], columns[1]), (columns[2], columns[3])]:
        blockage = odb.dbBlockage_create(block, west + width, y, east, y + height)
        blockage.setSoft()

print(f"floorplan: core {core.dx() / 1000:.2f} x {core.dy() / 1000:.2f} um, "
      f"spine {spine / 1000:.1f} um, central gap {gap / 1000:.1f} um")

# pins by side
die = block.getDieArea()
ports = {bterm.getName() for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place_side(names, side, start, pitch):
    layer = "met2" if side in ("north", "south") else "met3"
    size = "0.28 2.0" if layer == "met2" else "2.0 0.3"
    for number, name in enumerate(names):
        if name not in ports:
            fail(f"port {name} is missing")
        ports.discard(name)
        along = start + number * pitch
        if side == "north":
            location = (along, die.yMax())
        elif side == "south":
            location = (along, die.yMin())
        elif side == "west":
            location = (die.xMin(), along)
        else:
            location = (die.xMax(), along)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -pin_size {{{size}}} "
            f"-location {{{location[0] / 1000} {location[1] / 1000}}} -force_to_die_boundary")


def centred(count, centre, pitch):
    return centre - (count - 1) * pitch // 2


gap_centre = (columns[1] + width + columns[2]) // 2
gap_pitch = min(um(4.0), (gap - 2 * um(10)) // 110 // site * site)

# north: model-in over the central gap
model_in = ["model_valid", "model_ready", "model_last"] + bus("model_data", 64)
place_side(model_in, "north", centred(len(model_in), gap_centre, gap_pitch), gap_pitch)

# south: test, resets, clocks and APB under the central gap, clocks in the middle
south = (bus("scan_in", 10) + bus("scan_out", 10) + ["scan_en", "test_mode"]
         + ["tlm_rst_n", "apb_presetn", "core_rst_n", "tlm_clk", "apb_pclk", "core_clk"]
         + ["apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
         + bus("apb_paddr", 12) + bus("apb_pwdata", 32) + bus("apb_prdata", 32))
clock_slot = south.index("core_clk")
place_side(south, "south", gap_centre - clock_slot * gap_pitch, gap_pitch)

# west and east: the telemetry corridor along the south edge of the spine, result-out above it
side_pitch = um(2.04)
corridor = south_top + um(20)
place_side(["tlm_in_valid"] + bus("tlm_in_data", 128), "west", corridor, side_pitch)
place_side(["tlm_out_valid"] + bus("tlm_out_data", 128), "east", corridor, side_pitch)
result_out = ["result_valid", "result_ready", "result_last"] + bus("result_data", 32)
place_side(result_out, "east", corridor + 129 * side_pitch + um(20), side_pitch)

if ports:
    fail(f"ports without a side: {sorted(ports)}")

design.writeDb(f"{results}/2_2_floorplan_macro.odb")
