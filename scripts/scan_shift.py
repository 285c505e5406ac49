#!/usr/bin/env python3
# Scan chain tracer

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FLOP = re.compile(r"^DFFASRHQN")
OTHER_STATE = re.compile(r"^(DFF|SDF|DHL|DLL|SDL|DLH)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FLOPS = 2


class TraceError(Exception):
    pass

# Give the kit flops' QN a delay of 10 ps in the copy, so that the result does not rest on how a
# simulator orders the events of one clock edge. Without delays a flop changes QN in the time
# step of its edge, and a flop behind a longer clock path could take its neighbour's new value.
CLOCK_TO_Q = "#(0.01)"


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statement_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.read_port(words)
                continue
            if words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise TraceError(f"assign statements are not traced: {statement.strip()}")
                continue
            match = statement_pattern.match(statement)
            if not match:
                raise TraceError(f"cannot read statement: {statement.strip()[:120]}")
            cell, name, connections = match.groups()
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in pin_pattern.findall(connections):
                if net:
                    self.pins[name][pin] = net
                    self.loads[net].append((name, pin))

    def read_port(self, words):
        direction = words[0]
        if words[1].startswith("["):
            high, low = (int(bit) for bit in words[1][1:-1].split(":"))
            name = words[2]
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[words[1]] = direction

    def instances(self, pattern):
        return [name for name, cell in self.cells.items() if pattern.match(cell)]

    def reach(self, net, wanted):
        """Pins that wanted(cell, pin) accepts and scan outputs that net reaches through
        buffers and inverters, each with the number of inverters on the way, modulo 2."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if wanted(cell, pin):
                    found.append((name, pin, parity))
                elif pin == "A" and BUFFER.match(cell) and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], parity))
                elif pin == "A" and INVERTER.match(cell) and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], parity ^ 1))
        return found


def trace_chain(netlist, index):
    """Flops of chain `index` from scan_in to scan_out, with the inverters after each."""
    start = f"scan_in[{index}]"
    if netlist.ports.get(start) != "input":
        raise TraceError(f"no input port {start}")
    chain = []
    net = start
    seen = set()
    while True:
        found = netlist.reach(net, lambda cell, pin: pin == "SI" and SCAN_FLOP.match(cell))
        if len(found) != 1:
            where = chain[-1][0] if chain else start
            targets = ", ".join(f"{name}/{pin}" for name, pin, _ in found) or "nothing"
            raise TraceError(f"chain {index} after {where} reaches {targets}")
        name, pin, parity = found[0]
        if chain:
            chain[-1][1] = parity
        else:
            head_parity = parity
        if name == "port":
            if pin != f"scan_out[{index}]":
                raise TraceError(f"chain {index} ends at {pin}")
            return chain, head_parity
        if name in seen:
            raise TraceError(f"chain {index} loops at {name}")
        seen.add(name)
        chain.append([name, 0])
        net = netlist.pins[name].get("QN")
        if net is None:
            raise TraceError(f"{name} drives no QN net")


def check_enables(netlist, spares):
    """Every scan flop and clock gate takes scan_en through buffers alone, spare flops aside."""
    found = netlist.reach("scan_en", lambda cell, pin: pin == "SE" and (
        SCAN_FLOP.match(cell) or cell.startswith("ICG")))
    reached = {name: parity for name, pin, parity in found if pin == "SE"}
    problems = []
    for name, cell in netlist.cells.items():
        if name in spares:
            if name in reached:
                problems.append(f"spare {name} ({cell}) takes scan_en")
            continue
        if SCAN_FLOP.match(cell) or cell.startswith("ICG"):
            if name not in reached:
                problems.append(f"{name} ({cell}) does not take scan_en on SE")
            elif reached[name]:
                problems.append(f"{name} ({cell}) takes scan_en inverted on SE")
    return problems, len(reached)


def chain_include(chains, head_parities):
    """SystemVerilog include with the chain lengths, their inversion and the flop samples."""
    lengths = [len(chain) for chain in chains]
    inverts = []
    lines = ["// Written by scripts/scan_shift.py from the netlist; do not edit.",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int MAX_LENGTH = {max(lengths)};"]
    samples = []
    for index, (chain, head) in enumerate(zip(chains, head_parities)):
        # From scan_in, every flop inverts once and each link adds its own inverters
        parity = head
        for _, link in chain:
            parity ^= 1 ^ link
        inverts.append(parity)

        # Index k of a chain's sample is the flop whose value leaves k shifts after capture
        after = 0
        for k, (name, link) in enumerate(reversed(chain)):
            after ^= link
            samples.append(f"    bits[{index}][{k}] = dut.{name} .QN ^ 1'b{after};")
            after ^= 1
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" +
                 ", ".join(str(length) for length in lengths) + "};")
    lines.append("localparam bit CHAIN_INVERT [CHAINS] = '{" +
                 ", ".join(f"1'b{bit}" for bit in inverts) + "};")
    lines.append("")
    lines.append("task automatic sample_chains(output logic [MAX_LENGTH-1:0] bits [CHAINS]);")
    lines.append("  begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      bits[chain] = '0;")
    lines.extend(samples)
    lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def kit_modules(kit_dir):
    modules = {}
    primitives = []
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives.append((match.group(1), match.group(0)))
    if not modules:
        raise TraceError(f"no cell models in {kit_dir}")
    return modules, primitives


def without_physical(path, netlist):
    """Text of a netlist without its fill and tap cells, which have no pins, and their count."""
    kept = []
    dropped = 0
    for line in Path(path).read_text().splitlines(keepends=True):
        words = line.split()
        if len(words) == 3 and words[2] == "();" and PHYSICAL.match(words[0]):
            dropped += 1
            continue
        kept.append(line)
    physical = sum(1 for cell in netlist.cells.values() if PHYSICAL.match(cell))
    if dropped != physical:
        raise TraceError(f"dropped {dropped} of {physical} physical-only cells")
    return "".join(kept), dropped


def cell_models(netlist, kit_dir, project_models):
    """Kit models renamed to the flavours that the netlist uses."""
    defined = set()
    for path in project_models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    modules, primitives = kit_modules(kit_dir)
    used = sorted(set(netlist.cells.values()) - defined)
    lines = ["// Run-time copy of the kit's cell models, renamed to the netlist's flavours",
             "`timescale 1ns / 10ps"]
    names = set()
    for name, text in primitives:
        if name not in names:
            names.add(name)
            lines.append(text)
    missing = []
    for cell in used:
        if PHYSICAL.match(cell):
            lines.append(f"module {cell};\nendmodule")
            continue
        source = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if source not in modules:
            missing.append(cell)
            continue
        text = modules[source].replace(source, cell, 1)
        if "altos_dff" in text:
            text = re.sub(r"\bbuf\s*\((QN?)\s*,", rf"buf {CLOCK_TO_Q} (\1,", text)
        lines.append(text)
    if missing:
        raise TraceError(f"no model for {', '.join(missing)}")
    return "\n".join(lines) + "\n", len(used)


def run(args):
    print(f"scan_shift: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    print(f"scan_shift: {len(netlist.cells)} instances, {len(netlist.ports)} port bits",
          flush=True)
    errors = []

    # Count the state elements
    # Spare flops stay off the chains with their scan pins tied, so they are counted apart.
    spares = {name for name in netlist.instances(SCAN_FLOP) if fnmatch.fnmatchcase(name, args.spares)}
    scan_flops = [name for name in netlist.instances(SCAN_FLOP) if name not in spares]
    sync_flops = netlist.instances(SYNC_FLOP)
    others = [name for name in netlist.instances(OTHER_STATE)
              if not SCAN_FLOP.match(netlist.cells[name]) and
              not SYNC_FLOP.match(netlist.cells[name])]
    print(f"scan_shift: {len(scan_flops)} scan flops, {len(spares)} spare flops off the chains, "
          f"{len(sync_flops)} synchronizer flops, {len(others)} other state elements", flush=True)
    if len(sync_flops) != SYNC_FLOPS:
        errors.append(f"{len(sync_flops)} synchronizer flops, expected {SYNC_FLOPS}")
    for name in others[:10]:
        errors.append(f"{name} ({netlist.cells[name]}) is a flop outside the chains")
    if not scan_flops:
        errors.append("no scan flops")
    inputs = [port for port, direction in netlist.ports.items()
              if port.startswith("scan_in[") and direction == "input"]
    if len(inputs) != args.chains:
        errors.append(f"{len(inputs)} scan inputs, expected {args.chains}")

    # Trace every chain
    chains = []
    heads = []
    for index in range(args.chains):
        chain, head = trace_chain(netlist, index)
        inverters = head + sum(link for _, link in chain)
        inverted = (len(chain) + inverters) % 2
        print(f"scan_shift: chain {index}: {len(chain)} flops, {inverters} inverters on the "
              f"links, {'inverted' if inverted else 'not inverted'} from scan_in to scan_out",
              flush=True)
        chains.append(chain)
        heads.append(head)
    members = [name for chain in chains for name, _ in chain]
    if len(members) != len(set(members)):
        errors.append("a flop is on more than one chain")
    for name in sorted(spares & set(members))[:10]:
        errors.append(f"spare {name} is on a chain")
    unchained = set(scan_flops) - set(members)
    for name in sorted(unchained)[:10]:
        errors.append(f"{name} is on no chain")
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain")

    # Check the shift enables
    problems, reached = check_enables(netlist, spares)
    print(f"scan_shift: scan_en reaches {reached} SE pins", flush=True)
    errors.extend(problems[:10])
    if len(problems) > 10:
        errors.append(f"{len(problems)} SE pins in all do not take scan_en")
    if errors:
        return errors

    # Write the include and the models
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_chains.svh").write_text(chain_include(chains, heads))
    models, count = cell_models(netlist, args.kit, args.models)
    (args.out / "cells.v").write_text(models)
    print(f"scan_shift: wrote {args.out}/scan_chains.svh and models of {count} cells")
    return []


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and "
                                     "write the chain include and cell models for the bench.")
    parser.add_argument("netlist")
    parser.add_argument("out", type=Path)
    parser.add_argument("--models", nargs="*", default=[],
                        help="the project's own cell and macro models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare flops")
    args = parser.parse_args()
    try:
        errors = run(args)
    except (TraceError, OSError) as error:
        errors = [str(error)]
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
