#!/usr/bin/env python3
"""Register pairing for the core job."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence_cut import fail, read_modules  # noqa: E402

WORD_REGISTERS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$dlatch"}
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def sequential_cells(libraries):
    cells = set()
    for library in libraries:
        text = Path(library).read_text()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            if re.search(r"\b(ff|latch)\s*\(", block) and "clock_gating_integrated_cell" not in block:
                cells.add(name)
    return cells


def bit_name(bit):
    name, index = bit
    name = name.lstrip("\\")
    return name if index is None else f"{name}[{index}]"


def token(name):
    if name.startswith("\\"):
        return re.compile(re.escape(name) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\.])" + re.escape(name) + r"(?![\w$])")


def read_name(name):
    if name.startswith("\\"):
        return name.rstrip() + "$read"
    return name + "$read"


def add_port(text, module, port, width, declare_wire):
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\(", text)
    text = text[:header.end()] + f"{port}, " + text[header.end():]
    close = text.index(";", header.end()) + 1
    lines = f"\n  input [{width - 1}:0] {port};"
    if declare_wire:
        lines += f"\n  wire [{width - 1}:0] {port};"
    return text[:close] + lines + text[close:]


def folded_row(row, rows, bits):
    """Row that a select tree over the index reads where it leaves out the missing rows."""
    base = 0
    for bit in reversed(range(bits)):
        half = 1 << bit
        if rows - base <= half:
            row &= ~half
        elif row & half:
            base += half
    return row


def fold_past_end(text, module, array):
    rows = sorted((int(match.group(1)), name) for name in module.ranges
                  if (match := re.fullmatch(re.escape("\\" + array) + r"\[(\d+)\]", name.rstrip())))
    if not rows or [row for row, _ in rows] != list(range(len(rows))):
        fail(f"{array} has no rows 0 to N-1 in the reference")
    width = module.ranges[rows[0][1]][0] - module.ranges[rows[0][1]][1] + 1
    count = len(rows)
    bits = (count - 1).bit_length()
    if count == 1 << bits or width & (width - 1):
        fail(f"{array} has {count} rows of {width} bits, which leaves no rows to fold or no plain shift")
    names = [name.rstrip() for _, name in rows]
    operand = "{ " + " , ".join(reversed(names)) + "  }"
    folded = "{ " + " , ".join(names[folded_row(row, count, bits)] for row in reversed(range(1 << bits))) + "  }"
    cell = re.compile(r"(\\\$shiftx\s+#\(\s*\.A_SIGNED\(32'd0\),\s*\.A_WIDTH\(32'd)(\d+)(\),\s*\.B_SIGNED\(32'd0\),"
                      r"\s*\.B_WIDTH\(32'd)(\d+)(\),[^;]*?\.A\()(.*?)(\),\n[^;]*?\.Y\()(\S+)(\)\n  \);)")
    reads = []

    def shift(match):
        if match.group(6) != operand:
            return match.group(0)
        if int(match.group(2)) != count * width or int(match.group(4)) != bits + (width - 1).bit_length():
            fail(f"a read of {array} is not a shift of {count} rows of {width} bits by a {bits}-bit index")
        reads.append(match.group(8))
        return (match.group(1) + str((1 << bits) * width) + match.group(3) + match.group(4) + match.group(5)
                + folded + match.group(7) + match.group(8) + match.group(9))

    # Read the folded rows past the end, and take the x arm of the range check out
    text = cell.sub(shift, text)
    if not reads:
        fail(f"no indexed read of all {count} rows of {array} in the reference")
    for read in reads:
        guard = re.compile(r"(\\\$mux\s+#\(\s*\.WIDTH\(32'd\d+\)\s*\)\s+\S+\s+\(\s*\.A\(" + re.escape(read)
                           + r"\),\s*\.B\()\d+'bx+\)")
        text, found = guard.subn(lambda match: f"{match.group(1)}{read})", text)
        if found != 1:
            fail(f"the read {read} of {array} has {found} range checks, not one")
    past = ", ".join(f"{row} as {folded_row(row, count, bits)}" for row in range(count, 1 << bits))
    print(f"equivalence: {len(reads)} read(s) of {array} take rows {past}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="uddevalla_core")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--port", default="unpaired_register_q")
    parser.add_argument("--most-cut", type=int, default=64)
    parser.add_argument("--fold-past-end", nargs="*", default=[])
    args = parser.parse_args()

    # Read both sides
    golden = read_modules(args.reference)[args.module]
    candidate = read_modules(args.netlist)[args.module]
    sequential = sequential_cells(args.libs)

    # List the stored bits of each side by name
    golden_bits = []
    for master, name, pins in golden.instances:
        if master.lstrip("\\") in WORD_REGISTERS:
            golden_bits += [bit for bit in pins["Q"] if bit[0] != "'"]
    candidate_registers = {}
    for master, name, pins in candidate.instances:
        if master in sequential:
            candidate_registers[CELL_SUFFIX.sub("", name.lstrip("\\").rstrip())] = (master, name, pins)
    golden_names = {bit_name(bit) for bit in golden_bits}
    golden_only = [bit for bit in golden_bits if bit_name(bit) not in candidate_registers]
    candidate_only = sorted(name for name in candidate_registers if name not in golden_names)
    print(f"equivalence: {len(golden_bits)} register bits in the RTL, {len(candidate_registers)} in the netlist")
    print(f"equivalence: {len(golden_only)} RTL bits without a netlist register, read as x: "
          + ", ".join(bit_name(bit) for bit in golden_only[:12]) + (" ..." if len(golden_only) > 12 else ""))
    print(f"equivalence: {len(candidate_only)} netlist registers without an RTL register, cut: "
          + ", ".join(candidate_only[:12]) + (" ..." if len(candidate_only) > 12 else ""))
    if len(candidate_only) > args.most_cut:
        fail(f"more than {args.most_cut} netlist registers have no RTL register of their name, "
             "so synthesis or layout no longer keeps the names of the RTL")

    # Read the RTL bits that synthesis dropped as x
    # Every read of such a net goes through a copy in which those bits are x.
    # The register itself keeps its name, so that its other bits still pair.
    dropped = {}
    for name, index in golden_only:
        dropped.setdefault(name, set()).add(index)
    text = Path(args.reference).read_text()
    head, _, body = text.partition(f"module {args.module}")
    lines = body.split("\n")
    for number, line in enumerate(lines):
        stripped = line.strip()
        if number == 0 or stripped.startswith(("wire ", "input ", "output ", "inout ", "reg ", ".Q(", ".Y(")):
            continue
        prefix = ""
        if stripped.startswith("assign "):
            prefix, _, line = line.partition("=")
            prefix += "="
        for name in dropped:
            if name in line:
                line = token(name).sub(lambda match: read_name(match.group(0)), line)
        lines[number] = prefix + line
    body = "\n".join(lines)
    wires = []
    assigns = []
    for name, indexes in dropped.items():
        span = golden.ranges.get(name)
        copy = read_name(name)
        if span is None:
            wires.append(f"  wire {copy} ;")
            assigns.append(f"  assign {copy}  = 1'bx;")
            continue
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        parts = ["1'bx" if index in indexes else f"{name} [{index}]" for index in range(msb, lsb + step, step)]
        wires.append(f"  wire [{msb}:{lsb}] {copy} ;")
        assigns.append(f"  assign {copy}  = {{ {', '.join(parts)} }};")
    header_end = body.index(";") + 1
    end = body.rindex("endmodule")
    body = (body[:header_end] + "\n" + "\n".join(wires) + body[header_end:end]
            + "\n".join(assigns) + "\n" + body[end:])
    text = head + f"module {args.module}" + body

    # Fold reads past the last row of the listed arrays
    # An indexed read of an array whose row count is not a power of two is
    # x past the last row. golden_x: free cannot pass such a read even where
    # the index never gets there in function mode, so each index past the end
    # reads the row that a select tree over the index reads when it leaves
    # out the missing rows. The netlist must then read that row there too.
    for array in args.fold_past_end:
        text = fold_past_end(text, golden, array)

    # Cut the netlist registers that have no RTL register
    # Their outputs become inputs of both sides, so the check has to hold
    # for any value they might take. The lockup latches of the scan chains
    # are such registers, and only scan pins read them.
    netlist = Path(args.netlist).read_text()
    for position, name in enumerate(candidate_only):
        master, instance, pins = candidate_registers[name]
        block = re.compile(r"\n  " + re.escape(master) + r" " + re.escape(instance) + r"\s*\(.*?\n  \);", re.S)
        netlist, count = block.subn("", netlist)
        if count != 1:
            fail(f"{instance} is not found once in {args.netlist}")
        outputs = [bits for pin, bits in pins.items() if pin in ("Q", "Q_N") and bits]
        if len(outputs) != 1 or len(outputs[0]) != 1:
            fail(f"{instance} has other outputs than one Q")
        output = outputs[0][0]
        net = output[0] if output[1] is None else f"{output[0]} [{output[1]}]"
        netlist = netlist.replace("\nendmodule", f"\n  assign {net} = {args.port}[{position}];\nendmodule", 1)
    if candidate_only:
        netlist = add_port(netlist, args.module, args.port, len(candidate_only), False)
        text = add_port(text, args.module, args.port, len(candidate_only), True)

    # Write both sides in place
    Path(args.reference).write_text(text)
    Path(args.netlist).write_text(netlist)
    print(f"equivalence: pairs written to {args.reference} and {args.netlist}")


if __name__ == "__main__":
    main()
