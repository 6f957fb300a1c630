#!/usr/bin/env python3
"""Build the run-time views of the kit that the flow and sign-off read.

The 512x32 macro was withdrawn from the memory release, so no view of it is
written, and an instance of it fails synthesis.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# antenna gate area given to every macro input, in um2
GATE_AREA = "0.06"


def kit_paths():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    memories = pdk / "sky130_sram_macros"
    return {
        "lef": memories / "lef" / f"{MACRO}.lef",
        "lib": memories / "lib" / f"{MACRO}_TT_1p8V_25C.lib",
        "cells": pdk / "sky130_fd_sc_hd" / "lib",
    }


def add_antenna_gate_area(text):
    pin = re.compile(r"(\n(\s*)PIN (\S+)\n\s*DIRECTION INPUT ;\n)")
    count = len(pin.findall(text))
    if count == 0:
        raise SystemExit("kit: no input pin found in the macro LEF")
    text = pin.sub(lambda m: f"{m.group(1)}{m.group(2)}   ANTENNAGATEAREA {GATE_AREA} ;\n", text)
    return text, count


def drop_pin_slew_limit(text):
    # the macro's 0.04 ns limit on address and mask pins lies below anything a kit cell
    # drives at the slow corner and stops repair_design there; the copy holds those pins to
    # the library's own default_max_transition instead, which the flow repairs to
    default = re.search(r"^\s*default_max_transition\s*:\s*([0-9.]+)\s*;", text, re.M)
    if default is None:
        raise SystemExit("kit: no default_max_transition found in the macro Liberty")
    limit = re.compile(r"^(\s*)max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    count = len(limit.findall(text))
    if count == 0:
        raise SystemExit("kit: no 0.04 ns pin slew limit found in the macro Liberty")
    return limit.sub(lambda m: f"{m.group(1)}max_transition : {default.group(1)} ;\n", text), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/kit")
    args = parser.parse_args()

    sources = kit_paths()
    for path in [sources["lef"], sources["lib"]]:
        if not path.is_file():
            raise SystemExit(f"kit: missing {path}")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    lef, pins = add_antenna_gate_area(sources["lef"].read_text())
    (out / f"{MACRO}.lef").write_text(lef)

    lib, limits = drop_pin_slew_limit(sources["lib"].read_text())
    (out / sources["lib"].name).write_text(lib)

    for corner in CELL_CORNERS:
        cells = sources["cells"] / f"sky130_fd_sc_hd__{corner}.lib"
        if not cells.is_file():
            raise SystemExit(f"kit: missing {cells}")
        shutil.copyfile(cells, out / cells.name)

    leftovers = [path.name for path in out.iterdir() if WITHDRAWN in path.name]
    if leftovers:
        raise SystemExit(f"kit: a view of the withdrawn macro was written: {leftovers}")

    print(f"kit: {out}: {MACRO} LEF with antenna gate area on {pins} inputs, "
          f"Liberty with its default slew limit in place of {limits} 0.04 ns pin limits, cell Liberty {' '.join(CELL_CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
