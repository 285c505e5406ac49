#!/usr/bin/env python3
# Gate-level netlist for the power bench

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, TraceError, cell_models, without_physical  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the layout netlist without physical-only "
                                     "cells and the kit's models of the cells that it uses.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--models", nargs="*", default=[],
                        help="the project's own cell and macro models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    print(f"gate_netlist: reading {args.netlist}", flush=True)
    # Read the netlist and drop its fill and tap cells, which have no pins and only slow the build
    try:
        netlist = Netlist(args.netlist)
        models, count = cell_models(netlist, args.kit, args.models)
        text, dropped = without_physical(args.netlist, netlist)
    except (TraceError, OSError) as error:
        print(f"gate_netlist: {error}")
        print("GATE NETLIST FAIL")
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "netlist.v").write_text(text)
    (args.out / "cells.v").write_text(models)
    print(f"gate_netlist: {len(netlist.cells) - dropped} cells kept, {dropped} physical-only "
          f"cells dropped, models of {count} cell types in {args.out}/cells.v")
    print("GATE NETLIST PASS")


if __name__ == "__main__":
    main()
