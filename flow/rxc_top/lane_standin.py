#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

WIDTH = 112.0
HEIGHT = 56.0
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.24
M5_PITCH = 0.048
SOUTH_PORTS = ("lane_data", "lane_valid", "lane_rclk", "lane_rst_n")
CLOCKS = ("core_clk", "lane_rclk", "scan_clk")

# partition M6: supply straps, and one band in three left free for the top
M6_PERIOD = 5.76
M6_BAND = 1.92
STRAP_WIDTH = 0.544

# estimates in ps, with the partition's clock insertion folded in
TIMING = {
    "slow": {"setup": 20.0, "hold": 60.0, "clock_to_q": 200.0, "slew": 30.0},
    "fast": {"setup": 10.0, "hold": 40.0, "clock_to_q": 120.0, "slew": 15.0},
}


def read_ports(manual):
    section = Path(manual).read_text().split("Partition ports\n", 1)[1]
    table = section.split(".. list-table::", 1)[1]
    table = re.split(r"\n\n(?=\S)", table, 1)[0]
    ports = []
    for row in re.split(r"\n   \* - ", table)[2:]:
        cells = [c.strip() for c in re.split(r"\n     - ", row)]
        names = re.findall(r"``(\w+)``", cells[0])
        dirs = [d.strip() for d in cells[1].split(",")]
        widths = [int(w) for w in cells[2].split(",")]
        for index, name in enumerate(names):
            direction = dirs[min(index, len(dirs) - 1)]
            width = widths[min(index, len(widths) - 1)]
            ports.append((name, "input" if direction == "in" else "output", width))
    if not ports:
        raise SystemExit("no partition ports found in " + manual)
    return ports


def related_clock(name, bit):
    if name in ("lane_data", "lane_valid", "lane_rst_n") or (name.startswith("scan_") and bit == 0):
        return "lane_rclk"
    return "core_clk"


def bits(ports):
    for name, direction, width in ports:
        for bit in range(width):
            yield name, direction, width, bit


def pin_name(name, width, bit):
    return f"{name}[{bit}]" if width > 1 else name


def write_lef(ports, path):
    south = [p for p in bits(ports) if p[0] in SOUTH_PORTS]
    north = [p for p in bits(ports) if p[0] not in SOUTH_PORTS]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO rxc_lane",
        "  CLASS BLOCK ;",
        "  FOREIGN rxc_lane 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def edge(pins, y_low, y_high):
        tracks = int(WIDTH / M5_PITCH)
        step = tracks // (len(pins) + 1)
        for index, (name, direction, width, bit) in enumerate(pins):
            x = (index + 1) * step * M5_PITCH + M5_PITCH / 4
            lines.extend([
                f"  PIN {pin_name(name, width, bit)}",
                f"    DIRECTION {direction.upper()} ;",
                "    USE CLOCK ;" if name in CLOCKS else "    USE SIGNAL ;",
                "    PORT",
                f"      LAYER {PIN_LAYER} ;",
                f"        RECT {x - PIN_WIDTH / 2:.3f} {y_low:.3f} "
                f"{x + PIN_WIDTH / 2:.3f} {y_high:.3f} ;",
                "    END",
                f"  END {pin_name(name, width, bit)}",
            ])

    edge(north, HEIGHT - PIN_DEPTH, HEIGHT)
    edge(south, 0.0, PIN_DEPTH)

    straps = {"VDD": [], "VSS": []}
    blocked = []
    y = 0.0
    while y + M6_PERIOD <= HEIGHT + 1e-6:
        used_low, used_high = y + M6_BAND / 2, y + M6_PERIOD - M6_BAND / 2
        quarter = (used_high - used_low) / 4
        straps["VDD"].append(used_low + quarter)
        straps["VSS"].append(used_high - quarter)
        blocked.append((used_low, used_high))
        y += M6_PERIOD
    for net, centres in straps.items():
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;",
                      f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
                      "    PORT", "      LAYER M6 ;"])
        for centre in centres:
            lines.append(f"        RECT 0.000 {centre - STRAP_WIDTH / 2:.3f} "
                         f"{WIDTH:.3f} {centre + STRAP_WIDTH / 2:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"])
    margin = PIN_DEPTH + 0.2
    lines.extend(["    LAYER M5 ;", f"      RECT 0.000 {margin:.3f} {WIDTH:.3f} {HEIGHT - margin:.3f} ;"])
    lines.append("    LAYER M6 ;")
    clearance = STRAP_WIDTH / 2 + 0.1
    for (low, high), vdd, vss in zip(blocked, straps["VDD"], straps["VSS"]):
        spans = [(low, vdd - clearance), (vdd + clearance, vss - clearance), (vss + clearance, high)]
        for bottom, top in spans:
            if top - bottom > 0.05:
                lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {top:.3f} ;")
    lines.extend(["  END", "END rxc_lane", "", "END LIBRARY", ""])
    Path(path).write_text("\n".join(lines))


def write_lib(ports, corner, path):
    values = TIMING[corner]
    out = [
        f"library (rxc_lane_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1, ff);",
        '  pulling_resistance_unit : "1kohm";',
        f"  nom_voltage : {0.63 if corner == 'slow' else 0.77};",
        f"  nom_temperature : {100 if corner == 'slow' else 25};",
        "  nom_process : 1;",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10; slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90; slew_upper_threshold_pct_fall : 90;",
    ]
    widths = sorted({w for _, _, w in ports if w > 1})
    for width in widths:
        out.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                   f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    out.extend([
        "  cell (rxc_lane) {",
        f"    area : {WIDTH * HEIGHT:.2f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }",
        "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }",
    ])

    def arcs(name, direction, bit):
        clock = related_clock(name, bit)
        if name in CLOCKS:
            return []
        if name == "scan_mode":
            return []
        if direction == "output":
            body = []
            for edge in ("rise", "fall"):
                body.append(f"cell_{edge} (scalar) {{ values (\"{values['clock_to_q']}\"); }}")
                body.append(f"{edge}_transition (scalar) {{ values (\"{values['slew']}\"); }}")
            return [f"timing () {{ related_pin : \"{clock}\"; timing_type : rising_edge; "
                    + " ".join(body) + " }"]
        if name.endswith("rst_n"):
            kinds = (("recovery_rising", values["setup"]), ("removal_rising", values["hold"]))
            return [f"timing () {{ related_pin : \"{clock}\"; timing_type : {kind}; "
                    f"rise_constraint (scalar) {{ values (\"{value}\"); }} }}"
                    for kind, value in kinds]
        kinds = (("setup_rising", values["setup"]), ("hold_rising", values["hold"]))
        return [f"timing () {{ related_pin : \"{clock}\"; timing_type : {kind}; "
                f"rise_constraint (scalar) {{ values (\"{value}\"); }} "
                f"fall_constraint (scalar) {{ values (\"{value}\"); }} }}"
                for kind, value in kinds]

    for name, direction, width in ports:
        attributes = [f"direction : {direction};"]
        if direction == "input":
            attributes.append(f"capacitance : {2.0 if name in CLOCKS else 0.8};")
        else:
            attributes.append("max_capacitance : 40;")
        if name in CLOCKS:
            attributes.append("clock : true;")
        if width == 1:
            out.append(f"    pin ({name}) {{ " + " ".join(attributes + arcs(name, direction, 0)) + " }")
            continue
        out.append(f"    bus ({name}) {{ bus_type : bus{width}; " + " ".join(attributes))
        for bit in range(width):
            pin_arcs = arcs(name, direction, bit)
            if pin_arcs:
                out.append(f"      pin ({name}[{bit}]) {{ " + " ".join(pin_arcs) + " }")
        out.append("    }")
    out.extend(["  }", "}", ""])
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manual", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ports = read_ports(args.manual)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(ports, out / "rxc_lane.lef")
    for corner in TIMING:
        write_lib(ports, corner, out / f"rxc_lane_{corner}.lib")
    print(f"rxc_lane stand-in: {len(ports)} ports, {sum(w for _, _, w in ports)} bits")


if __name__ == "__main__":
    main()
