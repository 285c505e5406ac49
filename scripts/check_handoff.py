#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import gzip
import os
import re
import sys

import klayout.db

CORNERS = ("SS", "TT", "FF")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def rtl_ports(path, top):
    """Port bits and directions of the top module's ANSI header."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b.*?\(.*?\)\s*;", text, re.S)
    if not match:
        sys.exit(f"check_handoff: no module {top} in {path}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, msb, lsb, name in declaration.findall(text[match.start():match.end()]):
        for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
            ports[bit] = DIRECTIONS[direction]
    return ports


def read_def(path):
    """Die size in um and each pin's direction, layer and rectangle."""
    units = None
    die = None
    pins = {}
    section = False
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                start = re.match(r"\s*-\s+(\S+)\s.*?DIRECTION\s+(\w+)", line)
                if start:
                    pin = {"direction": start.group(2), "layers": set(), "shape": None}
                    pins[start.group(1)] = pin
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer and pin is not None:
                    pin["layers"].add(layer.group(1))
                    pin["shape"] = [int(value) for value in layer.groups()[1:]]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed and pin is not None and pin["shape"]:
                    x, y = int(placed.group(1)), int(placed.group(2))
                    if placed.group(3) != "N":
                        sys.exit(f"check_handoff: pin orientation {placed.group(3)} is not handled")
                    x0, y0, x1, y1 = pin["shape"]
                    pin["rect"] = tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))
    if units is None or die is None or not pins:
        sys.exit(f"check_handoff: no units, die area or pins in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


def read_lef(path):
    """Macro size and each pin's direction, use, layers and rectangles."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "layers": set(), "rects": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
    return size, pins


def read_liberty(path):
    """The cell's pins with direction, clock flag and timing types, and its clock-to-output range."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1).upper() if direction else None,
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "timing": set(re.findall(r"\btiming_type\s*:\s*(\w+)", body)),
            "related": set(re.findall(r'\brelated_pin\s*:\s*"?(\w+)"?', body)),
            "clock_to_output": [float(value) for value in re.findall(
                r'timing_type\s*:\s*rising_edge;.*?cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)', body, re.S)],
        }
    return cell.group(1) if cell else None, pins


def verilog_ports(path, top):
    """Port bits of the netlist's top module and the count of fill and tap instances."""
    ports = {}
    physical = 0
    in_top = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{top}\b", line):
                in_top = True
            elif in_top:
                declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
                if declaration:
                    direction, msb, lsb, name = declaration.groups()
                    for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                        ports[bit] = DIRECTIONS[direction]
                if re.match(r"\s*endmodule", line):
                    in_top = False
            if re.match(r"\s*(FILLER|TAPCELL|DECAP)\w*\s", line):
                physical += 1
    return ports, physical


def spef_port_names(path):
    """Port names of a SPEF, with the name map resolved."""
    names = {}
    ports = set()
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, name).replace("\\", ""))
    return design, ports


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL and the final DEF.")
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--rtl", default="rtl/sdm.sv", help="RTL file of the top module")
    parser.add_argument("--top", default="sdm")
    args = parser.parse_args()

    # Check that every view is there
    names = [f"{args.top}.{ext}" for ext in ("gds", "lef", "v", "sdc")] + [f"{args.top}_shift.sdc"]
    names += [f"{args.top}_{corner}.{ext}" for corner in CORNERS for ext in ("lib", "spef")]
    for name in names:
        path = os.path.join(args.handoff, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        check(f"file/{name}", size > 0, f"{size} bytes" if size else "missing or empty")
    if failures:
        print(f"HANDOFF FAIL: {len(failures)} checks failed: {', '.join(failures)}")
        return 1

    # Read the reference views
    print(f"check_handoff: reading {args.rtl}")
    ports = rtl_ports(args.rtl, args.top)
    print(f"check_handoff: {len(ports)} port bits in the RTL")
    print(f"check_handoff: reading {args.def_file}")
    die_width, die_height, def_pins = read_def(args.def_file)

    # Check the abstract
    lef_path = os.path.join(args.handoff, f"{args.top}.lef")
    print(f"check_handoff: reading {lef_path}")
    size, lef_pins = read_lef(lef_path)
    check("lef/size", size is not None and abs(size[0] - die_width) < 1e-6 and abs(size[1] - die_height) < 1e-6,
          f"{size[0]:g} x {size[1]:g} um, DEF die {die_width:g} x {die_height:g} um" if size else "no SIZE")
    missing = sorted(port for port in ports if port not in lef_pins)
    check("lef/ports", not missing, f"{len(ports) - len(missing)} of {len(ports)} RTL ports"
          + (f", missing {', '.join(missing[:8])}" if missing else ""))
    wrong = sorted(port for port in ports if port in lef_pins and lef_pins[port]["direction"] != ports[port])
    check("lef/directions", not wrong, "as in the RTL" if not wrong else f"differ at {', '.join(wrong[:8])}")
    layers = {}
    misplaced = []
    for port in ports:
        if port not in lef_pins or port not in def_pins:
            continue
        pin = lef_pins[port]
        if not pin["layers"] or pin["layers"] != def_pins[port]["layers"]:
            misplaced.append(f"{port} on {'/'.join(sorted(pin['layers'])) or 'no layer'}")
        elif "rect" in def_pins[port] and not any(
                all(abs(a - b) < 1e-6 for a, b in zip(rect, def_pins[port]["rect"])) for rect in pin["rects"]):
            misplaced.append(f"{port} away from its DEF shape")
        for layer in pin["layers"]:
            layers[layer] = layers.get(layer, 0) + 1
    not_in_def = sorted(port for port in ports if port not in def_pins)
    check("lef/layers", not misplaced and not not_in_def,
          ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
          + (f"; wrong: {', '.join(misplaced[:8])}" if misplaced else "")
          + (f"; not in the DEF: {', '.join(not_in_def[:8])}" if not_in_def else ""))
    extra = sorted(name for name, pin in lef_pins.items() if name not in ports and pin["use"] not in ("POWER", "GROUND"))
    check("lef/extra_pins", not extra, "none" if not extra else ", ".join(extra[:8]))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        expected = def_pins.get(net, {}).get("layers", set())
        check(f"lef/{net}", pin is not None and pin["use"] == use and pin["layers"] == expected and expected,
              f"USE {pin['use']} on {'/'.join(sorted(pin['layers']))}, {len(pin['rects'])} shapes" if pin else "missing")

    # Check the timing views
    clock_to_output = {}
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"{args.top}_{corner}.lib")
        print(f"check_handoff: reading {path}")
        cell, lib_pins = read_liberty(path)
        check(f"lib/{corner}/cell", cell == args.top, f"cell {cell}")
        missing = sorted(port for port in ports if port not in lib_pins)
        check(f"lib/{corner}/ports", not missing, f"{len(ports) - len(missing)} of {len(ports)} RTL ports"
              + (f", missing {', '.join(missing[:8])}" if missing else ""))
        wrong = sorted(port for port in ports if port in lib_pins and lib_pins[port]["direction"] != ports[port])
        check(f"lib/{corner}/directions", not wrong, "as in the RTL" if not wrong else f"differ at {', '.join(wrong[:8])}")
        clock = lib_pins.get("clk")
        flagged = clock is not None and clock["clock"]
        tree = clock is not None and "max_clock_tree_path" in clock["timing"]
        check(f"lib/{corner}/clk", flagged and tree, "no clk pin" if clock is None else
              f"clock attribute {'set' if flagged else 'missing'}, tree delay {'given' if tree else 'missing'}")
        untimed = sorted(port for port, direction in ports.items() if port != "clk" and port in lib_pins
                         and not (lib_pins[port]["timing"] & {"setup_rising", "rising_edge"}
                                  and "clk" in lib_pins[port]["related"]))
        check(f"lib/{corner}/arcs", not untimed, "every other port timed against clk" if not untimed
              else f"no arc to clk at {', '.join(untimed[:8])}")
        values = [value for pin in lib_pins.values() for value in pin["clock_to_output"]]
        clock_to_output[corner] = max(values) if values else None

    # Check that each view holds its own corner
    # With several corners loaded in one session, every view gets the slow clock-to-output.
    order = [clock_to_output[corner] for corner in CORNERS]
    check("lib/corners", None not in order and order[0] > order[1] > order[2],
          ", ".join(f"{corner} {value:.1f} ps" if value is not None else f"{corner} none"
                    for corner, value in clock_to_output.items()) + " latest clock to output")

    # Check the netlist
    netlist = os.path.join(args.handoff, f"{args.top}.v")
    print(f"check_handoff: reading {netlist}")
    netlist_ports, physical = verilog_ports(netlist, args.top)
    differ = sorted(set(ports.items()) ^ set(netlist_ports.items()))
    check("netlist/ports", not differ, f"{len(netlist_ports)} port bits as in the RTL" if not differ
          else f"differ at {', '.join(name for name, _ in differ[:8])}")
    check("netlist/physical", physical == 0, f"{physical} fill, tap or decap instances")

    # Check the parasitics
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"{args.top}_{corner}.spef")
        design, spef_ports_found = spef_port_names(path)
        missing = sorted(port for port in ports if port not in spef_ports_found)
        check(f"spef/{corner}", design == args.top and not missing,
              f"design {design}, {len(ports) - len(missing)} of {len(ports)} ports"
              + (f", missing {', '.join(missing[:8])}" if missing else ""))

    # Check that the constraints stand alone
    for mode, name in (("func", f"{args.top}.sdc"), ("shift", f"{args.top}_shift.sdc")):
        sdc = open(os.path.join(args.handoff, name)).read()
        unquoted = re.sub(r"\{[^{}]*\}", "{}", sdc)
        helpers = re.findall(r"^\s*source\b.*|\$\w+|\bat_mean_arrival\b|\bmean_clock_arrival\b", unquoted, re.M)
        check(f"sdc/{mode}/standalone", not helpers,
              "no sourced file or variable" if not helpers else ", ".join(helpers[:4]))
        clock = re.search(r"^create_clock -name clk -period (\S+) \[get_ports clk\]", sdc, re.M)
        check(f"sdc/{mode}/clock", clock is not None, f"clk of {clock.group(1)} ps" if clock else "no clock clk")
    check("sdc/func/scan_off", re.search(r"^set_case_analysis 0 \[get_ports scan_en\]",
                                         open(os.path.join(args.handoff, f"{args.top}.sdc")).read(), re.M) is not None,
          "scan_en held at 0")

    # Check the GDS top cell against the die
    gds = os.path.join(args.handoff, f"{args.top}.gds")
    print(f"check_handoff: reading {gds}")
    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    inside = box is not None and box.left >= -1e-6 and box.bottom >= -1e-6 \
        and box.right <= die_width + 1e-6 and box.top <= die_height + 1e-6
    check("gds/top", tops == [args.top] and inside,
          f"top cells {', '.join(tops)}" + (f", extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um" if box else ""))

    if failures:
        print(f"HANDOFF FAIL: {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
