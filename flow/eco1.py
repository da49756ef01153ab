#!/usr/bin/env python3
# Change order 1: the shared-pool floor

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (PORT, Builder, Edit, Miter, compare_sinks, copy_cone, explain, fail, fan_out, functional,
                         libraries, log, match_probes, output_net, prove_equal, read_verilog, register,
                         touched_sinks)

CREDIT_OK = "u_admit.probe_credit_ok"


def proved_hits(folder, circuit, probe, name, hits, prover, limit):
    # the nets among the pattern matches that a miter proves equal to the probe
    target = output_net(probe.netlist, register(probe.netlist, name), "D")
    proved = [(net, inverted) for net, inverted in hits
              if prove_equal(folder, "probe", circuit, probe, [(net, target, inverted)], prover, limit) == "equal"]
    if not proved:
        fail(f"no net that matches {name} on patterns is proved equal to it")
    return proved


def main():
    parser = argparse.ArgumentParser(description="Netlist edit of change order 1")
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--probe", required=True, help="synthesized start RTL with the probe register")
    parser.add_argument("--probe-change", required=True, help="synthesized changed RTL with the probe register")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--prover", default="yosys-abc")
    parser.add_argument("--prover-time", type=int, default=1800)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--max-cells", type=int, default=300)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(args.work, exist_ok=True)
    report = []

    # read the netlists
    library = libraries()
    start_netlist = read_verilog(args.start, library)
    start = functional(start_netlist, library)
    probe = functional(read_verilog(args.probe, library), library)
    probe_change = functional(read_verilog(args.probe_change, library), library)
    new = functional(read_verilog(args.new, library), library)
    insts = start_netlist.insts
    log(f"start {len(insts)} cells, probe {len(probe.netlist.insts)}, new {len(new.netlist.insts)}")

    # Find the credit decision (the pool compare and the compare beside a
    # hold, with their ORs) in the start and in the new netlist, and prove it.
    hits = match_probes(start, probe, [CREDIT_OK], args.patterns, 1)[CREDIT_OK]
    cut = proved_hits(args.work, start, probe, CREDIT_OK, hits, args.prover, args.prover_time)
    log(f"credit decision found in the start at {len(cut)} nets, proved")
    for net, inverted in cut:
        report.append(f"start  {'~' if inverted else ' '}{net}")
    hits = match_probes(new, probe_change, [CREDIT_OK], args.patterns, 1)[CREDIT_OK]
    target, target_inverted = proved_hits(args.work, new, probe_change, CREDIT_OK, hits, args.prover,
                                          args.prover_time)[0]
    log(f"credit decision of the change found in the new netlist at {'~' if target_inverted else ''}{target}, proved")

    # The start computes the pool compare and the compare beside a hold,
    # with both ORs and the excesses' select, as one structure, so the
    # change's decision is copied from the new netlist down to the nets that
    # the start already computes, and takes the loads of the start's
    # decision. Nets behind the start's decision are left out, so that no
    # loop can form.
    builder = Builder("eco1")
    edit = Edit(start_netlist, start, library, builder)
    cut_nets = [net for net, _ in cut]
    copies, cells, found, proofs = copy_cone(start, new, [target], builder, args.work, args.prover,
                                             args.prover_time, args.patterns, fan_out(start, cut_nets))
    decision = copies[target]
    log(f"credit decision of the change copied: {cells} cells over {found} nets of the start, {proofs} proofs")
    for net, inverted in cut:
        driven = set(cut_nets) - {net}
        for inst, pin in list(start.loads.get(net, ())):
            if inst is PORT:
                fail(f"the credit decision {net} drives a port")
            master, pins = insts[inst]
            if any(pins.get(output) in driven for output in library[master].outputs):
                continue
            edit.move(inst, pin, builder.true((decision, inverted ^ target_inverted)))
    report.append(f"admission: {len(edit.reconnect)} pins of the credit decision moved to the change's, "
                  f"{len(builder.cells)} cells, {cells} of them copied over {found} nets of the start")
    if len(builder.cells) > args.max_cells:
        fail(f"the edit adds {len(builder.cells)} cells, more than the {args.max_cells} allowed")

    # apply and prove
    edited = edit.apply()
    log(f"{len(builder.cells)} cells added, {len(edit.removed)} removed, {len(edit.reconnect)} pins moved")
    differ = compare_sinks(edited, new, args.patterns, 2)
    if differ:
        fail(f"{len(differ)} sinks differ from the new netlist on random patterns, such as {differ[:4]}")
    moved_nets = set(net for _, _, net in edit.reconnect) | set(builder.nets)
    keys = touched_sinks(edited, moved_nets)
    log(f"{len(keys)} sinks behind the edit; proving them against the new netlist")
    verdict, examples = Miter(library).check(args.work, edited, new, keys, args.prover, args.prover_time, 4)
    log(f"proof of the edit: {verdict}")
    for example in examples:
        log(f"sinks that differ under a counterexample: {explain(edited, new, example)[:8]}")
    report.insert(0, f"eco1: {len(builder.cells)} cells added, {len(edit.removed)} removed, "
                     f"{len(edit.reconnect)} pins moved, {len(keys)} sinks proved: {verdict}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
        stream.write("".join(f"removed {name}\n" for name in edit.removed))
    if verdict != "equal":
        fail(f"the edit is not proved equal to the new netlist ({verdict})")
    edit.write(args.out, f"change order 1 on {args.start}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
