#!/usr/bin/env python3
"""PHY view check."""

import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
BODY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SLOW_LATENCY = 3.0
TOLERANCE = 1e-6

# Output figures after the clock edge: latest valid, earliest change
# No PHY states an output hold, so the earliest change is the edge itself.
# The two arcs must carry different values of one mode, or the timer merges
# them and times hold from the latest figure.
UTMI_OUTPUT = (7.5, 0.0)
PLL_LOCK_EARLIEST = 0.0
SATA_OUTPUT = (3.7, 0.0)
OUTPUT_WINDOW = ("output_window", "latest", "earliest")

CORNER_VOLTAGES = {"slow_1p08V_125C": 1.08, "typ_1p20V_25C": 1.20, "fast_1p32V_m40C": 1.32}

# Core supply straps under the grid's TopMetal1 stripes
# Each strap must be long enough that two stripes of its net cross it wherever
# the PHY lands, and must keep clear of both pin faces.
STRAP_LAYER = "Metal5"
GRID_PITCH = 75.6
FACE_CLEARANCE = 5.0
CORE_SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}

# Outlines and faces from the floorplan: digital pins face the core, line and
# line supply pins face the pads. The line supplies are analog pins, which
# the chip wires to their own pads, never supply pins.
MACROS = {
    "usb_phy": {"size": (250.0, 800.0), "digital": "E", "analog": "W",
                "line_supplies": ["usb_avdd33", "usb_avdd", "usb_avss"]},
    "sata_phy": {"size": (300.0, 1400.0), "digital": "W", "analog": "E",
                 "line_supplies": ["sata_avdd", "sata_avss"]},
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def parse_lef(path):
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, [float(v) for v in token.group(2).split()]))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = {}
    block = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.S | re.M)
    if block:
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", block.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obs.setdefault(layer, []).append([float(v) for v in token.group(2).split()])
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obs


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def parse_liberty(path):
    text = path.read_text()
    voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}
    supplies = {}
    for name, body in re.findall(r"\bpg_pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        kind = re.search(r"pg_type\s*:\s*(\w+)", body)
        voltage = re.search(r"voltage_name\s*:\s*(\w+)", body)
        supplies[name] = {"type": kind.group(1) if kind else None, "voltage": voltage.group(1) if voltage else None}
    pins = {}
    for match in re.finditer(r'(?<!\w)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        rails = [re.search(rf"related_{rail}_pin\s*:\s*\"?(\w+)", body) for rail in ("power", "ground")]
        rails = tuple(found.group(1) if found else None for found in rails)
        arcs = []
        for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            arc_text = arc.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc_text).group(1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc_text).group(1)
            values = [float(v) for v in re.findall(r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.]+)"', arc_text)]
            mode = re.search(r'\bmode\s*\(\s*(\w+)\s*,\s*"?(\w+)"?\s*\)', arc_text)
            arcs.append((kind, related, values, mode.groups() if mode else None))
        pins[name] = {"direction": direction, "arcs": arcs, "rails": rails}
    modes = {name: set(re.findall(r"mode_value\s*\(\s*(\w+)\s*\)", body))
             for name, body in re.findall(r"mode_definition\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s*\}", text, re.S)}
    return pins, supplies, voltages, modes


def one_value(pin, kind, related):
    found = [values for arc_kind, arc_related, values, _ in pin["arcs"] if arc_kind == kind and arc_related == related]
    if len(found) != 1 or not found[0] or max(found[0]) - min(found[0]) > TOLERANCE:
        return None
    return found[0][0]


# Take the latest and earliest figures from the two clock-to-output arcs by their mode
def output_window(pin, related):
    name, latest, earliest = OUTPUT_WINDOW
    found = {}
    for arc_kind, arc_related, values, mode in pin["arcs"]:
        if arc_kind != "rising_edge" or arc_related != related:
            continue
        if not values or max(values) - min(values) > TOLERANCE or mode is None or mode[0] != name or mode[1] in found:
            return None, None
        found[mode[1]] = values[0]
    if set(found) != {latest, earliest} or found[latest] - found[earliest] < TOLERANCE:
        return None, None
    return found[latest], found[earliest]


def check_lef(views, name, spec):
    path = views / f"{name}.lef"
    print(f"checking {path.name}")
    if not path.exists():
        check(False, f"{path} is missing")
        return {}
    size, pins, obs = parse_lef(path)
    width, height = spec["size"]
    check(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"{name}: outline {size} is not {width} x {height}")
    straps = [shape for pin in CORE_SUPPLIES for layer, shape in pins.get(pin, {}).get("shapes", []) if layer == STRAP_LAYER]
    for layer in BODY_LAYERS:
        covered = area(obs.get(layer, [])) + (area(straps) if layer == STRAP_LAYER else 0.0)
        check(covered >= 0.95 * width * height, f"{name}: OBS on {layer} covers under 95% of the body")

    # Supply pins: VDD and VSS alone, as straps under the grid
    found = {pin: data["use"] for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    check(found == CORE_SUPPLIES, f"{name}: supply pins {found}, not {CORE_SUPPLIES}")
    for pin in CORE_SUPPLIES:
        shapes = pins.get(pin, {}).get("shapes", [])
        check(shapes, f"{name}/{pin}: no shapes")
        for layer, shape in shapes:
            x0, y0, x1, y1 = shape
            check(layer == STRAP_LAYER, f"{name}/{pin}: strap on {layer}, not {STRAP_LAYER}")
            check(FACE_CLEARANCE <= x0 and x1 <= width - FACE_CLEARANCE and 0 <= y0 < y1 <= height,
                  f"{name}/{pin}: strap {shape} reaches a pin face or leaves the outline")
            check(x1 - x0 >= 2 * GRID_PITCH, f"{name}/{pin}: strap {shape} is shorter than two grid pitches")
            check(not any(overlap(shape, other) for other in obs.get(layer, [])), f"{name}/{pin}: strap {shape} lies under OBS")

    # Line supplies: analog pins at the pads
    for pin in spec["line_supplies"]:
        data = pins.get(pin, {})
        check(data.get("use") == "ANALOG" and data.get("direction") == "INOUT",
              f"{name}/{pin}: line supply is {data.get('direction')} {data.get('use')}, not INOUT ANALOG")

    for pin, data in pins.items():
        if pin in CORE_SUPPLIES:
            continue
        face = spec["analog"] if data["use"] == "ANALOG" else spec["digital"]
        for layer, (x0, y0, x1, y1) in data["shapes"]:
            check(layer in PIN_LAYERS, f"{name}/{pin}: pin on {layer}")
            check(0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height, f"{name}/{pin}: pin outside the outline")
            on_face = abs(x0) < TOLERANCE if face == "W" else abs(x1 - width) < TOLERANCE
            check(on_face, f"{name}/{pin}: pin is not on the {face} face")
    return pins


def check_liberty(views, name, corner, lef_pins):
    path = views / f"{name}_{corner}.lib"
    print(f"checking {path.name}")
    if not path.exists():
        check(False, f"{path} is missing")
        return None
    pins, supplies, voltages, modes = parse_liberty(path)
    window_mode, latest, earliest = OUTPUT_WINDOW
    check(modes.get(window_mode) == {latest, earliest},
          f"{path.name}: mode_definition {window_mode} has values {sorted(modes.get(window_mode, []))}, not {latest} and {earliest}")
    lef_directions = {pin: data["direction"].lower() for pin, data in lef_pins.items() if pin not in CORE_SUPPLIES}
    check(set(pins) == set(lef_directions), f"{path.name}: pins differ from the LEF: {sorted(set(pins) ^ set(lef_directions))}")
    for pin, direction in lef_directions.items():
        if pin in pins:
            check(pins[pin]["direction"] == direction, f"{path.name}/{pin}: direction {pins[pin]['direction']}, LEF {direction}")

    # VDD and VSS are the only pg_pins, at the corner's core voltage
    check(set(supplies) == set(CORE_SUPPLIES), f"{path.name}: pg_pins {sorted(supplies)}, not VDD and VSS")
    for pin, kind in PG_TYPES.items():
        if pin in supplies:
            check(supplies[pin]["type"] == kind, f"{path.name}/{pin}: pg_type {supplies[pin]['type']}, not {kind}")
            check(supplies[pin]["voltage"] in voltages, f"{path.name}/{pin}: voltage {supplies[pin]['voltage']} has no voltage_map")
    check(abs(voltages.get("VDD", 0.0) - CORNER_VOLTAGES[corner]) < TOLERANCE and voltages.get("VSS") == 0.0,
          f"{path.name}: voltage_map {voltages}, not VDD {CORNER_VOLTAGES[corner]} and VSS 0")

    # Digital pins hang on VDD and VSS, line pins on neither
    for pin, data in pins.items():
        analog = lef_pins.get(pin, {}).get("use") == "ANALOG"
        wanted = (None, None) if analog else ("VDD", "VSS")
        check(data["rails"] == wanted, f"{path.name}/{pin}: related power and ground pins {data['rails']}, not {wanted}")
    return pins


def check_usb(pins, corner):
    outputs = [p for p in pins if re.match(r"(data_out|rx_valid|rx_active|rx_error|line_state|tx_ready)", p)]
    inputs = [p for p in pins if re.match(r"(data_in|tx_valid|op_mode|xcvr_select|term_select|suspend_m)", p)]
    check(len(outputs) == 14 and len(inputs) == 15, f"usb_phy {corner}: {len(outputs)} UTMI outputs and {len(inputs)} inputs")
    latest_valid, earliest_change = UTMI_OUTPUT
    for pin in outputs + ["pll_lock"]:
        latest, earliest = output_window(pins[pin], "clk_utmi") if pin in pins else (None, None)
        if latest is None:
            check(False, f"usb_phy {corner}/{pin}: no latest and earliest arcs from clk_utmi with distinct figures and modes")
            continue
        if pin != "pll_lock":
            check(abs(latest - latest_valid) < TOLERANCE, f"usb_phy {corner}/{pin}: valid {latest} ns after clk_utmi, not {latest_valid}")
        wanted = PLL_LOCK_EARLIEST if pin == "pll_lock" else earliest_change
        check(abs(earliest - wanted) < TOLERANCE, f"usb_phy {corner}/{pin}: changes {earliest} ns after clk_utmi, not {wanted}")
    for pin in inputs:
        setup = one_value(pins[pin], "setup_rising", "clk_utmi")
        hold = one_value(pins[pin], "hold_rising", "clk_utmi")
        check(setup is not None and abs(setup - 7.5) < TOLERANCE, f"usb_phy {corner}/{pin}: setup {setup} ns, not 7.5")
        check(hold is not None and hold >= 0, f"usb_phy {corner}/{pin}: no hold check")


def check_sata(pins, corner):
    outputs = [p for p in pins if re.match(r"lane[01]_(rx_|tx_ready|link_up)", p)]
    inputs = [p for p in pins if re.match(r"lane[01]_(tx_data|tx_is_k|comreset)", p)]
    check(len(outputs) == 72 and len(inputs) == 68, f"sata_phy {corner}: {len(outputs)} dword outputs and {len(inputs)} inputs")
    latencies = set()

    # Take the latency from the outputs' latest figure, then hold the earliest and the inputs to the same internal edge
    latest_valid, earliest_change = SATA_OUTPUT
    windows = {}
    for pin in outputs:
        windows[pin] = output_window(pins[pin], "clk")
        check(windows[pin][0] is not None, f"sata_phy {corner}/{pin}: no latest and earliest arcs from clk with distinct figures and modes")
        if windows[pin][0] is not None:
            latencies.add(round(windows[pin][0] - latest_valid, 6))
    check(len(latencies) == 1, f"sata_phy {corner}: outputs disagree on the internal latency {sorted(latencies)}")
    latency = min(latencies) if latencies else None
    for pin, (latest, earliest) in windows.items():
        if earliest is None or latency is None:
            continue
        check(abs(earliest - latency - earliest_change) < TOLERANCE,
              f"sata_phy {corner}/{pin}: changes {earliest} ns after clk, not {earliest_change} ns after the internal edge")
    for pin in inputs:
        setup = one_value(pins[pin], "setup_rising", "clk")
        hold = one_value(pins[pin], "hold_rising", "clk")
        check(setup is not None and latency is not None and abs(setup + latency - 3.3) < TOLERANCE,
              f"sata_phy {corner}/{pin}: setup {setup} ns at the pin is not 3.3 ns before the internal edge")
        check(hold is not None and latency is not None and hold >= latency, f"sata_phy {corner}/{pin}: hold {hold} ns ends before the internal edge")
    return latency


def main():
    views = Path(sys.argv[1] if len(sys.argv) > 1 else "views")
    latencies = {}
    for name, spec in MACROS.items():
        lef_pins = check_lef(views, name, spec)
        for corner in CORNERS:
            pins = check_liberty(views, name, corner, lef_pins)
            if pins is None:
                continue
            if name == "usb_phy":
                check_usb(pins, corner)
            else:
                latencies[corner] = check_sata(pins, corner)

    # The internal latency is 3.0 ns at the slow corner and shrinks towards the fast one
    print(f"SATA internal latency by corner: {latencies}")
    slow, typ, fast = (latencies.get(c) for c in CORNERS)
    check(slow is not None and abs(slow - SLOW_LATENCY) < TOLERANCE, f"sata_phy: slow latency {slow}, not {SLOW_LATENCY}")
    check(None not in (slow, typ, fast) and slow >= typ >= fast > 0, "sata_phy: latency does not fall from slow to fast")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
