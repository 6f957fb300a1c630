"""Hold the placed design and the flow settings to the floorplan and scan plan of the specification.

Run in openroad -python:
    openroad -python -exit scripts/check_floorplan.py --odb PLACED --synth SYNTH --config flow/config.mk \
        --chains CHAINS
"""

import argparse
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 46.0
ASPECT = 1.6
FROZEN_DIE_UM = (0.0, 0.0, 2753.56, 1720.975)
STRIP_UM = 40.0
CHANNEL_UM = 60.0
ROUTING_GRID_UM = 6.9
GRID_OFFSET_UM = 0.8
TOP_SIGNAL_LAYER = "met4"
CORE_CHAINS = 8
APB_CHAIN = 8
TELEMETRY_CHAIN = 9
TELEMETRY_BITS = 129
TELEMETRY_STAGES = 2
SUPPLY_LAYER = "met5"

MACROS = {
    0: ("T0", "north", "MY"),
    1: ("T1", "north", "R0"),
    2: ("I0", "north", "MY"),
    3: ("I1", "north", "R0"),
    4: ("E0", "south", "R180"),
    5: ("E1", "south", "MX"),
    6: ("O0", "south", "R180"),
    7: ("O1", "south", "MX"),
}

SIDES = [
    (r"model_", "north"),
    (r"result_", "east"),
    (r"tlm_out_", "east"),
    (r"tlm_in_", "west"),
    (r"apb_|core_clk|core_rst_n|tlm_clk|tlm_rst_n|scan_|test_mode", "south"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# each database needs its own Tech, which must outlive the design
techs = []


def load(path):
    techs.append(Tech())
    design = Design(techs[-1])
    design.readDb(path)
    return design, design.getBlock()


def area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not inst.getMaster().isFiller())


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed database")
parser.add_argument("--synth", required=True, help="synthesized database, for the starting utilization")
parser.add_argument("--config", required=True, help="the flow's config.mk")
parser.add_argument("--chains", required=True, help="chain file written by flow/scan_stitch.tcl")
args = parser.parse_args()

settings = read_settings(args.config)
design, block = load(args.odb)
_, synth = load(args.synth)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# settings
def outline(name):
    values = [float(value) for value in settings.get(name, "").split()]
    check(len(values) == 4, f"{name} is not four coordinates")
    return values if len(values) == 4 else [0.0, 0.0, 1.0, 1.0]


die_setting = outline("DIE_AREA")
core_setting = outline("CORE_AREA")
check("CORE_UTILIZATION" not in settings, "CORE_UTILIZATION is set, so the outline is not fixed")
check(tuple(die_setting) == FROZEN_DIE_UM, f"DIE_AREA is {settings.get('DIE_AREA')}, not the frozen outline {FROZEN_DIE_UM}")
check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
      f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
check(float(settings.get("MFU_MACRO_STRIP", "0")) == STRIP_UM, "MFU_MACRO_STRIP differs from 40 um")
check(float(settings.get("MFU_MACRO_CHANNEL", "0")) == CHANNEL_UM, "MFU_MACRO_CHANNEL differs from 60 um")

# outline and starting utilization
measured_die = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
check(all(abs(value - frozen) < 0.001 for value, frozen in zip(measured_die, FROZEN_DIE_UM)),
      f"die {measured_die} um, not the frozen outline {FROZEN_DIE_UM}")
utilization = 100.0 * area(synth) / core.area()
check(abs(utilization - UTILIZATION) <= 0.5, f"starting utilization {utilization:.2f}%, not {UTILIZATION:g}%")
aspect = die.dx() / die.dy()
check(abs(aspect - ASPECT) <= 0.01 * ASPECT, f"die aspect {aspect:.4f}, not {ASPECT}")
# bottom, top, left, right
margins = [core_setting[1] - die_setting[1], die_setting[3] - core_setting[3],
           core_setting[0] - die_setting[0], die_setting[2] - core_setting[2]]
check(all(abs(value - ASPECT * margins[0]) < 0.001 for value in margins[2:])
      and abs(margins[1] - margins[0]) < 0.001,
      f"margins {margins} from CORE_AREA are not west and east at 1.6 times north and south")
row = block.getRows()[0].getSite().getHeight()
measured = [core.yMin() - die.yMin(), die.yMax() - core.yMax(), core.xMin() - die.xMin(), die.xMax() - core.xMax()]
check(all(0 <= value - round(margin * dbu) < row for value, margin in zip(measured, margins)),
      f"margins {[value / dbu for value in measured]} um are not CORE_AREA's {margins} within a row")

# macros
strip = round(STRIP_UM * dbu)
channel = round(CHANNEL_UM * dbu)
site = block.getRows()[0].getSite().getWidth()
placed = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    indices = re.findall(r"\[(\d+)\\?\]", inst.getName())
    index = int(indices[-1]) if indices else None
    check(index in MACROS, f"macro {inst.getName()} has no index 0 to 7")
    if index in MACROS:
        placed[index] = inst
check(sorted(placed) == list(MACROS), f"macro indices {sorted(placed)}, not 0 to 7")

for index, inst in placed.items():
    name, row, orient = MACROS[index]
    box = inst.getBBox()
    check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, not {orient}")
    if row == "north":
        check(core.yMax() - box.yMax() >= strip, f"{name} leaves less than 40 um to the north core edge")
    else:
        check(box.yMin() - core.yMin() >= strip, f"{name} leaves less than 40 um to the south core edge")
    offset = (box.yMax() - round(GRID_OFFSET_UM * dbu)) % round(ROUTING_GRID_UM * dbu)
    check(offset == 0, f"{name} top edge is {offset / dbu:g} um off the 6.9 um grid line plus 0.8 um")

if sorted(placed) == list(MACROS):
    for row in [(0, 1, 2, 3), (4, 5, 6, 7)]:
        boxes = [placed[index].getBBox() for index in row]
        names = [MACROS[index][0] for index in row]
        check(all(boxes[number].xMax() <= boxes[number + 1].xMin() for number in range(3)),
              f"{' '.join(names)} are not in order west to east")
        check(abs(boxes[0].xMin() - core.xMin() - strip) < site, f"{names[0]} is not 40 um from the west core edge")
        check(abs(core.xMax() - boxes[3].xMax() - strip) < site, f"{names[3]} is not 40 um from the east core edge")
        for west_macro, east_macro in [(0, 1), (2, 3)]:
            first = boxes[west_macro]
            second = boxes[east_macro]
            pair = f"{names[west_macro]} and {names[east_macro]}"
            check(abs(second.xMin() - first.xMax() - channel) < site, f"{pair} are not 60 um apart")
            covered = [blockage for blockage in block.getBlockages()
                       if blockage.isSoft()
                       and blockage.getBBox().xMin() <= first.xMax()
                       and blockage.getBBox().xMax() >= second.xMin()
                       and blockage.getBBox().yMin() <= first.yMin()
                       and blockage.getBBox().yMax() >= first.yMax()]
            check(covered, f"the channel between {pair} has no soft placement blockage")

# pins
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(boxes and all(box.getTechLayer().getName() == SUPPLY_LAYER for box in boxes),
              f"supply pin {name} is not on {SUPPLY_LAYER}")
        continue
    check(boxes, f"port {name} is not placed")
    side = next((edge for pattern, edge in SIDES if re.match(pattern, name)), None)
    check(side is not None, f"port {name} has no side in the specification")
    for box in boxes:
        layer = box.getTechLayer()
        check(layer.getRoutingLevel() <= block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel(),
              f"port {name} is on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
        found = {
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
        }
        if side:
            check(found[side], f"port {name} is not on the {side} edge")

# scan chains
chains = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, instance = line.split()
    chains.setdefault(int(chain), []).append(instance)
check(sorted(chains) == list(range(10)), f"chains {sorted(chains)}, not 0 to 9")
core_lengths = [len(chains.get(chain, [])) for chain in range(CORE_CHAINS)]
check(max(core_lengths) - min(core_lengths) <= 1, f"core chains are not balanced: {core_lengths}")
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
for chain, members in chains.items():
    for instance in members:
        check(instance in instances, f"chain {chain} lists {instance}, which the database does not hold")
telemetry = [name for name in chains.get(TELEMETRY_CHAIN, []) if re.match(r"u_telemetry[./]", name)]
check(len(telemetry) == len(chains.get(TELEMETRY_CHAIN, [])) == TELEMETRY_BITS * TELEMETRY_STAGES,
      f"chain 9 holds {len(chains.get(TELEMETRY_CHAIN, []))} flops, {len(telemetry)} of the telemetry pipe, "
      f"not {TELEMETRY_BITS * TELEMETRY_STAGES}")
check(all(re.match(r"u_apb_registers[./]", name) for name in chains.get(APB_CHAIN, [])),
      "chain 8 holds a flop outside the APB registers")
check(not any(re.match(r"u_telemetry[./]|u_apb_registers[./]", name)
              for chain in range(CORE_CHAINS) for name in chains.get(chain, [])),
      "a core chain holds a telemetry or APB flop")


# port nets, reported: scan_in to the first flop, the last flop to scan_out
def pin_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance_um(point, instance):
    x, y = instances[instance].getLocation()
    return (abs(x - point[0]) + abs(y - point[1])) / dbu


for chain, members in sorted(chains.items()):
    if all(instance in instances for instance in members):
        into = distance_um(pin_centre(f"scan_in[{chain}]"), members[0])
        out = distance_um(pin_centre(f"scan_out[{chain}]"), members[-1])
        print(f"chain {chain}: {len(members)} flops, first {into:.0f} um from scan_in, last {out:.0f} um from scan_out")


# telemetry stages: from each input bit, through buffers only, a flop, then another, then the output
def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net):
    """Flops and output ports reached from a net through buffers and delay cells; scan inputs and diodes aside."""
    flops, ports, other = [], [], []
    pending = [net]
    while pending:
        current = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms()
                     if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out"))
        for iterm in sinks(current):
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() in ("SCD", "SCE"):
                continue
            # antenna diodes, placed by the router's repair, load a net but pass nothing on
            if re.search(r"__diode_\d+$", master):
                continue
            if re.search(r"__(buf|clkbuf|dlygate\w+|clkdlybuf\w+)_\d+$", master):
                pending.append(iterm.getInst().findITerm("X").getNet())
            elif re.search(r"__s?df", master) and iterm.getMTerm().getName() == "D":
                flops.append(iterm.getInst())
            else:
                other.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    return flops, ports, other


telemetry_inputs = [bterm for bterm in block.getBTerms() if re.match(r"tlm_in_(data|valid)", bterm.getName())]
check(len(telemetry_inputs) == TELEMETRY_BITS, f"{len(telemetry_inputs)} telemetry inputs, not {TELEMETRY_BITS}")
for bterm in telemetry_inputs:
    name = bterm.getName()
    output = name.replace("tlm_in_", "tlm_out_")
    net = bterm.getNet()
    stages = 0
    while True:
        flops, ports, other = follow(net)
        if ports or other or len(flops) != 1:
            break
        stages += 1
        net = flops[0].findITerm("Q").getNet()
    check(ports == [output] and not flops and not other and stages == TELEMETRY_STAGES,
          f"{name} reaches {ports or other or [flop.getName() for flop in flops]} after {stages} stages, "
          f"not {output} after {TELEMETRY_STAGES}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: starting utilization {utilization:.2f}%, die {die.dx() / dbu:.1f} x "
      f"{die.dy() / dbu:.1f} um (aspect {aspect:.4f}), {len(placed)} macros, "
      f"{len(chains)} chains, {len(telemetry_inputs)} telemetry bits, {len(failures)} failures")
sys.exit(1 if failures else 0)
