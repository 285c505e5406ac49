#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import collections
import fnmatch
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


def blocks(text, pattern):
    """Name and body of each group that the pattern opens, up to its closing brace."""
    for match in re.finditer(pattern, text):
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            sys.exit(f"check_handoff: unclosed group at '{match.group(0)}'")
        yield match.group(1) if match.groups() else None, text[start:index]


def read_liberty(path):
    """The cell's pins with direction, clock flag, timing arcs and its clock-to-output range."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    pins = {}
    for name, body in blocks(text, r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{'):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        arcs = set()
        for _, timing in blocks(body, r"\btiming\s*\(\s*\)\s*\{"):
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?', timing)
            arcs.add((kind.group(1) if kind else None, related.group(1) if related else None))
        pins[name] = {
            "direction": direction.group(1).upper() if direction else None,
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "timing": {kind for kind, _ in arcs},
            "arcs": arcs,
            "clock_to_output": [float(value) for value in re.findall(
                r'timing_type\s*:\s*rising_edge;.*?cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)', body, re.S)],
        }
    return cell.group(1) if cell else None, pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def read_netlist(path, top):
    """Port bits, instance count by cell and pin count by net of the netlist's top module."""
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    tokens.append("")
    ports = {}
    buses = {}
    cells = collections.Counter()
    nets = collections.Counter()
    position = 0

    def fail(reason):
        sys.exit(f"check_handoff: {path}: {reason} near '{' '.join(tokens[position:position + 8])}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) - 1:
            fail("unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declared_range():
        if tokens[position] != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    # Count each net that a connection names
    def connect(closing):
        while tokens[position] != closing:
            token = take()
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d*'", token) or token.isdigit():
                continue
            net = name(token)
            if tokens[position] == "[":
                take("[")
                net = f"{net}[{take()}]"
                take("]")
                nets[net] += 1
            elif net in buses:
                for bit in bits(net, *buses[net]):
                    nets[bit] += 1
            else:
                nets[net] += 1

    while tokens[position] and not (tokens[position] == "module" and name(tokens[position + 1]) == top):
        position += 1
    if not tokens[position]:
        sys.exit(f"check_handoff: no module {top} in {path}")
    take("module")
    take()
    while take() != ";":
        pass
    while tokens[position] != "endmodule":
        keyword = take()
        if keyword in DIRECTIONS or keyword == "wire":
            span = declared_range()
            while True:
                net = name(take())
                if span:
                    buses[net] = span
                for bit in bits(net, *span) if span else [net]:
                    nets.setdefault(bit, 0)
                    if keyword in DIRECTIONS:
                        ports[bit] = DIRECTIONS[keyword]
                        nets[bit] += 1
                if take() == ";":
                    break
        elif re.match(r"[A-Za-z_\\]", keyword) and keyword != "assign":
            cells[keyword] += 1
            take()
            take("(")
            while tokens[position] != ")":
                take(".")
                take()
                take("(")
                connect(")")
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
        else:
            position -= 1
            fail("statement not handled")
    return ports, cells, nets


def read_spef(path):
    """Design name, port names and the name of every *D_NET, with the name map resolved."""
    names = {}
    ports = set()
    nets = set()
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                if section == "ports" and line.strip():
                    name = line.split()[0]
                    ports.add(names.get(name, name).replace("\\", ""))
                continue
            words = line.split()
            if words[0] == "*D_NET":
                nets.add(names.get(words[1], words[1]).replace("\\", ""))
                section = None
            elif words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] in ("*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "names" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "ports":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, nets


def hold_free_ports(sdc, names):
    """Ports that a false path covering hold starts from, with nothing to narrow it."""
    free = set()
    for line in sdc.splitlines():
        match = re.match(r"\s*set_false_path\s+(.*)", line)
        if not match or re.search(r"-(to|through)\b", line):
            continue
        options = match.group(1).split()
        if "-setup" in options and "-hold" not in options:
            continue
        source = re.search(r"-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if source:
            for pattern in source.group(1).split():
                free.update(fnmatch.filter(names, pattern))
    return free


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL and the final DEF.")
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--rtl", default="rtl/sdm.sv", help="RTL file of the top module")
    parser.add_argument("--top", default="sdm")
    parser.add_argument("--sram-cell", default="fakeregfile_128x64", help="cell of the SRAM macros")
    parser.add_argument("--srams", type=int, default=10, help="number of SRAM macros in the netlist")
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
    handoff_sdc = open(os.path.join(args.handoff, f"{args.top}.sdc")).read()
    hold_free = hold_free_ports(handoff_sdc, list(ports))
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
        outputs = [port for port, direction in ports.items() if direction == "OUTPUT" and port in lib_pins]
        inputs = [port for port, direction in ports.items() if direction == "INPUT" and port != "clk" and port in lib_pins]
        untimed = sorted(port for port in outputs if ("rising_edge", "clk") not in lib_pins[port]["arcs"])
        check(f"lib/{corner}/clock_to_output", outputs and not untimed,
              f"{len(outputs) - len(untimed)} of {len(outputs)} outputs with a rising_edge arc from clk"
              + (f", none at {', '.join(untimed[:8])}" if untimed else ""))
        untimed = sorted(port for port in inputs if ("setup_rising", "clk") not in lib_pins[port]["arcs"])
        check(f"lib/{corner}/setup", inputs and not untimed,
              f"{len(inputs) - len(untimed)} of {len(inputs)} inputs with a setup_rising arc to clk"
              + (f", none at {', '.join(untimed[:8])}" if untimed else ""))
        # A port whose hold the constraints declare false gets no hold arc in the model.
        expected = [port for port in inputs if port not in hold_free]
        untimed = sorted(port for port in expected if ("hold_rising", "clk") not in lib_pins[port]["arcs"])
        check(f"lib/{corner}/hold", expected and not untimed,
              f"{len(expected) - len(untimed)} of {len(expected)} inputs with a hold_rising arc to clk"
              + (f", none at {', '.join(untimed[:8])}" if untimed else "")
              + (f"; hold false in {args.top}.sdc: {', '.join(sorted(hold_free))}" if hold_free else ""))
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
    netlist_ports, cells, nets = read_netlist(netlist, args.top)
    differ = sorted(set(ports.items()) ^ set(netlist_ports.items()))
    check("netlist/ports", not differ, f"{len(netlist_ports)} port bits as in the RTL" if not differ
          else f"differ at {', '.join(name for name, _ in differ[:8])}")
    physical = sum(count for cell, count in cells.items() if re.match(r"(FILLER|TAPCELL|DECAP)", cell))
    check("netlist/physical", physical == 0, f"{physical} fill, tap or decap instances")
    srams = cells.get(args.sram_cell, 0)
    check("netlist/srams", srams == args.srams, f"{srams} {args.sram_cell} instances, {args.srams} expected")

    # Find the nets that each SPEF must hold
    # The SPEF writer leaves out a net with fewer than two pins, because it has no wire. These are
    # outputs that drive nothing, such as the unused carry of a full adder or an SRAM read bit that
    # nothing reads. Supply nets are left out too, because only signal nets are extracted.
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    wired = {net for net, count in nets.items() if count >= 2 and net not in supplies}
    unused = sum(1 for net, count in nets.items() if count == 0 and net not in supplies)
    single = sum(1 for net, count in nets.items() if count == 1 and net not in supplies)
    print(f"check_handoff: {len(nets)} nets in {args.top}.v, {len(wired)} with two or more pins, "
          f"{single} with one, {unused} with none")

    # Check the parasitics
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"{args.top}_{corner}.spef")
        print(f"check_handoff: reading {path}")
        design, spef_ports_found, spef_nets = read_spef(path)
        missing = sorted(port for port in ports if port not in spef_ports_found)
        check(f"spef/{corner}/ports", design == args.top and not missing,
              f"design {design}, {len(ports) - len(missing)} of {len(ports)} ports"
              + (f", missing {', '.join(missing[:8])}" if missing else ""))
        missing = sorted(wired - spef_nets)
        unknown = sorted(spef_nets - set(nets))
        check(f"spef/{corner}/nets", spef_nets and not missing and not unknown,
              f"{len(spef_nets)} *D_NET, {len(wired) - len(missing)} of {len(wired)} nets with two or more pins"
              + f" ({single + unused} with fewer left out)"
              + (f", missing {', '.join(missing[:8])}" if missing else "")
              + (f", {len(unknown)} not in {args.top}.v: {', '.join(unknown[:8])}" if unknown else ""))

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
