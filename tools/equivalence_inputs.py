#!/usr/bin/env python3
"""Equivalence inputs."""

import argparse
import re
from pathlib import Path


def cut_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"equivalence: {cell} is not in the pad library")
    depth = 0
    position = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
        if depth == 0:
            return text[:start] + text[position:]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--pad-lib", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--job", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Read pads as plain buffers, since eqcheck takes a pad_cell for a box
# whose output is free, and scan_en would then not reach the scan flops.
# The analog pad leaves the library and becomes a box of its own.
pads = Path(args.pad_lib).read_text()
pads = cut_cell(pads, "sg13g2_IOPadAnalog")
pads = re.sub(r"^\s*pad_cell\s*:\s*true\s*;\n", "", pads, flags=re.M)
(out / "pads.lib").write_text(pads)
print("equivalence: pad library without pad_cell and the analog pad")

# Turn the line and supply pins of the boxes into inputs
# gatesyn ref refuses an inout pin of a box on a net that another pin
# drives. These pins carry no logic, so the analog pad drives each as a box.
for phy in ("usb_phy", "sata_phy"):
    source = Path(args.rtl, f"{phy}.sv").read_text()
    (out / f"{phy}.sv").write_text(re.sub(r"^(\s*)inout\b", r"\1input", source, flags=re.M))
(out / "analog_pad.v").write_text(
    "module sg13g2_IOPadAnalog (input pad, output padres);\nendmodule\n")
print("equivalence: PHY and analog pad boxes with one-way pins")

# Copy the netlist without the scan outputs and their pads
netlist = Path(args.netlist).read_text()
header_end = netlist.index(");")
header = re.sub(r",\s*scan_out\b", "", netlist[:header_end])
netlist = header + netlist[header_end:]
netlist, outputs = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", netlist, count=1, flags=re.M)
netlist, removed = re.subn(r"\n\s*\w+\s+u_pad_scan_out_\d+\s*\([^;]*\);", "", netlist)
if outputs != 1 or removed != 8:
    raise SystemExit(f"equivalence: found {outputs} scan_out ports and {removed} of 8 scan_out pads")
(out / "net.v").write_text(netlist)
print("equivalence: netlist without scan_out and its 8 pads")

# Write the job
libs = ", ".join(f"'{path}'" for path in [*args.libs, str(out / "pads.lib")])
clocks = ", ".join(f"'{name}'" for name in args.clocks)
folder = out.name
Path(args.job).write_text(f"""input_paths:
  - ['{folder}/ref.v', '{folder}/ref.v.boxes']
  - ['{folder}/net.v', '{folder}/ref.v.boxes']
verilog_design1_top: 'uddevalla'
verilog_design2_top: 'uddevalla'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'report.json'
log_file: 'equivalence.log'
""")
print(f"equivalence: job {args.job}")
