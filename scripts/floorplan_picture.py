# Placement picture by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("spare", "spare cells", "#000000", r"^spare_"),
    ("forward", "forward recursion", "#0072b2", r"\.u_(forward|fwd_branch|fwd_gate)\."),
    ("backward", "backward recursion", "#e69f00", r"\.u_(backward|bwd_branch|bwd_gate)\."),
    ("posterior", "posterior", "#009e73", r"\.u_(posterior|post_gate)\."),
    ("engine", "engine control, SRAM ports", "#cc79a7", r"^(g_lane_1\.)?u_engine_[01]\."),
    ("west", "input, parser, reset", "#d55e00", r"^u_(input|parser|sync)\."),
    ("east", "output", "#56b4e9", r"^(u_output\.|frame_start_east)"),
]
ENGINE_UNITS = ("forward", "backward", "posterior", "engine")
ENGINE_1_TINT = 0.55
OTHER = ("other", "clock tree, repair buffers", "#b0b0b0")
MACRO_COLOUR = "#505050"
CHANNEL_COLOUR = "#808080"
USED_SPARE_COLOUR = "#ff0000"
INK_COLOUR = "#000000"


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": [], "channels": [], "nets": []}
    with open(path) as source:
        section = None
        statement = []
        in_connections = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Keep a net's connections and skip its wires
            if section == "NETS":
                if words[0] == "-":
                    statement = []
                    in_connections = True
                if in_connections:
                    statement.append(line.split(" + ")[0])
                    if "+" in words or line.rstrip().endswith(";"):
                        in_connections = False
                        design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(statement)))
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place:
                    x, y = int(place.group(2)), int(place.group(3))
                    design["components"][words[1]] = (words[2], x, y, place.group(4))
            elif section == "PINS":
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    design["pins"].append((int(place.group(2)), int(place.group(3))))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [int(number) for number in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
                design["channels"].append(numbers[:4])
    return design


def unit_of(name):
    plain = name.replace("\\", "")
    for key, _, _, pattern in UNITS:
        if re.search(pattern, plain):
            if key in ENGINE_UNITS and plain.startswith("g_lane_1."):
                return key + "_1"
            return key
    return None


# Give the synthesized logic the unit of the registers it feeds
# Synthesis keeps hierarchical names on registers alone. Each unnamed cell takes the unit of the
# nearest named cell downstream of it, so that a stage's logic goes with the register that ends
# the stage. Clock pins, scan and reset inputs are not followed.
def assign_units(design, masters):
    components = design["components"]
    inputs = collections.defaultdict(list)
    for connections in design["nets"]:
        driver = None
        sinks = []
        for instance, pin in connections:
            if instance == "PIN" or instance not in components:
                continue
            master = masters.get(components[instance][0])
            if master and pin in master["outputs"]:
                driver = instance
            else:
                sinks.append((instance, pin))
        if driver is None:
            continue
        for instance, pin in sinks:
            inputs[instance].append((pin, driver))

    units = {}
    queue = collections.deque()
    for name, (master, *_) in components.items():
        unit = unit_of(name)
        if unit and not master.startswith(("FILLER", "TAPCELL")):
            units[name] = unit
            queue.append(name)
    named = len(units)
    while queue:
        name = queue.popleft()
        master = components[name][0]
        register = master.startswith(("DFF", "SDF"))
        macro = masters.get(master, {}).get("block")
        for pin, driver in inputs.get(name, []):
            if (register and pin != "D") or (macro and "clk" in pin):
                continue
            if driver in units or components[driver][0].startswith(("DFF", "SDF", "ICG")):
                continue
            units[driver] = units[name]
            queue.append(driver)
    return units, named


def rgb(text, share=0.0):
    value = int(text.lstrip("#"), 16)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(channel + (255 - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(design, masters, units, png, width, used=()):
    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    micron = design["dbu"]
    top = layout.create_cell("sdm")

    # Colours by layer, engine 1 in a lighter shade of engine 0
    styles = {}
    for key, _, fill, _ in UNITS:
        styles[key] = (rgb(fill), 0)
        if key in ENGINE_UNITS:
            styles[key + "_1"] = (rgb(fill, ENGINE_1_TINT), 0)
    styles[OTHER[0]] = (rgb(OTHER[2]), 0)
    styles["macro"] = (rgb(MACRO_COLOUR), 0)
    styles["channel"] = (rgb(CHANNEL_COLOUR), 5)
    styles["used"] = (rgb(USED_SPARE_COLOUR), 0)
    for key in ("pin", "die", "text"):
        styles[key] = (rgb(INK_COLOUR), 0)
    styles["macro_text"] = (rgb(INK_COLOUR, 1.0), 0)
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(styles)}

    # Cells and macros by unit
    counts = collections.Counter()
    macros = []
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"floorplan_picture: no LEF size for {master_name}")
        if master_name.startswith(("FILLER", "TAPCELL")):
            continue
        cell_width, cell_height = (round(size * micron) for size in master["size"])
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        key = "macro" if master["block"] else units.get(name, OTHER[0])
        counts[key] += 1
        top.shapes(layers[key]).insert(db.Box(x, y, x + cell_width, y + cell_height))
        if master["block"]:
            macros.append((name, db.Box(x, y, x + cell_width, y + cell_height)))

    # Mark the spares that a change uses, larger than the cells so that they show
    for name in used:
        if name not in design["components"]:
            sys.exit(f"floorplan_picture: the change table names {name}, which the DEF lacks")
        master_name, x, y, _ = design["components"][name]
        cell_width, cell_height = (round(size * micron) for size in masters[master_name]["size"])
        box = db.Box(x, y, x + cell_width, y + cell_height).enlarged(micron)
        top.shapes(layers["used"]).insert(box)
        counts["used"] += 1

    # Pin channels, pins and the die
    for x0, y0, x1, y1 in design["channels"]:
        top.shapes(layers["channel"]).insert(db.Box(x0, y0, x1, y1))
    for x, y in design["pins"]:
        top.shapes(layers["pin"]).insert(db.Box(x - micron, y - micron // 8, x + micron, y + micron // 8))
    die = db.Box(*design["die"])
    outline = db.Region(die.enlarged(micron // 5)) - db.Region(die)
    top.shapes(layers["die"]).insert(outline)

    # Name each SRAM along its long side
    generator = db.TextGenerator.default_generator()
    text_scale = 2.5 / (generator.height() * generator.dbu())
    for name, box in macros:
        match = re.search(r"u_(llr_ram|alpha_ram_(\d+))", name)
        title = "SRAM" if not match else "LLR" if match.group(2) is None else f"alpha {match.group(2)}"
        engine = "1" if name.replace("\\", "").startswith("g_lane_1.") else "0"
        text = generator.text(f"engine {engine} {title}", layout.dbu, text_scale)
        text.transform(db.Trans(db.Trans.R90, 0, 0))
        offset = box.center() - text.bbox().center()
        top.shapes(layers["macro_text"]).insert(text.moved(offset.x, offset.y))

    # Legend below the die, two swatches for the units of both engines
    line = 5 * micron
    swatch = 3 * micron
    column = die.width() // 3
    entries = [(key, title) for key, title, _, _ in UNITS]
    entries += [(OTHER[0], OTHER[1]), ("macro", "SRAM macro"), ("channel", "pin channel")]
    if used:
        entries.append(("used", "spare used by the change"))
    notes = ["left swatch engine 0 (lane 0), right swatch engine 1 (lane 1)"]
    for index, (key, title) in enumerate(entries):
        x = die.left + (index % 3) * column
        y = die.bottom - (2 + index // 3) * line
        keys = [key, key + "_1"] if key in ENGINE_UNITS else [key]
        for offset, swatch_key in enumerate(keys):
            left = x + offset * (swatch + micron)
            top.shapes(layers[swatch_key]).insert(db.Box(left, y, left + swatch, y + swatch))
        text = generator.text(title, layout.dbu, text_scale)
        top.shapes(layers["text"]).insert(text.moved(x + 2 * (swatch + micron), y))
    y = die.bottom - (2 + (len(entries) + 2) // 3) * line
    for note in notes:
        text = generator.text(note, layout.dbu, text_scale)
        top.shapes(layers["text"]).insert(text.moved(die.left, y))
        y -= line
    legend_bottom = y + line - micron

    # Draw each layer filled, without outlines
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for key, layer in layers.items():
        fill, pattern = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = pattern
        properties.width = 1 if key == "channel" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Save the die and the legend
    box = db.Box(die.left - micron, legend_bottom, die.right + micron, die.top + micron)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, 2, 0, box.to_dtype(layout.dbu), False)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Placement picture of the design, coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--change-table", help="change table whose spares are marked")
    arguments = parser.parse_args()
    used = []
    if arguments.change_table:
        with open(arguments.change_table) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
        if not rows or rows[0][0] != "spare":
            sys.exit(f"floorplan_picture: {arguments.change_table} has no spare column")
        used = [row[0] for row in rows[1:]]

    # Read the cells and the placed design
    print(f"floorplan_picture: reading {arguments.def_file}")
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)

    # Colour the cells and draw them
    units, named = assign_units(design, masters)
    print(f"floorplan_picture: {len(design['components'])} instances, {named} named by unit, "
          f"{len(units) - named} more given the unit of the cells they feed")
    counts = draw(design, masters, units, arguments.png, arguments.width, used)
    print("floorplan_picture: " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
    expected = ["macro"] + [key for key, *_ in UNITS] + [key + "_1" for key in ENGINE_UNITS]
    if any(not counts.get(key) for key in expected):
        sys.exit("floorplan_picture: a unit or the SRAM macros are missing from the picture")
    print(f"floorplan_picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()
