#!/usr/bin/env python3
"""Scan shift simulation of the final netlist in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 10
MARGIN = 64
# each flop is read after the last SNAPSHOTS shifts, so that two flops listed in each
# other's place differ from their listed bits in one read at least, but for 2^-16 of patterns
SNAPSHOTS = 16

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="final Verilog netlist")
parser.add_argument("--chains", required=True, help="chain file written by flow/scan_stitch.tcl")
parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
parser.add_argument("--work", default="build/scan_shift", help="work folder")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each tool")
arguments = parser.parse_args()


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


for path in [arguments.netlist, arguments.chains] + arguments.models:
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# chain file
members = {chain: [] for chain in range(CHAINS)}
with open(arguments.chains) as listing:
    for number, line in enumerate(listing, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{arguments.chains}:{number}: cannot read '{line.rstrip()}'")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if chain not in members:
            fail(f"{arguments.chains}:{number}: chain {chain} out of range")
        if position != len(members[chain]):
            fail(f"{arguments.chains}:{number}: chain {chain} position {position} out of order")
        members[chain].append(instance)
lengths = [len(members[chain]) for chain in range(CHAINS)]
if min(lengths) == 0:
    fail(f"empty chain in {arguments.chains}: lengths {lengths}")

# flops of the netlist against the chain file
scan_flops = set()
plain_flops = set()
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*sky130_fd_sc_hd__(s?e?df\w+)\s+\\?(\S+)\s*\(", line)
        if match:
            kind = scan_flops if match.group(1).startswith(("sdf", "sedf")) else plain_flops
            kind.add(match.group(2))
listed = {instance for chain in members.values() for instance in chain}
if listed - scan_flops:
    fail(f"{len(listed - scan_flops)} listed flops are not scan flops of the netlist, such as {sorted(listed - scan_flops)[0]}")
if scan_flops - listed:
    fail(f"{len(scan_flops - listed)} scan flops are on no chain, such as {sorted(scan_flops - listed)[0]}")
stages = [re.match(r"(.+)[./](first|second)_stage\$", name) for name in plain_flops]
prefixes = {stage.group(1) for stage in stages if stage}
if len(plain_flops) != 6 or None in stages or len(prefixes) != 3:
    fail(f"expected the six reset synchronizer flops off the chains, found {sorted(plain_flops)}")
print(f"{len(scan_flops)} scan flops all on the chains, off them only {', '.join(sorted(plain_flops))}")

# stimulus
cycles = max(lengths) + MARGIN
generator = random.Random(arguments.seed)
pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]

os.makedirs(arguments.work, exist_ok=True)
with open(os.path.join(arguments.work, "pattern.mem"), "w") as stimulus:
    for cycle in range(cycles):
        stimulus.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

# bench
probes = []
for chain in range(CHAINS):
    for position, instance in enumerate(members[chain]):
        probes.append(f'    $fdisplay(dump, "{chain} {position} %0d %b", cycle, dut.\\{instance} .Q);')
bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [9:0] pattern [0:CYCLES-1];
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  integer dump;

  mfu dut (
    .core_clk(clock), .apb_pclk(clock), .tlm_clk(clock),
    .core_rst_n(1'b1), .apb_presetn(1'b1), .tlm_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .model_valid(1'b0), .model_last(1'b0), .model_data(64'd0), .result_ready(1'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .tlm_in_valid(1'b0), .tlm_in_data(128'd0),
    .model_ready(), .result_valid(), .result_last(), .result_data(),
    .apb_prdata(), .apb_pready(), .apb_pslverr(), .tlm_out_valid(), .tlm_out_data()
  );

  task automatic snapshot(input int cycle);
{chr(10).join(probes)}
  endtask

  initial begin
    $readmemb("pattern.mem", pattern);
    dump = $fopen("observed.txt", "w");
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #20;
      $fdisplay(dump, "out %0d %b", cycle, scan_out);
      clock = 1'b1;
      #25;
      if (cycle >= CYCLES - {SNAPSHOTS}) begin
        snapshot(cycle);
      end
      clock = 1'b0;
      #5;
    end
    $fclose(dump);
    $finish;
  end
endmodule
"""
with open(os.path.join(arguments.work, "scan_shift_bench.sv"), "w") as source:
    source.write(bench)

# flops keep their output one time unit behind the clock, so that zero-delay
# clock buffers cannot race the shift
library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
compile_command = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", "scan_shift.vvp",
    "scan_shift_bench.sv", os.path.abspath(arguments.netlist),
    *[os.path.abspath(model) for model in arguments.models],
    os.path.join(library, "primitives.v"), os.path.join(library, "sky130_fd_sc_hd.v"),
]
for command in (compile_command, ["vvp", "-n", "scan_shift.vvp"]):
    try:
        result = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    with open(os.path.join(arguments.work, command[0] + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")

# response
observed = [[None] * cycles for _ in range(CHAINS)]
held = {}
with open(os.path.join(arguments.work, "observed.txt")) as response:
    for line in response:
        fields = line.split()
        if fields[0] == "out":
            cycle, bits = int(fields[1]), fields[2]
            for chain in range(CHAINS):
                observed[chain][cycle] = bits[CHAINS - 1 - chain]
        else:
            held[(int(fields[0]), int(fields[1]), int(fields[2]))] = fields[3]
if any(value is None for row in observed for value in row):
    fail("the simulation ended early")

failures = 0
for chain in range(CHAINS):
    sent = [str(bit) for bit in pattern[chain]]
    received = observed[chain]
    measured = None
    for delay in range(1, cycles - MARGIN // 2):
        if all(received[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
            measured = delay
            break

    wrong = 0
    for position in range(lengths[chain]):
        if any(held.get((chain, position, cycle)) != sent[cycle - position]
               for cycle in range(cycles - SNAPSHOTS, cycles)):
            wrong += 1

    verdict = "pass" if measured == lengths[chain] and wrong == 0 else "FAIL"
    if verdict != "pass":
        failures += 1
    shown = "no intact pattern" if measured is None else f"{measured} cycles"
    print(f"chain {chain}: listed {lengths[chain]}, measured {shown}, "
          f"{wrong} flops off their listed position: {verdict}")

if failures:
    fail(f"{failures} of {CHAINS} chains")
print(f"scan shift: PASS, {sum(lengths)} flops in {CHAINS} chains")
