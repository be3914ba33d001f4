#!/usr/bin/env python3
"""Core cut of the chip netlist."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
TOP_CELLS = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Filler\w*|sg13g2_Corner|bondpad\w*)$")
FILL_CELLS = re.compile(r"^(sg13g2_Filler\w*|sg13g2_Corner)$")
EMPTY_CELLS = re.compile(r"^(sg13g2_Filler\w*|sg13g2_Corner|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss))$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    raise SystemExit(1)


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xz?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("'", bit) for bit in bits]


class Module:
    """One flat module read as bits."""

    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits(f"'d{token}")
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [(token, i) for i in range(first, last + step, step)]
            position += 3
            return [(token, first)]
        return [(token.rstrip(), "*")]

    def statement_end():
        nonlocal position
        depth = 0
        while tokens[position] != ";" or depth:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
        position += 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "input", "output", "inout", "wire", "logic"):
                    module.port_order.append(tokens[position].rstrip())
                position += 1
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "logic", "reg", "signed"):
                    position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position].rstrip()
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if span is not None:
                        module.ranges[name] = span
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module.assigns.append((left, right))
                position += 1
            else:
                master = word
                position += 1
                if tokens[position] == "#":
                    position += 1
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position].rstrip()
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1].rstrip()
                    position += 3
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    position += 1
                position += 1
                if tokens[position] != ";":
                    statement_end()
                else:
                    position += 1
                module.instances.append((master, name, pins))
        position += 1
    for module in modules.values():
        module.assigns = [(expand(module, left), expand(module, right)) for left, right in module.assigns]
        module.instances = [(master, name, {pin: expand(module, bits) for pin, bits in pins.items()})
                            for master, name, pins in module.instances]
    return modules


def expand(module, bits):
    out = []
    for bit in bits:
        out += module.bits_of(bit[0]) if bit[1] == "*" else [bit]
    return out


def name_of(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    if name.startswith("\\"):
        return f"{name} " if index is None else f"{name} [{index}]"
    return name if index is None else f"{name}[{index}]"


def width_of(span):
    return f" [{span[0]}:{span[1]}]" if span else ""


def connection(pin, bits, naming=None):
    naming = naming or name_of
    if len(bits) == 1:
        return f".{pin}({naming(bits[0])})"
    return f".{pin}({{{', '.join(map(naming, bits))}}})"


class Joins:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def boxes_of(path):
    return {name: module for name, module in read_modules(path).items()}


def pin_bits(box, pin):
    msb, lsb = box.ranges.get(pin, (0, 0))
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def reference_map(reference, boxes, core):
    """Map each pin bit of the top's cells to the core port bit that the RTL joins it to."""
    joins = Joins()
    for left, right in reference.assigns:
        for a, b in zip(left, right):
            joins.join(a, b)
    core_of = {}
    for master, name, pins in reference.instances:
        if name == core:
            for pin, bits in pins.items():
                for index, bit in zip(pin_bits(boxes[master], pin), bits):
                    if bit[0] != "'":
                        core_of.setdefault(joins.find(bit), []).append((pin, index))
    table = {}
    for master, name, pins in reference.instances:
        if name == core:
            continue
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit[0] == "'":
                    continue
                found = core_of.get(joins.find(bit), [])
                if len(found) > 1:
                    fail(f"the RTL joins {name}/{pin} to several core ports: {found}")
                table[(name, pin, position)] = found[0] if found else None
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="top reference with the core as a box")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--top", default="uddevalla")
    parser.add_argument("--core", default="u_core")
    parser.add_argument("--core-module", default="uddevalla_core")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--strip", default="u_core.", help="prefix of flattened core names")
    parser.add_argument("--core-out", required=True)
    parser.add_argument("--top-out", required=True)
    args = parser.parse_args()

    # Read both designs
    netlist = read_modules(args.netlist)[args.top]
    reference = read_modules(args.reference)[args.top]
    boxes = boxes_of(args.boxes)
    core_box = boxes[args.core_module]
    table = reference_map(reference, boxes, args.core)
    print(f"equivalence: {len(netlist.instances)} instances in the netlist, "
          f"{sum(1 for value in table.values() if value)} pad and PHY pin bits join the core in the RTL")

    # Sort the instances into the top and the core
    reference_top = {name for master, name, pins in reference.instances if name != args.core}
    top = set()
    for master, name, pins in netlist.instances:
        if master in boxes or TOP_CELLS.match(master):
            if name not in reference_top and not EMPTY_CELLS.match(master):
                fail(f"{master} {name} is not in the top of the RTL")
            top.add(name)
    missing = reference_top - top - {name for master, name, pins in reference.instances
                                     if EMPTY_CELLS.match(master)}
    if missing:
        fail(f"the netlist lacks {sorted(missing)[:8]}")

    # Hand buffers that only carry a net between pads and PHYs to the top
    trees = Joins()
    for master, name, pins in netlist.instances:
        if BUFFER.match(master) and name not in top:
            trees.join(pins["A"][0], pins["X"][0])
    attached = {}
    for master, name, pins in netlist.instances:
        if BUFFER.match(master) and name not in top:
            continue
        for bits in pins.values():
            for bit in bits:
                if bit[0] != "'":
                    attached.setdefault(trees.find(bit), set()).add(name)
    for master, name, pins in netlist.instances:
        if BUFFER.match(master) and name not in top:
            cells = attached.get(trees.find(pins["A"][0]), set())
            if cells and cells <= top:
                top.add(name)
    core_cells = [(master, name, pins) for master, name, pins in netlist.instances if name not in top]

    # Find the nets that cross the boundary and name them by the core ports
    core_nets = set()
    for master, name, pins in core_cells:
        for bits in pins.values():
            core_nets.update(bit for bit in bits if bit[0] != "'")
    port_of = {}
    for master, name, pins in netlist.instances:
        if name not in top:
            continue
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                target = table.get((name, pin, position)) if name in reference_top else None
                if target is None:
                    if bit in core_nets:
                        fail(f"{name}/{pin} reaches core cells on {name_of(bit)}, which the RTL keeps apart")
                    continue
                if bit[0] == "'":
                    fail(f"{name}/{pin} is tied to {name_of(bit)}, not joined to the core port {target[0]}")
                if bit not in core_nets:
                    if core_box.ports[target[0]] != "input":
                        fail(f"{name}/{pin} takes {name_of(bit)}, which no core cell drives")
                    continue
                known = port_of.get(target)
                if known is not None and known != bit:
                    fail(f"core port {target[0]}[{target[1]}] meets two nets: {name_of(known)} and {name_of(bit)}")
                port_of[target] = bit
    ports_of_net = {}
    for target, bit in port_of.items():
        ports_of_net.setdefault(bit, []).append(target)
    for bit, targets in ports_of_net.items():
        if len(targets) > 1 and any(core_box.ports[port] != "output" for port, index in targets):
            fail(f"{name_of(bit)} joins the core ports {sorted(targets)}")
    for port in netlist.ports:
        for bit in netlist.bits_of(port):
            if bit in core_nets:
                fail(f"the port {port} reaches core cells without a pad")
    print(f"equivalence: {len(core_cells)} core cells, {len(top)} top cells, {len(port_of)} core port bits joined")

    # Write the core with the ports of the RTL
    # Names lose the flattened instance prefix, so that registers keep the
    # names that the core reference gives them.
    def local(bit):
        name, index = bit
        if name == "'":
            return name_of(bit)
        if name.startswith("\\" + args.strip):
            name = "\\" + name[len(args.strip) + 1:]
        return name_of((name, index))

    removed = set(args.remove_port)
    kept = [port for port in core_box.port_order if port not in removed]
    lines = [f"module {args.core_module} (", "  " + ",\n  ".join(kept), ");"]
    for port in kept:
        lines.append(f"  {core_box.ports[port]}{width_of(core_box.ranges.get(port))} {port};")
    taken = set(kept)
    for name in sorted({bit[0] for bit in core_nets}):
        short = local((name, None))
        if short.strip() in taken:
            fail(f"the net {name_of((name, None))} takes a name in use, {short}")
        taken.add(short.strip())
        lines.append(f"  wire{width_of(netlist.ranges.get(name))} {short};")
    for (port, index), bit in sorted(port_of.items()):
        if port in removed:
            continue
        port_bit = name_of((port, index if port in core_box.ranges else None))
        if core_box.ports[port] == "input":
            lines.append(f"  assign {local(bit)} = {port_bit};")
        else:
            lines.append(f"  assign {port_bit} = {local(bit)};")
    for master, name, pins in core_cells:
        lines.append(f"  {master} {local((name, None))} (\n    "
                     + ",\n    ".join(connection(pin, bits, local) for pin, bits in pins.items()) + "\n  );")
    lines.append("endmodule")
    Path(args.core_out).write_text("\n".join(lines) + "\n")

    # Write the top with the core as a box
    # Every pin that the RTL joins to the core takes the net of that core
    # port, so the core's own check covers what the netlist drives there.
    lines = [f"module {args.top} ("]
    lines.append("  " + ",\n  ".join(netlist.port_order))
    lines.append(");")
    for port in netlist.port_order:
        lines.append(f"  {netlist.ports[port]}{width_of(netlist.ranges.get(port))} {port};")
    for port in core_box.port_order:
        lines.append(f"  wire{width_of(core_box.ranges.get(port))} core_{port};")
    cells = []
    top_nets = set()
    dropped = 0
    for master, name, pins in netlist.instances:
        if name not in top:
            continue
        if FILL_CELLS.match(master):
            if any(pins.values()):
                fail(f"{name} ({master}) has signal pins")
            dropped += 1
            continue
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                target = table.get((name, pin, position)) if name in reference_top else None
                if target is not None:
                    bits[position] = (f"core_{target[0]}", target[1] if target[0] in core_box.ranges else None)
                elif bit[0] != "'" and bit[0] not in netlist.ports:
                    top_nets.add(bit[0])
        cells.append(f"  {master} {name_of((name, None))} (\n    "
                     + ",\n    ".join(connection(pin, bits) for pin, bits in pins.items()) + "\n  );")
    for name in sorted(top_nets):
        lines.append(f"  wire{width_of(netlist.ranges.get(name))} {name_of((name, None))};")
    lines += cells
    lines.append(f"  {args.core_module} {args.core} (\n    "
                 + ",\n    ".join(f".{port}(core_{port})" for port in core_box.port_order) + "\n  );")
    lines.append("endmodule")
    Path(args.top_out).write_text("\n".join(lines) + "\n")
    print(f"equivalence: top of {len(cells)} pad, PHY and buffer cells, {dropped} fill and corner cells left out")


if __name__ == "__main__":
    main()
