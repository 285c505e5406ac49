#!/usr/bin/env python3
# Unloaded copy group
# deliberate test bug: cuts the reset term from the enable of one change gate in a layout
# netlist, so that the reset no longer loads the gate's register group and its compare stays
# unknown after the reset.

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, TraceError  # noqa: E402

RESET_REGISTER = re.compile(r"^\\?u_sync\.rst\$")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STOP = re.compile(r"^(SDF|DFF|ICG|fakeregfile)")
OUTPUTS = ("Y", "QN", "GCLK", "CON", "SN", "H", "L")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reset_inversions(netlist, drivers, net):
    """Inverters between the internal reset register and the net, or None for another source."""
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        cell = netlist.cells[name]
        if FLOP.match(cell):
            return inversions if RESET_REGISTER.match(name) else None
        if BUFFER.match(cell):
            net = netlist.pins[name].get("A")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pins[name].get("A")
        else:
            return None
    return None


def main():
    path = sys.argv[1]
    gate = sys.argv[2] if len(sys.argv) > 2 else "u_engine_0.u_forward.u_set_gate"
    try:
        netlist = Netlist(path)
    except TraceError as error:
        sys.exit(f"xprop_unloaded_copy: {error}")
    drivers = {net: (name, pin) for name, pins in netlist.pins.items()
               for pin, net in pins.items() if pin in OUTPUTS}

    # Find the gate cell of the change gate
    cells = [name for name, cell in netlist.cells.items()
             if cell.startswith("ICG") and plain(name).startswith(gate + ".")]
    if len(cells) != 1:
        sys.exit(f"xprop_unloaded_copy: {len(cells)} clock-gate cells under {gate} in {path}")
    enable = netlist.pins[cells[0]].get("ENA")

    # Take the reset input nearest to the enable, breadth first through its logic
    # The nearest one is the reset term of load = enable & (reset | changed). Deeper ones feed the
    # bank enable, which must stay as it is so that only the group's own load changes.
    frontier = [enable]
    seen = set()
    target = None
    while frontier and target is None:
        following = []
        for net in frontier:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            name, _ = drivers[net]
            if STOP.match(netlist.cells[name]):
                continue
            for pin, source in netlist.pins[name].items():
                if pin in OUTPUTS:
                    continue
                inversions = reset_inversions(netlist, drivers, source)
                if inversions is not None and target is None:
                    target = (name, pin, source, inversions)
                elif inversions is None:
                    following.append(source)
        frontier = following
    if target is None:
        sys.exit(f"xprop_unloaded_copy: no reset input in the enable logic of {cells[0]}")

    # Tie the pin to the value it has while the reset is off
    # The register's QN holds the complement of the reset, so the net equals the reset after an
    # odd number of inverters.
    name, pin, source, inversions = target
    constant = "1'b0" if inversions % 2 else "1'b1"
    text = Path(path).read_text()
    statement = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.M | re.S)
    connection = re.compile(r"\." + pin + r"\(\s*" + re.escape(source) + r"\s*\)")
    if not statement or len(connection.findall(statement.group(0))) != 1:
        sys.exit(f"xprop_unloaded_copy: cannot find {name}/{pin} on {source} in {path}")
    edited = connection.sub(f".{pin}({constant})", statement.group(0))
    print(f"xprop_unloaded_copy: {plain(name)}/{pin} of the enable of {plain(cells[0])} tied to "
          f"{constant} in place of the reset net {plain(source)}")
    with open(path + ".new", "w") as handle:
        handle.write(text[:statement.start()] + edited + text[statement.end():])
    os.replace(path + ".new", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
