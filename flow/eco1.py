#!/usr/bin/env python3
# Change order 1: the shared-pool floor

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (PORT, Builder, Edit, Miter, compare_sinks, explain, fail, functional, libraries, log,
                         match_probes, output_net, prove_equal, read_verilog, register, touched_sinks)

AVAIL = [f"u_admit.probe_avail[{bit}]" for bit in range(12)]
SCAN = [f"u_admit.u_defer.probe_scan_a[{bit}]" for bit in range(13)]
PROBES = AVAIL + SCAN + ["u_admit.probe_o3", "u_admit.probe_room_ge"]

# The start compares the room with the credits only where the room is
# positive, which is all that the reservation's case needs beside a test for
# no credits. That net matches on patterns alone, and the edit's proof covers
# its use.
MATCHED_ONLY = ["u_admit.probe_room_ge"]


def plus_floor(builder, inverted, width, fold_top=False):
    # The complement of each bit of (value + 257), from the complement of the
    # value. With fold_top the top bit also takes the carry out, so that a sum
    # past the width reads as large.
    gate = builder.gate
    nq = inverted
    out = {0: builder.true((nq[0], 1))}
    low4 = gate("OR", nq[0], nq[1], nq[2], nq[3])
    clear = [None, nq[0], gate("OR", nq[0], nq[1]), gate("OR", nq[0], nq[1], nq[2]), low4,
             gate("OR", low4, nq[4]), gate("OR", low4, nq[4], nq[5]), gate("OR", low4, nq[4], nq[5], nq[6])]
    clear8 = gate("OR", low4, gate("OR", nq[4], nq[5], nq[6], nq[7]))
    for bit in range(1, 8):
        out[bit] = gate("XNOR", nq[bit], clear[bit])
    out[8] = gate("XOR", nq[8], clear8)
    clear9 = gate("AND", nq[8], clear8)
    for bit in range(9, width):
        clear_bit = clear9 if bit == 9 else gate("OR", clear9, *nq[9:bit])
        if fold_top and bit == width - 1:
            out[bit] = gate("AND", nq[bit], clear_bit)
        else:
            out[bit] = gate("XNOR", nq[bit], clear_bit)
    return out


def main():
    parser = argparse.ArgumentParser(description="Netlist edit of change order 1")
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--probe", required=True, help="synthesized start RTL with the probe registers")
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
    report = []

    # read the netlists
    library = libraries()
    start_netlist = read_verilog(args.start, library)
    start = functional(start_netlist, library)
    probe = functional(read_verilog(args.probe, library), library)
    new = functional(read_verilog(args.new, library), library)
    insts = start_netlist.insts
    log(f"start {len(insts)} cells, probe {len(probe.netlist.insts)}, new {len(new.netlist.insts)}")

    # find the probed signals in the start and prove them
    found = match_probes(start, probe, PROBES, args.patterns, 1)
    chosen = {name: hits[0] for name, hits in found.items()}
    pairs = [(net, output_net(probe.netlist, register(probe.netlist, name), "D"), inverted)
             for name, (net, inverted) in chosen.items() if name not in MATCHED_ONLY]
    verdict = prove_equal(args.work, "probes", start, probe, pairs, args.prover, args.prover_time)
    log(f"{len(pairs)} probed signals found in the start, proof: {verdict}")
    if verdict != "equal":
        fail("the probed signals are not proved")
    for name, (net, inverted) in chosen.items():
        report.append(f"probe {name:36s} {'~' if inverted else ' '}{net}")

    builder = Builder("eco1")
    gate = builder.gate
    edit = Edit(start_netlist, start, library, builder)

    def qn(name):
        return output_net(start_netlist, register(start_netlist, name), "QN")

    def logic_loads(net):
        return [(inst, pin) for inst, pin in start.loads.get(net, ())
                if inst is not PORT and library[insts[inst][0]].kind == "logic"]

    def entries(net, inverted):
        # pins of the first cells past inverters and buffers, with the parity there
        first = []
        stack = [(net, inverted)]
        while stack:
            current, parity = stack.pop()
            for inst, pin in logic_loads(current):
                master, pins = insts[inst]
                if inst in builder.cells:
                    continue
                if len(library[master].inputs) == 1 and master.startswith(("INV", "BUF")):
                    stack.append((pins[library[master].outputs[0]], parity ^ master.startswith("INV")))
                else:
                    first.append((inst, pin, parity))
        return first

    memo = {}

    def reaches(net, targets, tag):
        # whether a net depends on any of the target nets
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in memo:
                stack.pop()
                continue
            driver = start.driver.get(current)
            if current in targets:
                memo[tag, current] = True
            elif driver is None or driver[0] is PORT or library[insts[driver[0]][0]].kind != "logic":
                memo[tag, current] = False
            else:
                master, pins = insts[driver[0]]
                inputs = [pins[pin] for pin in library[master].inputs if pin in pins]
                missing = [item for item in inputs if (tag, item) not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[tag, current] = any(memo[tag, item] for item in inputs)
            stack.pop()
        return memo[tag, net]

    scan_nets = set(net for name in SCAN for net, _ in found[name])

    def reaches_scan(net):
        return reaches(net, scan_nets, "scan")

    # Defer, scanner: the compare with the scanner's amount, a wide select
    # that arrives late, reads sc_free through one inverter a bit. Those pins
    # take the free count less the floor and one credit, held at zero below.
    sc_free_qn = [qn(f"u_admit.sc_free[{bit}]") for bit in range(12)]
    scanner = []
    for bit, net in enumerate(sc_free_qn):
        stack = [(net, 1)]
        while stack:
            current, inverted = stack.pop()
            for inst, pin in logic_loads(current):
                master, pins = insts[inst]
                cell = library[master]
                others = [pins[name] for name in cell.inputs if name in pins and name != pin]
                if any(reaches_scan(item) for item in others):
                    scanner.append((inst, pin, bit, inverted))
                elif len(cell.inputs) == 1 and master.startswith(("INV", "BUF")):
                    stack.append((pins[cell.outputs[0]], inverted ^ master.startswith("INV")))
    if sorted(set(bit for _, _, bit, _ in scanner)) != list(range(12)):
        fail("the scanner's shared-credit compare does not read every bit of sc_free")

    mark = len(builder.cells)
    nq = sc_free_qn
    low4 = gate("AND", nq[0], nq[1], nq[2], nq[3])
    borrow_low = [None, nq[0], gate("AND", nq[0], nq[1]), gate("AND", nq[0], nq[1], nq[2]), low4,
                  gate("AND", low4, nq[4]), gate("AND", low4, nq[4], nq[5]), gate("AND", low4, nq[4], nq[5], nq[6])]
    high4 = gate("AND", nq[4], nq[5], nq[6], nq[7])
    borrow8 = gate("AND", low4, high4)
    borrow9 = gate("AO21", low4, high4, nq[8])
    borrow = {9: borrow9, 10: gate("AND", borrow9, nq[9]), 11: gate("AND", borrow9, nq[9], nq[10])}
    below = gate("AND", borrow9, nq[9], nq[10], nq[11])
    difference_inverted = {0: builder.true((nq[0], 1))}
    for bit in range(1, 8):
        difference_inverted[bit] = gate("XOR", nq[bit], borrow_low[bit])
    difference_inverted[8] = gate("XNOR", nq[8], borrow8)
    for bit in range(9, 12):
        difference_inverted[bit] = gate("XOR", nq[bit], borrow[bit])
    above_floor = [gate("NOR", difference_inverted[bit], below) for bit in range(12)]
    for inst, pin, bit, inverted in scanner:
        edit.move(inst, pin, builder.true((above_floor[bit], inverted)))
    report.append(f"defer: {len(scanner)} pins of the scanner's compare moved from sc_free to sc_free less 257, "
                  f"{len(builder.cells) - mark} cells")
    mark = len(builder.cells)

    # Defer, token: the held token's amount is a register with slack to
    # spare, so its compare takes the amount plus 257 instead.
    token_qn = [qn(f"u_admit.u_defer.token_amount[{bit}]") for bit in range(13)]
    amount = plus_floor(builder, token_qn, 13, fold_top=True)
    # The compare's cells read the free count, unlike the amount's own hold
    # select, which reads the scanner's amount instead.
    moved = 0
    free_nets = set(sc_free_qn)
    for bit, net in enumerate(token_qn):
        for inst, pin, parity in entries(net, 1):
            master, pins = insts[inst]
            others = [pins[name] for name in library[master].inputs if name in pins and name != pin]
            if any(reaches(item, free_nets, "free") for item in others) \
                    and not any(reaches_scan(item) for item in others):
                edit.move(inst, pin, builder.true((amount[bit], parity ^ 1)))
                moved += 1
    report.append(f"defer: {moved} pins of the token's compare moved from its amount to the amount plus 257, "
                  f"{len(builder.cells) - mark} cells")
    mark = len(builder.cells)

    # Admission, shared-pool term: both registered excesses take 257 ahead of
    # their select, at its data pins.
    moved = 0
    for side in ("a", "b"):
        excess_qn = [qn(f"u_admit.excess_{side}3[{bit}]") for bit in range(14)]
        plus = plus_floor(builder, excess_qn, 14)
        for bit, net in enumerate(excess_qn):
            loads = entries(net, 1)
            if len(set(inst for inst, _, _ in loads)) != 1:
                fail(f"excess_{side}3[{bit}] reaches {len(loads)} pins of several cells, not its select alone")
            for inst, pin, parity in loads:
                edit.move(inst, pin, builder.true((plus[bit], parity ^ 1)))
                moved += 1
    report.append(f"admission: {moved} select pins moved from the registered excesses to the excesses plus 257, "
                  f"{len(builder.cells) - mark} cells")
    mark = len(builder.cells)

    # Admission, credits term and the reservation's own case: together they
    # replace the credits compare, whose net they take over.
    credits_qn = [qn(f"u_admit.credits3[{bit}]") for bit in range(7)]
    credits = [builder.true((net, 1)) for net in credits_qn]
    avail = [chosen[name] for name in AVAIL]

    # The pool's sum arrives last, so each bit is read in the polarity that
    # its adder gives, and the credits, from registers, take the inverters.
    def above(bit):
        net, inverted = avail[bit]
        return gate("NOR", net, credits[bit]) if inverted else gate("AND", net, credits_qn[bit])

    def same(bit):
        net, inverted = avail[bit]
        return gate("XNOR" if inverted else "XOR", net, credits_qn[bit])

    def any_of(bits):
        plain = [avail[bit][0] for bit in bits if not avail[bit][1]]
        inverted = [avail[bit][0] for bit in bits if avail[bit][1]]
        terms = ([gate("OR", *plain)] if len(plain) > 1 else plain) + \
                ([gate("NAND", *inverted)] if len(inverted) > 1 else [builder.true((net, 1)) for net in inverted])
        return terms[0] if len(terms) == 1 else gate("OR", *terms)

    # a[6:0] > credits, bit 6 last, then the bits above one credit's floor
    greater21 = gate("AO21", same(2), above(1), above(2))
    greater210 = gate("AO21", gate("AND", same(2), same(1)), above(0), greater21)
    greater43 = gate("AO21", same(4), above(3), above(4))
    greater43210 = gate("AO21", gate("AND", same(4), same(3)), greater210, greater43)
    greater543210 = gate("AO21", same(5), greater43210, above(5))
    greater = gate("AO21", same(6), greater543210, above(6))
    high = any_of([9, 10, 11])
    low = gate("OR", builder.true(avail[7]), greater)
    covered = gate("AO21", builder.true(avail[8]), low, high)
    no_credits = gate("AND", gate("AND", *credits_qn[:4]), gate("AND", *credits_qn[4:]))
    room_ge = builder.true(chosen["u_admit.probe_room_ge"])
    old_net, old_inverted = chosen["u_admit.probe_o3"]
    if not old_inverted:
        fail("the credits compare is found in true polarity, the edit expects its complement")
    edit.move_loads(old_net, gate("NOR", covered, room_ge, no_credits))
    report.append(f"admission: the loads of {old_net} take the floor's credits term and the reservation case, "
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
