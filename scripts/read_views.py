#!/usr/bin/env python3
# needs a Python with the klayout module ($PYTHON_EXE), and sta and openroad on the path
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "read_views.tcl"
PARTS = ("lef", "gds", "liberty", "exceptions", "spef", "gatesim", "figures")

# specification, section "Units and pins"; the first match wins
SIDES = [
    ("model_in", r"model_", "north"),
    ("result_out", r"result_", "east"),
    ("telemetry_out", r"tlm_out_", "east"),
    ("telemetry_in", r"tlm_in_", "west"),
    ("clocks_resets", r"(core_clk|apb_pclk|tlm_clk|core_rst_n|apb_presetn|tlm_rst_n)$", "south"),
    ("apb", r"apb_", "south"),
    ("test", r"(scan_en|test_mode|scan_in|scan_out)", "south"),
]
SIGNAL_LAYERS = {"met2", "met3"}
OBSTRUCTED_LAYERS = ("met1", "met2", "met3", "met4")
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN, GDS_LABEL = 16, 5
GDS_BOUNDARY = (235, 4)
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
CLOCK_OF = {"model_in": "core_clk", "result_out": "core_clk", "apb": "apb_pclk",
            "telemetry_in": "tlm_clk", "telemetry_out": "tlm_clk"}
INTERFACE_PORTS = {
    "model_in": (r"model_(valid|last|data)", r"model_ready"),
    "result_out": (r"result_ready", r"result_(valid|last|data)"),
    "apb": (r"apb_(psel|penable|pwrite|paddr|pwdata)", r"apb_(prdata|pready|pslverr)"),
    "telemetry_in": (r"tlm_in_", None),
    "telemetry_out": (None, r"tlm_out_"),
}
TOLERANCE_NS = 0.05


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)

    def note(self, name, text):
        print(f"NOTE {name}: {text}", flush=True)

    def figure(self, name, value, source):
        print(f"FIGURE {name} {value} ({source})", flush=True)


def um(value):
    return round(float(value) * 1000)


# lef

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (um(words[1]), um(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(um(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(rect)
        elif key == "END":
            if pin and len(words) > 1 and words[1] == pin["name"]:
                pin = None
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
    return macro


def netlist_ports(path):
    declarations = []
    past_header = False
    with open(path) as netlist:
        for line in netlist:
            if not past_header:
                past_header = line.rstrip().endswith(");")
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif line.strip():
                break
    ports = []
    for direction, high, low, name in declarations:
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports.append((f"{name}[{bit}]", direction))
        else:
            ports.append((name, direction))
    if not ports:
        raise ValueError(f"{path} declares no ports")
    return declarations, ports


def edges(rect, width, height):
    found = []
    x0, y0, x1, y1 = rect
    if x0 == 0:
        found.append("west")
    if x1 == width:
        found.append("east")
    if y0 == 0:
        found.append("south")
    if y1 == height:
        found.append("north")
    return found


def expected_side(name):
    for group, pattern, side in SIDES:
        if re.match(pattern, name):
            return group, side
    return None, None


def die_area(config):
    match = re.search(r"^export\s+DIE_AREA\s*=\s*(.+)$", Path(config).read_text(), re.M)
    if not match:
        raise ValueError(f"{config} sets no DIE_AREA")
    x0, y0, x1, y1 = (um(value) for value in match.group(1).split())
    return x1 - x0, y1 - y0


def straps(power):
    data = tomllib.loads(Path(power).read_text())
    found = {}
    for net, points in data["power"]["sources"].items():
        found[net] = sorted({um(point[2]) for point in points if point[0] == "met5"})
    return found


def check_lef(args, result, macro, ports):
    width, height = macro["size"]
    frozen = die_area(args.config)
    result.item(macro["name"] == "mfu" and macro["size"] == frozen, "lef/outline",
                f"macro {macro['name']} of {width / 1000} x {height / 1000} um; "
                f"the frozen die in {args.config} is {frozen[0] / 1000} x {frozen[1] / 1000} um")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    names = {name for name, _ in ports}
    missing = sorted(names - set(signals))
    extra = sorted(set(signals) - names)
    wrong_direction = sorted(name for name, direction in ports
                             if name in signals and signals[name]["direction"] != direction.upper())
    result.item(not missing and not extra and not wrong_direction, "lef/ports",
                f"{len(signals)} signal pins for {len(names)} netlist port bits"
                + (f"; missing {' '.join(missing[:8])}" if missing else "")
                + (f"; not in the netlist {' '.join(extra[:8])}" if extra else "")
                + (f"; direction differs {' '.join(wrong_direction[:8])}" if wrong_direction else ""))

    groups = {}
    for name, pin in sorted(signals.items()):
        group, side = expected_side(name)
        groups.setdefault(group, []).append((name, pin, side))
    for group, members in groups.items():
        if group is None:
            result.item(False, "lef/side", "no side in the specification for "
                        + " ".join(name for name, _, _ in members[:8]))
            continue
        wrong = []
        for name, pin, side in members:
            found = {edge for _, rect in pin["shapes"] for edge in edges(rect, width, height)}
            if found != {side}:
                wrong.append(f"{name} is on the {' and '.join(sorted(found)) or 'no'} edge")
        side = members[0][2]
        if wrong:
            result.item(False, f"lef/side/{group}",
                        f"{'; '.join(wrong[:6])}{' and more' if len(wrong) > 6 else ''}, "
                        f"the specification puts {group} on the {side} edge")
        else:
            result.item(True, f"lef/side/{group}", f"{len(members)} pins on the {side} edge")

    for group, members in groups.items():
        if group is None:
            continue
        side = members[0][2]
        rects = [rect for _, pin, _ in members for _, rect in pin["shapes"]]
        layers = sorted({layer for _, pin, _ in members for layer, _ in pin["shapes"]})
        low, high = (0, 2) if side in ("north", "south") else (1, 3)
        result.figure(f"pins/{group}", f"{len(members)}",
                      f"{side} edge, {' '.join(layers)}, {'x' if low == 0 else 'y'} "
                      f"{min(rect[low] for rect in rects) / 1000} to {max(rect[high] for rect in rects) / 1000} um")

    off_layer = sorted(f"{name} on {layer}" for name, pin in signals.items()
                       for layer, _ in pin["shapes"] if layer not in SIGNAL_LAYERS)
    empty = sorted(name for name, pin in signals.items() if not pin["shapes"])
    result.item(not off_layer and not empty, "lef/layers",
                f"{sum(len(pin['shapes']) for pin in signals.values())} signal pin shapes on "
                + " and ".join(sorted(SIGNAL_LAYERS))
                + (f"; off those layers {' '.join(off_layer[:6])}" if off_layer else "")
                + (f"; without shapes {' '.join(empty[:6])}" if empty else ""))

    planned = straps(args.power)
    supply_text = []
    supply_ok = True
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if not pin:
            supply_ok = False
            supply_text.append(f"{net} missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        full = sorted((rect[1] + rect[3]) // 2 for layer, rect in pin["shapes"]
                      if layer == "met5" and rect[0] == 0 and rect[2] == width)
        ok = pin["use"] == use and layers == {"met5"} and full == planned.get(net)
        supply_ok &= ok
        supply_text.append(f"{net} ({pin['use']}) {len(full)} full-width met5 straps, "
                           f"{len(planned.get(net, []))} in {args.power}"
                           + ("" if layers == {"met5"} else f", layers {' '.join(sorted(layers))}")
                           + ("" if full == planned.get(net) else ", strap heights differ"))
    result.item(supply_ok, "lef/supply", "; ".join(supply_text))

    outline = (0, 0, width, height)
    covered = [layer for layer in OBSTRUCTED_LAYERS if outline in macro["obstructions"].get(layer, [])]
    open_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in covered]
    result.item(not open_layers, "lef/obstruction",
                f"the whole outline is obstructed on {' '.join(covered) or 'no layer'}"
                + (f"; not on {' '.join(open_layers)}" if open_layers else ""))

    met5 = macro["obstructions"].get("met5", [])
    strap_rects = {rect for net in ("VDD", "VSS") for layer, rect in macro["pins"].get(net, {"shapes": []})["shapes"]}
    foreign = [rect for rect in met5 if rect not in strap_rects]
    result.item(not foreign, "lef/met5",
                "met5 holds only the supply straps" if not foreign else
                f"{len(foreign)} met5 obstruction{'s' if len(foreign) > 1 else ''} outside the straps "
                f"({' '.join(f'{value / 1000:.3f}'.rstrip('0').rstrip('.') for value in foreign[0])} um), "
                "so the chip cannot route on met5 over the block")


# gds

def check_gds(args, result, macro):
    try:
        import klayout.db as db
    except ImportError as error:
        result.item(False, "gds/read", f"no klayout module in {sys.executable} ({error})")
        return
    layout = db.Layout()
    layout.read(str(args.views / "mfu.gds"))
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
    result.item(top is not None and top.name == "mfu", "gds/top",
                f"top cells {' '.join(cell.name for cell in tops)}")
    if top is None:
        return
    scale = round(layout.dbu * 1000 * 1000) / 1000

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        return [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]

    def to_rect(shape):
        box = shape.bbox()
        return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    width, height = macro["size"]
    boundary = [to_rect(shape) for shape in boxes(*GDS_BOUNDARY)]
    result.item(boundary == [(0, 0, width, height)], "gds/outline",
                f"boundary {' '.join(str(rect) for rect in boundary) or 'missing'} "
                f"against the LEF's (0, 0, {width}, {height}) nm")

    labels = {}
    shapes = {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.setdefault(name, []).append((text.string, round(text.x * scale), round(text.y * scale)))
        shapes[name] = {to_rect(shape) for shape in boxes(number, GDS_PIN)}

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unmatched = []
    unlabelled = []
    for name, pin in sorted(signals.items()):
        for layer, rect in pin["shapes"]:
            if rect not in shapes.get(layer, set()):
                unmatched.append(name)
            elif not any(text == name and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                         for text, x, y in labels.get(layer, [])):
                unlabelled.append(name)
    result.item(not unmatched and not unlabelled, "gds/pins",
                f"{len(signals)} LEF signal pins against the GDS pin shapes and labels"
                + (f"; no GDS pin shape at the LEF's place for {' '.join(sorted(set(unmatched))[:8])}" if unmatched else "")
                + (f"; no label on {' '.join(sorted(set(unlabelled))[:8])}" if unlabelled else ""))

    names = {text for layer in SIGNAL_LAYERS for text, _, _ in labels.get(layer, [])}
    extra = sorted(names - set(signals))
    result.item(not extra, "gds/labels",
                f"{len(names)} pin labels on " + " and ".join(sorted(SIGNAL_LAYERS))
                + (f"; not pins of the LEF {' '.join(extra[:8])}" if extra else ""))

    lef_supply = {rect for net in ("VDD", "VSS") for layer, rect in macro["pins"].get(net, {"shapes": []})["shapes"]
                  if layer == "met5"}
    gds_supply = shapes.get("met5", set())
    supply_labels = sorted({text for text, _, _ in labels.get("met5", [])})
    result.item(lef_supply == gds_supply and supply_labels == ["VDD", "VSS"], "gds/supply",
                f"{len(gds_supply)} met5 pin shapes in the GDS, {len(lef_supply)} in the LEF, "
                f"labels {' '.join(supply_labels)}")


# liberty, block timing and spef

def run(command, environment, log):
    with open(log, "w") as output:
        completed = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                   stderr=subprocess.STDOUT, text=True)
    text = Path(log).read_text()
    if completed.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} ended with {completed.returncode}, see {log}")
    return text


def view_lines(text):
    return [line.split()[1:] for line in text.splitlines() if line.startswith("view ")]


def write_wrapper(declarations, path):
    names = [name for _, _, _, name in declarations]
    lines = [f"module mfu_top ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  mfu u_mfu ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def slacks(lines, session=None):
    found = {}
    for words in lines:
        if words[0] == "slack" and (session is None or words[1] == session) and words[6] != "none":
            found[(words[1], words[2], words[3], words[4], words[5])] = (float(words[6]), words[7], words[8])
    return found


def references(lines):
    return {(words[1], words[2]): (words[3], float(words[4]), float(words[5]), float(words[6]))
            for words in lines if words[0] == "reference"}


def signoff_facts(path, interface, direction, check):
    pattern = INTERFACE_PORTS[interface][0 if direction == "in" else 1]
    if pattern is None:
        return None
    worst = None
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, kind, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if (check == "setup") != (side == "max"):
                continue
            if direction == "in" and kind in ("setup", "hold") and re.match(pattern, start) and "/" not in start:
                worst = value if worst is None else min(worst, value)
            if direction == "out" and kind.startswith("output") and re.match(pattern, end):
                worst = value if worst is None else min(worst, value)
    return worst


def view_file(views, name, side):
    return views / f"mfu_{name}_{side}.lib"


def liberty_figures(args, result):
    for corner, name in CORNERS.items():
        for side in ("early", "late"):
            text = view_file(args.views, name, side).read_text()
            for clock in ("core_clk", "apb_pclk", "tlm_clk"):
                start = text.index(f'pin("{clock}")')
                body = text[start:text.index("\n    }", start)]
                capacitance = re.search(r"capacitance\s*:\s*([0-9.]+)", body).group(1)
                transition = re.search(r"max_transition\s*:\s*([0-9.]+)", body)
                tree = {kind: re.search(kind + r"_clock_tree_path;.*?values\(\"([0-9.]+)\"\)", body, re.S).group(1)
                        for kind in ("min", "max")}
                result.item(transition is not None, f"views/{corner}/{side}/{clock}/max_transition",
                            f"{transition.group(1) if transition else 'no'} ns max_transition on the clock pin")
                if side == "late":
                    result.figure(f"views/{corner}/{clock}", f"{capacitance} pF",
                                  f"pin capacitance; clock tree {tree['min']} to {tree['max']} ns from an edge of "
                                  f"{transition.group(1) if transition else '?'} ns at the pin")


def check_timing(args, result, declarations, parts):
    args.work.mkdir(parents=True, exist_ok=True)
    if "liberty" in parts:
        liberty_figures(args, result)
    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    cells = {corner: args.kit / f"sky130_fd_sc_hd__{name}.lib" for corner, name in CORNERS.items()}
    sram = args.kit / "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    jobs = {}
    if "liberty" in parts or "exceptions" in parts:
        wrapper = args.work / "mfu_top.v"
        write_wrapper(declarations, wrapper)
        abstract = {
            "READ_MODE": "abstract", "WRAPPER": str(wrapper), "SDC": str(args.sdc), "SRAM_LIB": str(sram),
            "VIEWS_SS": " ".join(str(view_file(args.views, CORNERS["ss"], side)) for side in ("early", "late")),
            "VIEWS_FF": " ".join(str(view_file(args.views, CORNERS["ff"], side)) for side in ("early", "late")),
            "CELLS_SS": str(cells["ss"]), "CELLS_FF": str(cells["ff"])}
        jobs["abstract"] = (["sta", "-no_splash", "-exit", str(TCL)],
                            {**abstract, "EXCEPTIONS": "keep", "REPORT": str(args.work / "abstract_paths.rpt")})
        jobs["abstract_bare"] = (["sta", "-no_splash", "-exit", str(TCL)], {**abstract, "EXCEPTIONS": "drop"})
    if "liberty" in parts:
        odb = args.results / "6_final.odb"
        for corner, name in CORNERS.items():
            spef = args.signoff / "parasitics" / f"{name}.spef"
            jobs[f"block_{corner}"] = (["openroad", "-no_splash", "-threads", "1", "-exit", str(TCL)], {
                "READ_MODE": "block", "CORNER": corner, "ODB": str(odb), "SPEF": str(spef),
                "CELL_LIBS": str(cells[corner]), "SRAM_LIB": str(sram), "SDC": str(args.sdc),
                "REPORT": str(args.work / f"block_{corner}_paths.rpt")})
    if "spef" in parts:
        for corner, name in CORNERS.items():
            jobs[f"spef_{corner}"] = (["sta", "-no_splash", "-exit", str(TCL)], {
                "READ_MODE": "spef", "CORNER": corner, "NETLIST": str(args.views / "mfu.v"),
                "SPEF": str(args.views / f"{name}.spef"), "CELL_LIBS": str(cells[corner]), "SRAM_LIB": str(sram)})

    outputs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run, command, environment, args.work / f"{name}.log")
                   for name, (command, environment) in jobs.items()}
        for name, future in futures.items():
            try:
                outputs[name] = future.result()
            except Exception as error:
                result.item(False, f"session/{name}", str(error))

    if "spef" in parts:
        for corner in CORNERS:
            if f"spef_{corner}" in outputs:
                check_spef(result, corner, outputs[f"spef_{corner}"])
    if "abstract" in outputs and "abstract_bare" in outputs:
        check_exceptions(result, view_lines(outputs["abstract"]), view_lines(outputs["abstract_bare"]))
    if "liberty" in parts and all(name in outputs for name in jobs if not name.startswith("spef")):
        compare_timing(args, result, figures, {name: view_lines(text) for name, text in outputs.items()})


def check_spef(result, corner, text):
    if f"view spef {corner} done" not in text:
        result.item(False, f"spef/{corner}", "the session did not finish")
        return
    sections = {"unannotated": {}, "partial": {}}
    current = None
    for line in text.splitlines():
        if re.match(r"Found \d+ unannotated drivers", line):
            current, driver = sections["unannotated"], None
        elif re.match(r"Found \d+ partially unannotated drivers", line):
            current, driver = sections["partial"], None
        elif line.startswith("view ") or line.startswith("Warning"):
            current = None
        elif current is not None and line.startswith("  "):
            current[driver].append(line.strip())
        elif current is not None and line.startswith(" "):
            driver = line.strip()
            current[driver] = []
    loaded = [driver for driver, loads in sections["unannotated"].items() if loads]
    dangling = len(sections["unannotated"]) - len(loaded)
    result.item(not loaded, f"spef/{corner}/unannotated",
                f"{len(loaded)} loaded nets without parasitics"
                f"{' (' + ' '.join(loaded[:5]) + ')' if loaded else ''}; "
                f"{dangling} drivers without loads need none")
    missing = set(re.findall(r"Warning 16(?:48|50): .*?(?:net|instance) (\S+?)(?::\S+)? not found", text))
    partial = sections["partial"]
    result.item(not partial, f"spef/{corner}/partial",
                f"{len(partial)} nets partially annotated, {sum(len(loads) for loads in partial.values())} "
                f"load pins without parasitics; the SPEF names {len(missing)} instances that the netlist lacks"
                + (f" (such as {' '.join(sorted(missing)[:3])})" if missing else ""))


def check_exceptions(result, kept, dropped):
    pins = {(words[2], words[3]): float(words[4]) for words in kept if words[0] == "pin"}
    bare = {(words[2], words[3]): float(words[4]) for words in dropped if words[0] == "pin"}
    moved = sorted((abs(pins[key] - bare[key]), key) for key in pins.keys() & bare.keys()
                   if abs(pins[key] - bare[key]) >= 0.0005)
    unmatched = sorted(pins.keys() ^ bare.keys())
    result.item(bool(pins) and not moved and not unmatched, "liberty/exceptions/abstract",
                f"{len(pins)} pin slacks of the view on the one-instance top, with the SDC's exceptions and without them: "
                + (f"{len(moved)} differ, such as {moved[-1][1][0]} {moved[-1][1][1]} by {moved[-1][0]:.3f} ns"
                   if moved else "all equal")
                + (f"; {len(unmatched)} timed in one session only, such as {' '.join(unmatched[0])}" if unmatched else ""))


def compare_timing(args, result, figures, lines):
    abstract = slacks(lines["abstract"])
    for corner, name in CORNERS.items():
        block = slacks(lines[f"block_{corner}"], "block")
        worst = {words[3]: float(words[4]) for words in lines[f"block_{corner}"] if words[0] == "worst"}
        for check in ("setup", "hold"):
            recorded = figures.get(f"{check}_slack_func_{name}_ns")
            ok = recorded is not None and abs(worst.get(check, 1e9) - recorded) < 0.0005
            result.item(ok, f"liberty/block_session/{corner}/{check}",
                        f"the block session reads {worst.get(check, float('nan')):+.4f} ns with recovery and removal "
                        f"timed, sign-off recorded {recorded} ns")

        facts = args.signoff / "timing" / "func" / name / "sta.tsv"
        for (session, where, interface, direction, check), (value, start, end) in sorted(block.items()):
            if where != corner:
                continue
            recorded = signoff_facts(facts, interface, direction, check)
            if recorded is None:
                result.item(False, f"liberty/signoff_facts/{corner}/{interface}/{direction}/{check}",
                            f"no row in {facts}")
                continue
            ok = value <= recorded + 0.0005 if direction == "in" else abs(value - recorded) < 0.0005
            result.item(ok, f"liberty/signoff_facts/{corner}/{interface}/{direction}/{check}",
                        f"{value:+.4f} ns here, {recorded:+.4f} ns in sign-off's facts"
                        + (" (sign-off keeps each endpoint's worst path only)" if direction == "in" else ""))

        arrivals = references(lines[f"block_{corner}"])
        for clock in ("core_clk", "apb_pclk", "tlm_clk"):
            pin, mean, early, late = arrivals[(corner, clock)]
            result.figure(f"insertion/{corner}/{clock}", f"{mean:.3f}",
                          f"mean of the block's registers, budgets count from {pin} at {early:.3f} early, {late:.3f} late")

        print(f"\n{'interface':14} {'dir':3} {'check':5} {'views':>9} {'+-ref':>7} {'shifted':>8} "
              f"{'block':>8} {'diff':>7}   corner {corner}")
        for (session, where, interface, direction, check), (value, start, end) in sorted(abstract.items()):
            if where != corner or session != "abstract":
                continue
            key = ("block", corner, interface, direction, check)
            if key not in block:
                result.item(False, f"liberty/{corner}/{interface}/{direction}/{check}", "no block path to compare with")
                continue
            _, _, early, late = arrivals[(corner, CLOCK_OF[interface])]
            # a budget counts from the reference register's late arrival in setup, its early one in hold
            arrival = late if check == "setup" else early
            shift = -arrival if direction == "in" else arrival
            if check == "hold":
                shift = -shift
            shifted = value + shift
            reference = block[key][0]
            difference = shifted - reference
            print(f"{interface:14} {direction:3} {check:5} {value:+9.3f} {shift:+7.3f} "
                  f"{shifted:+8.3f} {reference:+8.3f} {difference:+7.3f}")
            way = "optimistic" if difference > 0 else "pessimistic"
            result.item(abs(difference) <= TOLERANCE_NS, f"liberty/{corner}/{interface}/{direction}/{check}",
                        f"views {value:+.3f} ns against the clock at the pin, {shifted:+.3f} ns against the block's "
                        f"reference register, block {reference:+.3f} ns: the views are {way} by {abs(difference):.3f} ns")
        print()


# sign-off's gate-level bench and the job's figures

def check_gatesim(args, result):
    report = json.loads((args.signoff / "report.json").read_text())
    check = report["checks"].get("gatesim")
    if not check:
        result.item(False, "gatesim", f"{args.signoff / 'report.json'} has no gatesim check")
        return
    final = [item for item in check["items"] if item["name"].startswith("final/")]
    failing = [item["name"] for item in final if item["status"] != "pass"]
    workload = next((item for item in final if item["name"] == "final/test=workload"), None)
    result.item(check["status"] == "pass" and final and not failing, "gatesim",
                f"sign-off's gatesim is {check['status']}, {len(final) - len(failing)} of {len(final)} final-netlist "
                f"runs pass; final/test=workload: \"{workload['text'] if workload else 'missing'}\"")


def check_figures(args, result):
    logs = {
        "bench": sorted((args.signoff / "bench").glob("run.test=workload.log")),
        "gatesim_final": sorted((args.signoff / "gatesim" / "final").glob("run.test=workload.*.log")),
        "gatesim_synth": sorted((args.signoff / "gatesim" / "synth").glob("run.test=workload.*.log")),
    }
    for source, files in logs.items():
        if not files:
            result.item(False, f"figures/{source}", f"no workload log under {args.signoff}")
            continue
        seen = {}
        for path in files:
            for name, value in re.findall(r"^FIGURE (lanes|fetch_cycles|model_cycles) (\S+)", path.read_text(), re.M):
                seen.setdefault(name, set()).add(value)
        complete = all(name in seen for name in ("lanes", "fetch_cycles", "model_cycles"))
        single = all(len(values) == 1 for values in seen.values())
        result.item(complete and single, f"figures/{source}",
                    f"{len(files)} workload log{'s' if len(files) > 1 else ''}: "
                    + ", ".join(f"{name} {' '.join(sorted(values))}" for name, values in sorted(seen.items())))
        for name, values in sorted(seen.items()):
            result.figure(f"{source}/{name}", " ".join(sorted(values)), str(files[0].relative_to(args.signoff.parent)))

    figures = json.loads((args.signoff / "report.json").read_text())["figures"]
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        for clock in ("core_clk", "apb_pclk", "tlm_clk"):
            value = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            if value is None:
                result.item(False, f"figures/insertion/{corner}/{clock}", "not in sign-off's report.json")
            else:
                result.figure(f"insertion/{corner}/{clock}", f"{value:.3f}", "sign-off's mean arrival at the registers")
    for name in ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"):
        if name in figures:
            result.figure(name, f"{figures[name]:.4g}", "sign-off's report.json")
    checks = json.loads((args.signoff / "report.json").read_text())["checks"]
    for item in checks.get("ir", {}).get("items", []):
        result.figure(f"ir/{item['name']}", item["status"], item["text"])
    for item in checks.get("clocks", {}).get("items", []):
        if item["name"].startswith("port_skew/func/"):
            result.figure(item["name"], item["status"], item["text"])
    for name in ("clock_power_mw", "leakage_power_mw", "workload_ns"):
        if name in figures:
            result.figure(name, f"{figures[name]:.4g}", "sign-off's report.json")
    instances = args.signoff / "power" / "instances.tsv"
    if instances.exists():
        total = sram = 0.0
        with open(instances) as table:
            next(table)
            for line in table:
                fields = line.rstrip("\n").split("\t")
                total += float(fields[5])
                if fields[1].startswith("sky130_sram_"):
                    sram += float(fields[5])
        result.figure("power/liberty_mw", f"{total * 1000:.1f}", f"cells and SRAMs by their Liberty, {sram * 1000:.1f} mW of it in the SRAMs ({instances.name})")


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--lef", type=Path, help="a LEF in place of the views' own")
    parser.add_argument("--results", type=Path, help="the variant's results folder, with 6_final.odb")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "flow" / "signoff",
                        help="sign-off's output folder of the same variant")
    parser.add_argument("--kit", type=Path, default=ROOT / "build" / "kit")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--power", type=Path, default=ROOT / "signoff" / "mfu.power.toml")
    parser.add_argument("--sdc", type=Path, help="the block SDC; the views' own mfu.sdc by default")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "views_read")
    parser.add_argument("--only", default=",".join(PARTS))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.sdc = args.sdc or args.views / "mfu.sdc"
    parts = args.only.split(",")
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        parser.error(f"unknown parts {' '.join(unknown)}; known: {' '.join(PARTS)}")
    if "liberty" in parts and not args.results:
        parser.error("--results is needed for the liberty part")

    result = Result()
    try:
        declarations, ports = netlist_ports(args.views / "mfu.v")
        macro = read_lef(args.lef or args.views / "mfu.lef")
    except Exception as error:
        result.item(False, "read", f"{type(error).__name__}: {error}")
        parts = [part for part in parts if part in ("gatesim", "figures")]
    steps = [
        ("lef", lambda: check_lef(args, result, macro, ports)),
        ("gds", lambda: check_gds(args, result, macro)),
        ("timing", lambda: check_timing(args, result, declarations, parts)),
        ("gatesim", lambda: check_gatesim(args, result)),
        ("figures", lambda: check_figures(args, result)),
    ]
    for name, step in steps:
        wanted = bool({"liberty", "exceptions", "spef"} & set(parts)) if name == "timing" else name in parts
        if not wanted:
            continue
        try:
            step()
        except Exception as error:
            result.item(False, name, f"{type(error).__name__}: {error}")

    total = result.passed + len(result.failed)
    if result.failed:
        print(f"read_views: FAIL: {len(result.failed)} of {total} items")
        sys.exit(1)
    print(f"read_views: PASS: {total} items")


if __name__ == "__main__":
    main()
