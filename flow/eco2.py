#!/usr/bin/env python3
# Change order 2: the arbiter's charge in whole credits

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (PORT, Builder, Edit, Miter, compare_sinks, explain, fail, functional, libraries, log,
                         output_net, read_verilog, register, reset_samples, touched_sinks)

PORTS = 8
LENGTH_LSB = 16
LENGTH_BITS = 13
SCAN_PINS = ("SI", "SE")


def main():
    parser = argparse.ArgumentParser(description="Netlist edit of change order 2")
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--prover", default="yosys-abc")
    parser.add_argument("--prover-time", type=int, default=1800)
    parser.add_argument("--patterns", type=int, default=2048)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(args.work, exist_ok=True)

    # read the netlists
    library = libraries()
    start_netlist = read_verilog(args.start, library)
    start = functional(start_netlist, library)
    new = functional(read_verilog(args.new, library), library)
    insts = start_netlist.insts
    log(f"start {len(insts)} cells, new {len(new.netlist.insts)}")

    sink_of = {}

    def sinks(inst):
        # registers, SRAM and port pins that a cell reaches, by register name.
        # A register's scan pins count apart, since a hold buffer can carry a
        # length bit into the next deficit flop's scan input.
        if inst in sink_of:
            return sink_of[inst]
        found = set()
        seen = set()
        stack = [inst]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = insts[current]
            for pin in library[master].outputs:
                for load, load_pin in start.loads.get(pins.get(pin), ()):
                    if load is PORT:
                        found.add(f"port {load_pin}")
                    elif library[insts[load][0]].kind == "logic":
                        stack.append(load)
                    elif load_pin in SCAN_PINS:
                        found.add(f"scan {load}")
                    else:
                        found.add(re.sub(r"\$.*", "", load))
        sink_of[inst] = found
        return found

    builder = Builder("eco2")
    edit = Edit(start_netlist, start, library, builder)
    gate = builder.gate
    report = []
    for port in range(PORTS):
        deficit = re.compile(rf"^u_arbiter\.deficit\[{port}\]\[\d+\]$")
        length = [output_net(start_netlist, register(start_netlist, f"g_ingress[{port}].u_ingress.head_data[{LENGTH_LSB + bit}]"), "QN")
                  for bit in range(LENGTH_BITS)]

        # Find the pins where each length bit enters this port's charge: loads
        # that reach only the port's deficit, behind inverters and buffers
        # that the bit shares with the request path.
        boundary = []
        for bit, net in enumerate(length):
            stack = [(net, 1)]
            while stack:
                current, inverted = stack.pop()
                for inst, pin in start.loads.get(current, ()):
                    if inst is PORT:
                        continue
                    master, pins = insts[inst]
                    if library[master].kind != "logic":
                        continue
                    reached = sinks(inst)
                    charged = [name for name in reached if deficit.match(name)]
                    if charged and len(charged) == len(reached):
                        boundary.append((inst, pin, bit, inverted))
                    elif not charged:
                        continue
                    elif len(library[master].inputs) == 1 and master.startswith(("INV", "BUF")):
                        stack.append((pins[library[master].outputs[0]], inverted ^ master.startswith("INV")))
                    else:
                        fail(f"{inst} ({master}) takes length bit {bit} of port {port} to the deficit and elsewhere")
        if not boundary:
            fail(f"no pin of port {port}'s charge reads its length")

        mark = len(builder.cells)

        # Round the length up to whole credits: the bits below one credit
        # read as zero, and the rest count one more where any of them is set.
        nq = length
        any_clear = gate("AND", gate("AND", nq[0], nq[1], nq[2]), nq[3], nq[4], nq[5])
        clear = {6: any_clear, 7: gate("OR", any_clear, nq[6]), 8: gate("OR", any_clear, nq[6], nq[7]),
                 9: gate("OR", any_clear, nq[6], nq[7], nq[8])}
        clear[10] = gate("OR", any_clear, nq[6], nq[7], nq[8], nq[9])
        clear[11] = gate("OR", clear[10], nq[10])
        clear[12] = gate("OR", clear[10], nq[10], nq[11])
        targets = {}
        for inst, pin, bit, inverted in boundary:
            key = ("tie", inverted) if bit < 6 else (bit, inverted)
            if key not in targets:
                if bit < 6:
                    targets[key] = builder.tie(inverted)
                else:
                    targets[key] = gate("XNOR" if inverted else "XOR", nq[bit], clear[bit])
            edit.move(inst, pin, targets[key])
        report.append(f"port {port}: {len(boundary)} charge pins moved to the rounded length, "
                      f"{len(builder.cells) - mark} cells")

    # apply and prove
    edited = edit.apply()
    log(f"{len(builder.cells)} cells added, {len(edit.removed)} removed, {len(edit.reconnect)} pins moved")
    differ = compare_sinks(edited, new, args.patterns, 2)
    if differ:
        fail(f"{len(differ)} sinks differ from the new netlist on random patterns, such as {differ[:4]}")
    moved_nets = set(net for _, _, net in edit.reconnect) | set(builder.nets)
    keys = touched_sinks(edited, moved_nets)
    log(f"{len(keys)} sinks behind the edit; proving them against the new netlist")
    alias = reset_samples([edited, new])
    log(f"{len(alias) + 1} reset samples taken as one input")
    verdict, examples = Miter(library).check(args.work, edited, new, keys, args.prover, args.prover_time, 4, alias)
    log(f"proof of the edit: {verdict}")
    for example in examples:
        log(f"sinks that differ under a counterexample: {explain(edited, new, example)[:8]}")
    report.insert(0, f"eco2: {len(builder.cells)} cells added, {len(edit.removed)} removed, "
                     f"{len(edit.reconnect)} pins moved, {len(keys)} sinks proved: {verdict}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
        stream.write("".join(f"removed {name}\n" for name in edit.removed))
    if verdict != "equal":
        fail(f"the edit is not proved equal to the new netlist ({verdict})")
    edit.write(args.out, f"change order 2 on {args.start}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
