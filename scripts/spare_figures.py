#!/usr/bin/env python3
"""Area, power and utilization of a layout's spare cells, with and without them.

Reads the spare record that the placement stage writes (build/DESIGN/spares.tsv), the kit's LEF
for the cell sizes, and a sign-off run's report.json and power/instances.tsv, and prints the
spares' count, area and power on the workload beside the layout's figures with and without them.
The figures without the spares subtract the spares' own area and power; the layout is not rebuilt
without them. Exits 1 on a missing file, a missing figure or a spare that the power table lacks.
"""

import argparse
import csv
import json
import sys

from floorplan_picture import read_lef


def fail(message):
    print(f"spare_figures: {message}")
    print("SPARE_FIGURES FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spares", required=True, help="spares.tsv of the layout")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of that run")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        with open(args.spares) as source:
            spares = {row[0]: row[1] for row in csv.reader(source, delimiter="\t") if row}
        with open(args.report) as source:
            figures = json.load(source)["figures"]
        with open(args.instances) as source:
            power = {row["instance"]: row for row in csv.DictReader(source, delimiter="\t")}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
    if not spares:
        fail(f"no spare in {args.spares}")

    needed = ["cell_area_um2", "core_area_um2", "macro_area_um2", "utilisation_pct", "logic_power_mw",
              "power_mw", "placed_cells"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{args.report} has no figure {', '.join(missing)}")

    area = 0.0
    watts = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    for name, cell in sorted(spares.items()):
        if cell not in masters:
            fail(f"no LEF size for {cell} of {name}")
        width, height = masters[cell]["size"]
        area += width * height
        if name not in power:
            fail(f"{name} is not in {args.instances}")
        if power[name]["cell"] != cell:
            fail(f"{name} is {power[name]['cell']} in the power table and {cell} in the record")
        for key in watts:
            watts[key] += float(power[name][key])

    spare_mw = watts["total_w"] * 1e3
    utilisation = figures["utilisation_pct"]
    rows = [
        ("spare cells", f"{len(spares)}", f"of {figures['placed_cells']:.0f} placed cells "
         f"({100 * len(spares) / figures['placed_cells']:.2f}%)"),
        ("spare area", f"{area:.1f} um2", f"of {figures['cell_area_um2']:.1f} um2 of cells "
         f"({100 * area / figures['cell_area_um2']:.2f}%)"),
        ("spare power", f"{spare_mw:.3f} mW", f"internal {watts['internal_w'] * 1e3:.3f}, switching "
         f"{watts['switching_w'] * 1e3:.3f}, leakage {watts['leakage_w'] * 1e6:.2f} uW"),
        ("logic power", f"{figures['logic_power_mw']:.2f} mW",
         f"{figures['logic_power_mw'] - spare_mw:.2f} mW less the spares"),
        ("power", f"{figures['power_mw']:.2f} mW", f"{figures['power_mw'] - spare_mw:.2f} mW less the spares"),
        ("cell area", f"{figures['cell_area_um2']:.1f} um2",
         f"{figures['cell_area_um2'] - area:.1f} um2 less the spares"),
        ("utilization", f"{utilisation:.2f}%",
         f"{utilisation - 100 * area / figures['core_area_um2']:.2f}% less the spares"),
    ]
    for name, value, note in rows:
        print(f"  {name:<12} {value:>12}  {note}")
    print("SPARE_FIGURES PASS")


if __name__ == "__main__":
    main()
