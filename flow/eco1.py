#!/usr/bin/env python3
# Change order 1: the shared-pool floor

import argparse
import os
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (PORT, Builder, Edit, Miter, compare_sinks, copy_cone, explain, fail, fan_out, functional,
                         libraries, log, match_probes, output_net, prove_equal, random_draw, read_verilog,
                         register, reset_samples, touched_sinks)

CREDIT_OK = "u_admit.probe_credit_ok"
POOL_OK = "u_admit.probe_sc_ok"
BLOCKED = "u_admit.probe_credit_blocked"
BESIDE = "u_admit.probe_credit_beside"
NEED_NONE = "u_admit.probe_need_none"
HOLD_OTHER = "u_admit.probe_hold_other"
SCAN_HIGH = "u_admit.u_defer.probe_scan_high"
TOKEN_HIGH = "u_admit.u_defer.probe_token_high"
POOL = "u_admit.sc_free"
POOL_PROBE = "u_admit.u_defer.probe_pool"
POOL_BITS = 12
SHARED_FLOOR = 256
SIDE_ROUNDS = 3


def proved_hits(folder, circuit, probe, name, hits, prover, limit):
    # the nets among the pattern matches that a miter proves equal to the probe
    target = output_net(probe.netlist, register(probe.netlist, name), "D")
    proved = [(net, inverted) for net, inverted in hits
              if prove_equal(folder, "probe", circuit, probe, [(net, target, inverted)], prover, limit) == "equal"]
    if not proved:
        fail(f"no net that matches {name} on patterns is proved equal to it")
    return proved

def literal_tree(circuit, values, mask, roots):
    # nets that carry a signal through buffers and inverters, with their sense
    found = {}
    queue = deque(roots)
    insts = circuit.netlist.insts
    while queue:
        net, inverted = queue.popleft()
        if net in found:
            continue
        found[net] = inverted
        for inst, pin in circuit.loads.get(net, ()):
            if inst is PORT:
                continue
            master, pins = insts[inst]
            cell = circuit.library[master]
            if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            out = pins.get(cell.outputs[0])
            if out is None:
                continue
            if values[out] == values[net]:
                queue.append((out, inverted))
            elif values[out] == values[net] ^ mask:
                queue.append((out, 1 - inverted))
    return found


def literal_root(circuit, values, mask, literal):
    # the first net of a literal's buffers and inverters
    net, inverted = literal
    insts = circuit.netlist.insts
    while True:
        source = circuit.driver.get(net)
        if source is None or source[0] is PORT:
            return net, inverted
        master, pins = insts[source[0]]
        cell = circuit.library[master]
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return net, inverted
        before = pins.get(cell.inputs[0])
        if before is None or before.startswith("1'b"):
            return net, inverted
        if values[before] == values[net]:
            net = before
        elif values[before] == values[net] ^ mask:
            net, inverted = before, 1 - inverted
        else:
            return net, inverted


def fan_in(circuit, nets):
    # nets that some nets depend on through logic
    reached = set()
    stack = list(nets)
    insts = circuit.netlist.insts
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        source = circuit.driver.get(net)
        if source is None or source[0] is PORT:
            continue
        master, pins = insts[source[0]]
        if circuit.library[master].kind == "logic":
            stack.extend(pins[name] for name in circuit.library[master].inputs if name in pins)
    return reached


def side_loads(edited, sinks, pool_nets, fresh, added):
    # Kept cells that join a net of the old decision to the edit's logic on
    # the way to some sinks. Synthesis can give such a sink a second copy of
    # the start's compares, which the moved decision loads do not reach.
    points = edited.sink_points()
    ends = [edited.pin_net(inst, name) for inst, _, _, used in (points[key] for key in sinks) for name in used]
    cone = fan_in(edited, ends)
    stale = (fan_out(edited, pool_nets) - fresh) & cone
    sink_cells = set(points[key][0] for key in sinks)
    insts = edited.netlist.insts
    found = {}
    for net in sorted(stale):
        for inst, pin in edited.loads.get(net, ()):
            if inst is PORT or inst in added:
                continue
            master, pins = insts[inst]
            cell = edited.library[master]
            if cell.kind == "logic":
                joins = any(pins.get(out) in cone and pins.get(out) in fresh for out in cell.outputs)
            else:
                joins = inst in sink_cells
            if joins:
                found.setdefault(net, []).append((inst, pin))
    return found


def sinks_with(circuit, values, mask, points, override):
    # sink values with some input pins read from given values
    values = dict(values)
    insts = circuit.netlist.insts
    for name in circuit.order:
        master, pins = insts[name]
        for pin, (function, names) in circuit.library[master].functions.items():
            net = pins.get(pin)
            if net is not None:
                values[net] = function([override[(name, n)] if (name, n) in override
                                        else values.get(pins.get(n), 0) for n in names], mask)
    result = {}
    for key, (inst, pin, function, used) in points.items():
        result[key] = function([override[(inst, n)] if (inst, n) in override
                                else values.get(circuit.pin_net(inst, n), 0) for n in used], mask)
    return result


def side_path(edited, new, examples, loads, sinks, patterns):
    # The nearest net behind the side loads that a net of the new netlist
    # matches on random patterns and, put in its place, clears every
    # counterexample. The nearest keeps the copy small.
    width = len(examples)
    mask = (1 << width) - 1

    def draw(key):
        return sum(1 << index for index, example in enumerate(examples) if example.get(key))

    points = edited.sink_points()
    values = edited.simulate(draw, width)
    new_values = new.simulate(draw, width)
    wanted = new.sinks(new_values, mask, new.sink_points())
    ends = [edited.pin_net(inst, name) for inst, _, _, used in (points[key] for key in sinks) for name in used]
    cone = fan_in(edited, ends)

    random = random_draw(4, patterns)
    full = (1 << patterns) - 1
    random_values = edited.simulate(random, patterns)
    by_value = defaultdict(list)
    for net, value in new.simulate(random, patterns).items():
        if not net.startswith("1'b"):
            by_value[value].append((net, 0))
            by_value[value ^ full].append((net, 1))

    # nets behind the side loads, nearest first
    insts = edited.netlist.insts
    queue = deque()
    for pins in loads.values():
        for inst, _ in pins:
            master, connected = insts[inst]
            queue.extend(connected[pin] for pin in edited.library[master].outputs if pin in connected)
    order = []
    queued = set()
    while queue:
        net = queue.popleft()
        if net in queued or net not in cone:
            continue
        queued.add(net)
        order.append(net)
        for inst, _ in edited.loads.get(net, ()):
            if inst is not PORT and edited.library[insts[inst][0]].kind == "logic":
                master, connected = insts[inst]
                queue.extend(connected[pin] for pin in edited.library[master].outputs if pin in connected)

    # try each with its matches
    for net in order:
        pins = [(inst, pin) for inst, pin in edited.loads.get(net, ()) if inst is not PORT]
        for match, inverted in sorted(by_value.get(random_values[net], ()), key=lambda hit: hit[1]):
            value = new_values[match] ^ (mask if inverted else 0)
            got = sinks_with(edited, values, mask, points, {pin: value for pin in pins})
            if all(got[key] == wanted[key] for key in got):
                return net, pins, (match, inverted)
    return None


def pool_floor(start, probe, edit, builder, patterns, work, prover, limit, report):
    # The deferred store's two live-pool tests compare SC with a part (the
    # scanned head's and the wake token's). The change compares SC - 257 with
    # the part instead, and fails below the floor. The start's compare cells
    # are kept: their pool inputs move to SC - 257, and the part's top bit
    # is forced high below the floor, which fails any compare there.
    draw = random_draw(5, patterns)
    values = start.simulate(draw, patterns)
    mask = (1 << patterns) - 1
    insts = start.netlist.insts

    # the pool's bits and the parts' top bits in the start
    # Synthesis may keep a register inverted, so the pool's bits are found by
    # their probe, as the parts' top bits are.
    pool_names = [f"{POOL_PROBE}[{bit}]" for bit in range(POOL_BITS)]
    hits = match_probes(start, probe, pool_names + [SCAN_HIGH, TOKEN_HIGH], patterns, 5)
    pool = []
    for name in pool_names:
        net, inverted = proved_hits(work, start, probe, name, hits[name], prover, limit)[0]
        pool.append(literal_tree(start, values, mask, [literal_root(start, values, mask, (net, inverted))]))
    highs = []
    for name in (SCAN_HIGH, TOKEN_HIGH):
        net, inverted = proved_hits(work, start, probe, name, hits[name], prover, limit)[0]
        highs.append(literal_tree(start, values, mask, [literal_root(start, values, mask, (net, inverted))]))
    log(f"pool bits found at {sum(len(tree) for tree in pool)} nets, the parts' top bits at "
        f"{' and '.join(str(len(tree)) for tree in highs)}")

    # Compare cells read both the pool and a part, and reach no register of
    # the pool: that keeps out admission's own compares and sums.
    pool_nets = set(net for tree in pool for net in tree)
    part_sources = [net for prefix in ("u_admit.u_defer.scan_slot", "u_admit.u_defer.token_amount")
                    for key, literals in start.free.items()
                    if key.startswith(f"state:{prefix}[")
                    for net, _ in literals]
    on_pool = fan_out(start, list(pool_nets))
    on_part = fan_out(start, part_sources + [net for tree in highs for net in tree])
    pool_inputs = [output_net(start.netlist, register(start.netlist, f"{POOL}[{bit}]"), "D")
                   for bit in range(POOL_BITS)]
    into_pool = fan_in(start, pool_inputs)

    def compare_cell(inst):
        master, pins = insts[inst]
        cell = start.library[master]
        if cell.kind != "logic" or len(cell.outputs) != 1:
            return False
        out = pins.get(cell.outputs[0])
        return out in on_pool and out in on_part and out not in into_pool

    # SC - 257 and the floor test, from the pool's register outputs
    def sense(bit, inverted):
        for net, sign in pool[bit].items():
            if sign == inverted:
                return net
        net, sign = next(iter(pool[bit].items()))
        return builder.true((net, sign ^ inverted))

    # The borrows into each bit are formed side by side rather than in a
    # ripple, and in the fastest threshold voltage, since the pool's
    # register starts paths that end in the scanner's slot registers:
    #   borrow[i] = AND(low[0..i-1]) for i <= 8, borrow[9] = borrow[8] | low[8]
    # Each output is made in the sense that its loads read, with no inverter.
    flavour = builder.flavour
    builder.flavour = "SL"
    high = [sense(bit, 0) for bit in range(POOL_BITS)]
    low = [sense(bit, 1) for bit in range(POOL_BITS)]
    borrow = [None, low[0], builder.gate("AND", *low[0:2]), builder.gate("AND", *low[0:3]),
              builder.gate("AND", *low[0:4]), builder.gate("AND", *low[0:5])]
    borrow += [builder.gate("AND", borrow[4], *low[4:bit]) for bit in range(6, 9)]
    borrow += [builder.gate("OR", borrow[8], low[8]), builder.gate("OA21", borrow[8], low[8], low[9]),
               builder.gate("OA211", borrow[8], low[8], low[9], low[10])]
    made = {}

    def beyond(bit, inverted):
        # bit of SC - 257 in either sense
        if bit == 0:
            return low[0] if not inverted else high[0]
        if (bit, inverted) not in made:
            odd = inverted ^ (bit == 8)
            made[bit, inverted] = builder.gate("XNOR" if odd else "XOR", high[bit], borrow[bit])
        return made[bit, inverted]

    above = builder.gate("OR", high[11], high[10], high[9], builder.gate("NOR", low[8], borrow[8]))
    builder.flavour = flavour

    # move the compare cells' pool and top-bit pins
    moved_pool = moved_high = 0
    compares = set()
    for bit, tree in enumerate(pool):
        for net, inverted in tree.items():
            for inst, pin in list(start.loads.get(net, ())):
                if inst is not PORT and compare_cell(inst):
                    edit.move(inst, pin, beyond(bit, inverted))
                    compares.update(insts[inst][1][name] for name in start.library[insts[inst][0]].outputs)
                    moved_pool += 1
    for tree in highs:
        forced = None
        for net, inverted in tree.items():
            for inst, pin in list(start.loads.get(net, ())):
                if inst is not PORT and compare_cell(inst):
                    if forced is None:
                        # the part's top bit, or the pool below the floor
                        plain = next((n for n, sign in tree.items() if sign == 1), None)
                        if plain is None:
                            plain = builder.gate("INV", next(n for n, sign in tree.items() if sign == 0))
                        part_low = plain
                        forced = builder.gate("NAND", part_low, above)
                    edit.move(inst, pin, builder.true((forced, inverted)))
                    compares.update(insts[inst][1][name] for name in start.library[insts[inst][0]].outputs)
                    moved_high += 1
    if not moved_pool or not moved_high:
        fail(f"the live-pool compares were not found: {moved_pool} pool pins and {moved_high} top-bit pins")
    report.append(f"deferred store: {moved_pool} pool pins moved to SC - {SHARED_FLOOR + 1}, "
                  f"{moved_high} top-bit pins to the floor test")
    log(f"live-pool compares: {moved_pool} pool pins and {moved_high} top-bit pins moved")
    return compares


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
    # hold, with their ORs) and the grant that reads it in the start, and
    # the changed RTL's probes. Synthesis gives the bucket's draw from its
    # borrow pool logic of its own, which the new netlist has no net for, so
    # the copies come from the changed RTL's probe registers.
    decisions = [(CREDIT_OK, "credit decision"), (POOL_OK, "pool compare"), (BLOCKED, "hold compare")]
    terms = [(HOLD_OTHER, "hold of another function")]
    start_hits = match_probes(start, probe, [name for name, _ in decisions + terms], args.patterns, 1)
    cuts = {}
    for name, what in decisions + terms:
        cuts[name] = proved_hits(args.work, start, probe, name, start_hits[name], args.prover, args.prover_time)
        log(f"{what} found in the start at {len(cuts[name])} nets, proved")
        for net, inverted in cuts[name]:
            report.append(f"start {what} {'~' if inverted else ' '}{net}")

    # The floor in the deferred store's live-pool tests goes in first, so
    # that the copy below reads none of the compare cells whose inputs move.
    builder = Builder("eco1")
    edit = Edit(start_netlist, start, library, builder)
    compares = pool_floor(start, probe, edit, builder, args.patterns, args.work, args.prover, args.prover_time,
                          report)
    floor_cells = len(builder.cells)
    log(f"live-pool floor: {floor_cells} cells")

    # The change's pool compare, compare beside a hold and no-need test
    # are copied from the changed RTL's probes down to the nets that the
    # start already computes. Nets behind the start's decisions are left
    # out, so that no loop can form. The hold of another function arrives
    # late through the deferred store's tokens, so it enters the decisions
    # last:
    #   blocked  = hold_other && !(need_none || beside)
    #   credit   = pool_ok && !blocked
    # with the hold term taken from the start, whose function the change
    # keeps. Synthesis leaves the no-need test no net of its own.
    cut_nets = [net for name, _ in decisions for net, _ in cuts[name]]
    moved = len(edit.reconnect)
    roots = [output_net(probe_change.netlist, register(probe_change.netlist, name), "D")
             for name in (POOL_OK, BESIDE, NEED_NONE)]
    copies, cells, found, proofs = copy_cone(start, probe_change, roots, builder, args.work, args.prover,
                                             args.prover_time, args.patterns,
                                             fan_out(start, cut_nets) | fan_out(start, list(compares)))
    log(f"pool compare, compare beside a hold and no-need test copied: {cells} cells over {found} nets of the "
        f"start, {proofs} proofs")
    pool_ok, beside, need_none = (copies[root] for root in roots)
    hold_other = builder.true(cuts[HOLD_OTHER][0])
    free = builder.gate("NOR", need_none, beside)
    not_blocked = builder.gate("NAND", hold_other, free)
    targets = {
        CREDIT_OK: (builder.gate("AND", pool_ok, not_blocked), 0),
        POOL_OK: (pool_ok, 0),
        BLOCKED: (not_blocked, 1),
    }
    for name, what in decisions:
        for net, inverted in cuts[name]:
            for inst, pin in list(start.loads.get(net, ())):
                if inst is PORT:
                    fail(f"the {what} {net} drives a port")
                master, pins = insts[inst]
                if any(pins.get(output) in cut_nets for output in library[master].outputs):
                    continue
                target, target_inverted = targets[name]
                edit.move(inst, pin, builder.true((target, inverted ^ target_inverted)))
    report.append(f"admission: {len(edit.reconnect) - moved} pins of the credit decision and the grant moved to "
                  f"the change's, {len(builder.cells) - floor_cells} cells, {cells} of them copied over {found} "
                  f"nets of the start")
    # apply and prove
    # Sinks that still read the start's own copy of the compares are mended
    # from the new netlist, and the whole edit is applied to a fresh copy of
    # the start and proved again.
    pristine = {name: [master, dict(pins)] for name, (master, pins) in insts.items()}
    pool_nets = [net for bit in range(POOL_BITS)
                 for net, _ in start.free[f"state:{register(start_netlist, f'{POOL}[{bit}]')}"]]
    seen = []
    for attempt in range(SIDE_ROUNDS + 1):
        merged = builder.fold(library, edit.reconnect)
        if merged:
            log(f"{merged} inverters merged into the gates that they read")
        start_netlist.insts = {name: [master, dict(pins)] for name, (master, pins) in pristine.items()}
        applied = Edit(start_netlist, start, library, builder)
        applied.reconnect = list(edit.reconnect)
        edited = applied.apply()
        log(f"{len(builder.cells)} cells added, {len(applied.removed)} removed, {len(applied.reconnect)} pins moved")
        if len(builder.cells) > args.max_cells:
            fail(f"the edit adds {len(builder.cells)} cells, more than the {args.max_cells} allowed")
        differ = compare_sinks(edited, new, args.patterns, 2)
        if differ:
            fail(f"{len(differ)} sinks differ from the new netlist on random patterns, such as {differ[:4]}")
        moved_nets = set(net for _, _, net in applied.reconnect) | set(builder.nets)
        keys = touched_sinks(edited, moved_nets)
        log(f"{len(keys)} sinks behind the edit; proving them against the new netlist")
        alias = reset_samples([edited, new])
        log(f"{len(alias) + 1} reset samples taken as one input")
        verdict, examples = Miter(library).check(args.work, edited, new, keys, args.prover, args.prover_time, 4,
                                                 alias)
        log(f"proof of the edit: {verdict}")
        sinks = set()
        for example in examples:
            differing = explain(edited, new, example)
            sinks.update(differing)
            log(f"sinks that differ under a counterexample: {differing[:8]}")
        if verdict != "differ" or attempt == SIDE_ROUNDS:
            break

        # copy the new netlist's logic behind the side loads
        seen.extend(examples)
        loads = side_loads(edited, sorted(sinks), pool_nets, fan_out(edited, list(builder.nets)),
                           set(builder.cells))
        log(f"side loads of the old decision: {sum(len(pins) for pins in loads.values())} pins on "
            f"{len(loads)} nets {sorted(loads)[:4]}")
        path = side_path(edited, new, seen, loads, sorted(sinks), args.patterns) if loads else None
        if path is None:
            log(f"no net behind the side loads has a match that clears the {len(seen)} counterexamples")
            break
        net, pins, (match, inverted) = path
        before = len(builder.cells)
        copies, cells, mapped, proofs = copy_cone(edited, new, [match], builder, args.work, args.prover,
                                                  args.prover_time, args.patterns, fan_out(edited, [net]))
        target = builder.true((copies[match], inverted))
        for inst, pin in pins:
            edit.move(inst, pin, target)
        log(f"side path {net} copied from {'~' if inverted else ''}{match} of the new netlist: "
            f"{len(builder.cells) - before} cells over {mapped} nets of the start, {proofs} proofs, "
            f"{len(pins)} pins moved")
        report.append(f"side path {net}: {len(builder.cells) - before} cells copied from "
                      f"{'~' if inverted else ''}{match} of the new netlist, {len(pins)} pins moved")

    report.insert(0, f"eco1: {len(builder.cells)} cells added, {len(applied.removed)} removed, "
                     f"{len(applied.reconnect)} pins moved, {len(keys)} sinks proved: {verdict}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
        stream.write("".join(f"removed {name}\n" for name in applied.removed))
    if verdict != "equal":
        fail(f"the edit is not proved equal to the new netlist ({verdict})")
    applied.write(args.out, f"change order 1 on {args.start}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
