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


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


parser = argparse.ArgumentParser()
parser.add_argument("--pad-lib", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--wall", type=int, default=600)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
out = Path(args.out)
inputs = out / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Read pads as plain buffers, since eqcheck takes a pad_cell for a box
# whose output is free, and the core ports would then lose their pads.
# The analog pad leaves the library and becomes a box of its own.
pads = Path(args.pad_lib).read_text()
pads = cut_cell(pads, "sg13g2_IOPadAnalog")
pads = re.sub(r"^\s*pad_cell\s*:\s*true\s*;\n", "", pads, flags=re.M)
(inputs / "pads.lib").write_text(pads)
print("equivalence: pad library without pad_cell and the analog pad")

# Turn the line and supply pins of the boxes into inputs
# gatesyn ref refuses an inout pin of a box on a net that another pin
# drives. These pins carry no logic, so the analog pad drives each as a box.
for phy in ("usb_phy", "sata_phy"):
    source = Path(args.rtl, f"{phy}.sv").read_text()
    (inputs / f"{phy}.sv").write_text(re.sub(r"^(\s*)inout\b", r"\1input", source, flags=re.M))
(inputs / "analog_pad.v").write_text(
    "module sg13g2_IOPadAnalog (input pad, output padres);\nendmodule\n")
print("equivalence: PHY and analog pad boxes with one-way pins")

# Write the job of the top, with the core as a box
libs = quoted(args.libs)
common = f"""coarse_cells: true
budget_wall_s: {args.wall}
threads: {args.threads}
"""
(out / "top.yaml").write_text(f"""input_paths:
  - ['in/top_ref.v', 'in/top_ref.v.boxes']
  - ['in/top_net.v', 'in/top_ref.v.boxes']
verilog_design1_top: 'uddevalla'
verilog_design2_top: 'uddevalla'
liberty_files: [{libs}, 'in/pads.lib']
golden_x: free
mode: replace
{common}report_json: 'top.json'
log_file: 'top.log'
""")

# Write the job of the core
# Registers pair one to one by name, so the claim holds from any state and
# needs no reset. Test mode and scan shift are held off.
(out / "core.yaml").write_text(f"""input_paths:
  - ['in/core_ref.v', 'in/core_ref.v.boxes']
  - ['in/core_net.v', 'in/core_ref.v.boxes']
verilog_design1_top: 'uddevalla_core'
verilog_design2_top: 'uddevalla_core'
liberty_files: [{libs}]
golden_x: free
registers: paired
{common}clock: [{quoted(args.clocks)}]
control_rule: off
clock_gates: as_enables
constants: {{scan_en: 0, test_mode: 0}}
report_json: 'core.json'
log_file: 'core.log'
""")
print(f"equivalence: jobs {out / 'top.yaml'} and {out / 'core.yaml'}")
