#!/usr/bin/env python3
"""PHY abstract and timing views."""

from pathlib import Path

HERE = Path(__file__).resolve().parent

# Corners of the kit, with the SATA PHY's internal dword clock latency and the
# transition on every PHY output. The latency scales like a buffer chain of the
# kit from the slow corner's 3.0 ns.
CORNERS = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125, "latency": 3.0, "transition": 0.20},
    "typ_1p20V_25C": {"voltage": 1.20, "temperature": 25, "latency": 1.9, "transition": 0.14},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40, "latency": 1.3, "transition": 0.10},
}

# Interface budgets
UTMI_OUTPUT_VALID = 7.5
UTMI_INPUT_SETUP = 7.5
UTMI_INPUT_HOLD = 0.5
PLL_LOCK_DELAY = 1.5
SATA_OUTPUT_VALID = 3.7
SATA_INPUT_SETUP = 3.3
SATA_INPUT_HOLD = 0.2

# Earliest output change after the clock edge
# No PHY states an output hold, so every output may change at its own clock
# edge. Hold at the chip's receiving flops is timed against these figures.
UTMI_OUTPUT_HOLD = 0.0
PLL_LOCK_HOLD = 0.0
SATA_OUTPUT_HOLD = 0.0
OUTPUT_WINDOW = "output_window"

INPUT_CAPACITANCE = 0.005
OUTPUT_MAX_CAPACITANCE = 0.3
PIN_LAYER = "Metal3"
PIN_DEPTH = 2.0
PIN_WIDTH = 0.5
OBS_INSET = 2.5

# Core supply straps
# Both PHYs take VDD and VSS from the core grid for their digital ports. The
# UTMI and dword pins are driven and sampled by core flops at the core
# voltage, and the chip has no level shifters, so the PHYs' drivers and
# receivers on these pins must sit on the core rails. The line supplies stay
# analog pins wired to their own pads and never join the core grid. The
# straps run across the body on Metal5, under the grid's TopMetal1 stripes,
# which reach them by vias wherever they cross, and stop short of both pin
# faces.
STRAP_LAYER = "Metal5"
STRAP_WIDTH = 4.0
STRAP_PITCH = 100.0
STRAP_INSET = 10.0
STRAP_CLEARANCE = 1.0


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width - 1, -1, -1)]


def usb_phy():
    inputs_sync = bits("data_in", 8) + ["tx_valid"] + bits("op_mode", 2) + bits("xcvr_select", 2) + ["term_select", "suspend_m"]
    outputs_sync = bits("data_out", 8) + ["rx_valid", "rx_active", "rx_error"] + bits("line_state", 2) + ["tx_ready", "pll_lock"]
    analog = ["usb_dp", "usb_dm", "usb_vbus", "usb_rref", "usb_avdd33", "usb_avdd", "usb_avss"]
    supplies = {"usb_avdd33", "usb_avdd", "usb_avss"}

    # East face, north to south: transmit side, clocks, receive side
    east = inputs_sync + ["tx_ready"] + ["clk_utmi", "clk_pll", "ref_clk", "pll_lock"] + [p for p in outputs_sync if p not in ("tx_ready", "pll_lock")]
    pitch = 20.16
    top = 400.0 + pitch * (len(east) - 1) / 2
    pins = []
    for i, name in enumerate(east):
        pins.append(side_pin(name, "E", top - i * pitch, 250.0, PIN_WIDTH))
    for i, name in enumerate(analog):
        width = 10.0 if name in supplies else 2.0
        pins.append(side_pin(name, "W", 700.0 - i * 100.0, 250.0, width))

    arcs = {}
    for name in outputs_sync:
        arcs[name] = ("out", "clk_utmi", lambda c: UTMI_OUTPUT_VALID, lambda c: UTMI_OUTPUT_HOLD)

    # The lock flag is a status register of the PHY in the UTMI clock, not a UTMI signal
    arcs["pll_lock"] = ("out", "clk_utmi", lambda c: PLL_LOCK_DELAY, lambda c: PLL_LOCK_HOLD)
    for name in inputs_sync:
        arcs[name] = ("in", "clk_utmi", lambda c: UTMI_INPUT_SETUP, lambda c: UTMI_INPUT_HOLD)
    kinds = {"clk_utmi": "clock_out", "clk_pll": "clock_out", "ref_clk": "clock_in"}
    for name in analog:
        kinds[name] = "analog"
    for name in inputs_sync:
        kinds[name] = "input"
    for name in outputs_sync:
        kinds[name] = "output"
    pins += core_straps(250.0, 800.0)
    kinds.update(VDD="power", VSS="ground")
    return {"name": "usb_phy", "width": 250.0, "height": 800.0, "pins": pins, "kinds": kinds, "arcs": arcs}


def sata_phy():
    def lane(n):
        return (bits(f"lane{n}_tx_data", 32) + [f"lane{n}_tx_is_k", f"lane{n}_comreset"],
                [f"lane{n}_tx_ready", f"lane{n}_link_up", f"lane{n}_rx_valid", f"lane{n}_rx_is_k"] + bits(f"lane{n}_rx_data", 32))

    lane0_in, lane0_out = lane(0)
    lane1_in, lane1_out = lane(1)
    analog_north = ["sata0_txp", "sata0_txn", "sata0_rxp", "sata0_rxn"]
    analog_middle = ["sata_rref", "sata_avdd", "sata_avss"]
    analog_south = ["sata1_txp", "sata1_txn", "sata1_rxp", "sata1_rxn"]
    supplies = {"sata_avdd", "sata_avss"}

    # West face: lane 0 in the north half, lane 1 in the south half
    pitch = 6.72
    pins = []
    for i, name in enumerate(lane0_in + lane0_out):
        pins.append(side_pin(name, "W", 1300.0 - i * pitch, 300.0, PIN_WIDTH))
    for i, name in enumerate(["clk", "ref_clk"]):
        pins.append(side_pin(name, "W", 710.08 - i * 20.16, 300.0, PIN_WIDTH))
    for i, name in enumerate(lane1_out[::-1] + lane1_in[::-1]):
        pins.append(side_pin(name, "W", 100.0 + (len(lane1_in + lane1_out) - 1 - i) * pitch, 300.0, PIN_WIDTH))

    # East face, facing the line pads
    for i, name in enumerate(analog_north + analog_middle + analog_south):
        width = 10.0 if name in supplies else 2.0
        pins.append(side_pin(name, "E", 1200.0 - i * 100.0, 300.0, width))

    arcs = {}
    kinds = {"clk": "clock_in", "ref_clk": "clock_in"}
    for name in lane0_out + lane1_out:
        arcs[name] = ("out", "clk", lambda c: CORNERS[c]["latency"] + SATA_OUTPUT_VALID, lambda c: CORNERS[c]["latency"] + SATA_OUTPUT_HOLD)
        kinds[name] = "output"
    for name in lane0_in + lane1_in:
        arcs[name] = ("in", "clk", lambda c: SATA_INPUT_SETUP - CORNERS[c]["latency"], lambda c: CORNERS[c]["latency"] + SATA_INPUT_HOLD)
        kinds[name] = "input"
    for name in analog_north + analog_middle + analog_south:
        kinds[name] = "analog"
    pins += core_straps(300.0, 1400.0)
    kinds.update(VDD="power", VSS="ground")
    return {"name": "sata_phy", "width": 300.0, "height": 1400.0, "pins": pins, "kinds": kinds, "arcs": arcs}


def side_pin(name, side, y, width, size):
    x0 = 0.0 if side == "W" else width - PIN_DEPTH
    return {"name": name, "shapes": [(PIN_LAYER, (x0, y - size / 2, x0 + PIN_DEPTH, y + size / 2))]}


# Alternate VDD and VSS straps from the bottom edge up
def strap_rows(height):
    rows = []
    for k in range(int(height // STRAP_PITCH)):
        rows += [("VDD", STRAP_PITCH * k + STRAP_PITCH / 4), ("VSS", STRAP_PITCH * k + 3 * STRAP_PITCH / 4)]
    return rows


def core_straps(width, height):
    pins = []
    for net in ("VDD", "VSS"):
        shapes = [(STRAP_LAYER, (STRAP_INSET, y - STRAP_WIDTH / 2, width - STRAP_INSET, y + STRAP_WIDTH / 2))
                  for name, y in strap_rows(height) if name == net]
        pins.append({"name": net, "shapes": shapes})
    return pins


# Cover Metal5 but for the straps and their clearance
def strap_obstructions(width, height):
    rects = []
    bottom = 0.0
    for _, y in strap_rows(height):
        low, high = y - STRAP_WIDTH / 2 - STRAP_CLEARANCE, y + STRAP_WIDTH / 2 + STRAP_CLEARANCE
        rects.append((0.0, bottom, width, low))
        rects.append((0.0, low, STRAP_INSET - STRAP_CLEARANCE, high))
        rects.append((width - STRAP_INSET + STRAP_CLEARANCE, low, width, high))
        bottom = high
    rects.append((0.0, bottom, width, height))
    return rects


def lef_direction(kind):
    return {"clock_out": "OUTPUT", "output": "OUTPUT", "clock_in": "INPUT", "input": "INPUT"}.get(kind, "INOUT")


def lef_use(kind):
    return {"clock_out": "CLOCK", "clock_in": "CLOCK", "analog": "ANALOG", "power": "POWER", "ground": "GROUND"}.get(kind, "SIGNAL")


def write_lef(macro):
    width, height = macro["width"], macro["height"]
    lines = ["# Generated by views/phy_views.py; change that script, not this file.", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {macro['name']}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  FOREIGN {macro['name']} 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for pin in macro["pins"]:
        kind = macro["kinds"][pin["name"]]
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {lef_direction(kind)} ;", f"    USE {lef_use(kind)} ;"]
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", "    END"]
        lines.append(f"  END {pin['name']}")

    # Pull the pin layers back from the pin faces so that the router reaches the pins
    lines.append("  OBS")
    lines += ["    LAYER Metal1 ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines.append(f"    LAYER {STRAP_LAYER} ;")
    lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in strap_obstructions(width, height)]
    for layer in ("Metal2", "Metal3", "Metal4"):
        lines += [f"    LAYER {layer} ;", f"      RECT {OBS_INSET:.3f} 0.000 {width - OBS_INSET:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {macro['name']}", "", "END LIBRARY", ""]
    (HERE / f"{macro['name']}.lef").write_text("\n".join(lines))


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.3f}"); }}'


def bus_key(name):
    return name.split("[")[0] if "[" in name else None


def pin_group(macro, name, corner, indent):
    kind = macro["kinds"][name]
    pad = " " * indent
    lines = [f'{pad}pin ("{name}") {{' if "[" in name else f"{pad}pin ({name}) {{"]
    if kind in ("input", "clock_in"):
        lines += [f"{pad}  direction : input;", f"{pad}  capacitance : {INPUT_CAPACITANCE};"]
    elif kind in ("output", "clock_out"):
        lines += [f"{pad}  direction : output;", f"{pad}  max_capacitance : {OUTPUT_MAX_CAPACITANCE};"]
    else:
        lines += [f"{pad}  direction : inout;", f"{pad}  capacitance : {INPUT_CAPACITANCE};"]
    if kind.startswith("clock"):
        lines.append(f"{pad}  clock : true;")

    # Hang the digital pins on the core supplies and leave the line pins on their own
    if kind != "analog":
        lines += [f"{pad}  related_power_pin : VDD;", f"{pad}  related_ground_pin : VSS;"]
    arc = macro["arcs"].get(name)
    transition = CORNERS[corner]["transition"]

    # Give each output a latest-valid arc and an earliest-change arc from the same edge
    # Each arc carries its own value of the output window mode. OpenSTA, and
    # OpenROAD with it, merge two untagged arcs of one pin pair and time both
    # from the first one's figures. No constraint sets the mode, so both arcs
    # stay active, and the timer takes the later for setup and the earlier for hold.
    if arc and arc[0] == "out":
        for window, delay in (("latest", arc[2](corner)), ("earliest", arc[3](corner))):
            lines += [f"{pad}  timing () {{", f"{pad}    related_pin : \"{arc[1]}\";", f"{pad}    timing_type : rising_edge;",
                      f"{pad}    mode ({OUTPUT_WINDOW}, \"{window}\");",
                      f"{pad}    {scalar('cell_rise', delay)}", f"{pad}    {scalar('cell_fall', delay)}",
                      f"{pad}    {scalar('rise_transition', transition)}", f"{pad}    {scalar('fall_transition', transition)}",
                      f"{pad}  }}"]
    if arc and arc[0] == "in":
        for check, value in (("setup_rising", arc[2](corner)), ("hold_rising", arc[3](corner))):
            lines += [f"{pad}  timing () {{", f"{pad}    related_pin : \"{arc[1]}\";", f"{pad}    timing_type : {check};",
                      f"{pad}    {scalar('rise_constraint', value)}", f"{pad}    {scalar('fall_constraint', value)}",
                      f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines


def write_liberty(macro, corner, notes):
    settings = CORNERS[corner]
    library = f"{macro['name']}_{corner}"
    lines = ["/* Generated by views/phy_views.py; change that script, not this file. */", f"library ({library}) {{", "  delay_model : table_lookup;", '  time_unit : "1ns";', '  voltage_unit : "1V";',
             '  current_unit : "1uA";', "  capacitive_load_unit (1, pf);", '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1nW";', "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 20;", "  slew_lower_threshold_pct_fall : 20;",
             "  slew_upper_threshold_pct_rise : 80;", "  slew_upper_threshold_pct_fall : 80;",
             "  slew_derate_from_library : 1;", "  nom_process : 1;",
             f"  nom_voltage : {settings['voltage']};", f"  nom_temperature : {settings['temperature']};",
             f"  operating_conditions ({corner}) {{", "    process : 1;",
             f"    temperature : {settings['temperature']};", f"    voltage : {settings['voltage']};", "  }",
             f"  default_operating_conditions : {corner};",
             f"  voltage_map (VDD, {settings['voltage']});", "  voltage_map (VSS, 0.0);"]
    buses = {}
    for pin in macro["pins"]:
        key = bus_key(pin["name"])
        if key:
            buses.setdefault(key, []).append(pin["name"])
    for key, members in sorted(buses.items()):
        lines += [f"  type ({key}_type) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(members)};", f"    bit_from : {len(members) - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += [f"  cell ({macro['name']}) {{", f"    area : {macro['width'] * macro['height']:.1f};",
              "    is_macro_cell : true;", "    dont_touch : true;", "    dont_use : true;"]
    for note in notes(corner):
        lines.append(f"    /* {note} */")
    lines += [f"    mode_definition ({OUTPUT_WINDOW}) {{", "      mode_value (latest) { }", "      mode_value (earliest) { }", "    }"]
    lines += ["    pg_pin (VDD) {", "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
              "    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
    done = set()
    for pin in macro["pins"]:
        key = bus_key(pin["name"])
        if macro["kinds"][pin["name"]] in ("power", "ground"):
            continue
        if key is None:
            lines += pin_group(macro, pin["name"], corner, 4)
        elif key not in done:
            done.add(key)
            kind = macro["kinds"][buses[key][0]]
            direction = {"input": "input", "output": "output"}[kind]
            lines += [f"    bus ({key}) {{", f"      bus_type : {key}_type;", f"      direction : {direction};"]
            for member in sorted(buses[key], key=lambda n: -int(n.split("[")[1][:-1])):
                lines += pin_group(macro, member, corner, 6)
            lines.append("    }")
    lines += ["  }", "}", ""]
    (HERE / f"{library}.lib").write_text("\n".join(lines))


def main():
    usb = usb_phy()
    sata = sata_phy()
    write_lef(usb)
    write_lef(sata)
    for corner in CORNERS:
        write_liberty(usb, corner, lambda c: [
            f"UTMI outputs change no earlier than {UTMI_OUTPUT_HOLD} ns and are valid {UTMI_OUTPUT_VALID} ns after the rising clk_utmi edge, inputs needed {UTMI_INPUT_SETUP} ns before it",
            f"pll_lock is a status register on clk_utmi, changing no earlier than {PLL_LOCK_HOLD} ns and valid {PLL_LOCK_DELAY} ns after its edge",
            "clk_utmi and clk_pll are sources: the constraints create the clocks on these pins"])
        write_liberty(sata, corner, lambda c: [
            f"internal dword clock lags pin clk by {CORNERS[c]['latency']} ns at this corner",
            f"dword outputs change no earlier than {SATA_OUTPUT_HOLD} ns and are valid {SATA_OUTPUT_VALID} ns after the internal edge, inputs needed {SATA_INPUT_SETUP} ns before it"])


if __name__ == "__main__":
    main()
