#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus: no control output unknown after reset."""

import argparse
import glob
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "REPLACEMENT"),
                    help="simulate REPLACEMENT in place of the RTL file FILE")
parser.add_argument("--work", default="build/xcheck", help="work folder")
parser.add_argument("--timeout", type=int, default=600, help="seconds allowed to each tool")
arguments = parser.parse_args()


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


with open(arguments.design) as description:
    files = json.load(description)["files"]
replacements = dict(arguments.replace)
for original in replacements:
    if original not in files:
        fail(f"{original} is not an RTL file of {arguments.design}")
files = [replacements.get(path, path) for path in files]

library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd")
for path in ["tests/xcheck_tb.sv", *files]:
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# icarus reads only part of the rtl's systemverilog, so the front end of
# synthesis elaborates it first, without optimization
models = sorted(glob.glob("tb/models/*.v"))
os.makedirs(arguments.work, exist_ok=True)
elaborated = os.path.join(arguments.work, "mfu_elaborated.v")
script = "; ".join([
    f"read_liberty -lib {library}/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
    *[f"read_verilog -sv -lib {model}" for model in models],
    f"read_slang {' '.join(files)} --top mfu",
    "hierarchy -top mfu",
    "proc",
    "memory -nomap",
    "bmuxmap",
    "demuxmap",
    "bwmuxmap",
    "opt_clean",
    f"write_verilog -noattr {elaborated}",
])
image = os.path.join(arguments.work, "xcheck.vvp")
commands = [
    ["yosys", "-q", "-l", os.path.join(arguments.work, "yosys.log"), "-p", script],
    ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xcheck_tb", "-o", image,
     "tests/xcheck_tb.sv", elaborated, *models,
     f"{library}/verilog/primitives.v", f"{library}/verilog/sky130_fd_sc_hd.v"],
    ["vvp", "-n", image],
]
output = ""
for command in commands:
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    output += result.stdout + result.stderr
    if result.returncode != 0:
        print(output[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")
with open(os.path.join(arguments.work, "xcheck.log"), "w") as log:
    log.write(output)

verdicts = [line for line in output.splitlines() if line.startswith("XCHECK")]
print("\n".join(verdicts))
if not any(line.startswith("XCHECK PASS") for line in verdicts):
    fail("control outputs unknown, or the bench did not finish")
print("xcheck: PASS")
