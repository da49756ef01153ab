#!/usr/bin/env python3
# Wire values fitted to sign-off's parasitics

import argparse
import math
import sys

import numpy

# nets shorter than this are left out of the per-net spreads
SHORT_UM = 10.0


def fail(text):
    print(f"rc_fit: FAIL {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total wire capacitance (fF) and resistance (ohm) of each net."""
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    unit_c = unit_r = None
    names = {}
    nets = {}
    section = None
    current = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with spef:
        for line in spef:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    unit_c = float(value) * scale_c[unit.upper()]
                elif word == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    unit_r = float(value) * scale_r[unit.upper()]
                elif word == "*NAME_MAP":
                    section = "names"
                elif word == "*D_NET":
                    _, key, total = line.split()[:3]
                    current = [float(total) * unit_c, 0.0]
                    nets[plain(names.get(key, key))] = current
                    section = "net"
                elif word == "*RES":
                    section = "res"
                elif word in ("*CONN", "*CAP", "*INDUC"):
                    section = "net"
                elif word == "*END":
                    section = None
                    current = None
                elif section == "names" and word[1:].isdigit():
                    names[word] = line.split(None, 1)[1].strip()
            elif section == "res" and line.strip():
                current[1] += float(line.split()[3]) * unit_r
    if unit_c is None or unit_r is None:
        fail(f"{path} gives no capacitance or resistance unit")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_nets(path):
    """Routed length (um) on each layer and cuts on each via layer of every net."""
    with open(path) as table:
        header = table.readline().split("\t")
        header[-1] = header[-1].rstrip("\n")
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if header[:2] != ["net", "kind"]:
        fail(f"{path} is not a table of routed nets")
    if not rows:
        fail(f"{path} lists no routed net")
    layers = [column for column in header[2:] if not column.startswith("V")]
    vias = [column for column in header[2:] if column.startswith("V")]
    nets = {}
    for row in rows:
        values = dict(zip(header[2:], map(float, row[2:])))
        nets[plain(row[0])] = (row[1], values)
    return layers, vias, nets


def least_squares(matrix, target, columns):
    """Least squares with every coefficient kept at zero or above. Returns the
    coefficients and the columns that had to be held at zero."""
    active = list(range(len(columns)))
    held = []
    while active:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if solution.min() >= 0:
            values = numpy.zeros(len(columns))
            values[active] = solution
            return values, held
        worst = active[int(solution.argmin())]
        held.append(columns[worst])
        active.remove(worst)
    fail("every coefficient of the fit came out negative")


def spread(model, reference, lengths):
    """Sum ratio, median per-net ratio and median absolute error of the long nets."""
    keep = (lengths >= SHORT_UM) & (reference > 0)
    if not keep.any():
        return float("nan"), float("nan"), float("nan")
    ratio = model[keep] / reference[keep]
    return model.sum() / reference.sum(), float(numpy.median(ratio)), float(numpy.median(numpy.abs(ratio - 1)))


def main():
    parser = argparse.ArgumentParser(description="Fit wire values a micron to sign-off's parasitics.")
    parser.add_argument("--nets", required=True, help="routed lengths, from rc_correlate.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--layers", required=True, help="layers whose values are fitted, such as 'M2 M3'")
    parser.add_argument("--via-ohms", required=True, help="resistance of a single cut, such as 'V1=17.2 V2=17.2'")
    parser.add_argument("--estimate", action="append", default=[], help="NAME=SPEF of a flow estimate to compare")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="fitted values as set_layer_rc and set_wire_rc lines")
    args = parser.parse_args()

    layers, vias, nets = read_nets(args.nets)
    wanted = args.layers.split()
    via_ohms = dict(entry.split("=") for entry in args.via_ohms.split())
    missing = [via for via in vias if via not in via_ohms]
    if missing:
        fail(f"no resistance for the cuts of {', '.join(missing)}")

    print(f"rc_fit: reading {args.signoff}")
    signoff = read_spef(args.signoff)
    names = [name for name in nets if name in signoff]
    if len(names) < 0.99 * len(nets):
        fail(f"only {len(names)} of {len(nets)} routed nets are in {args.signoff}")
    print(f"rc_fit: {len(names)} of {len(nets)} routed nets matched")

    # layers with wires, and the wanted ones among them
    length = numpy.array([[nets[name][1][layer] for layer in layers] for name in names])
    cuts = numpy.array([[nets[name][1][via] for via in vias] for name in names])
    clock = numpy.array([nets[name][0] == "clock" for name in names])
    used = [layer for index, layer in enumerate(layers) if length[:, index].sum() > 0]
    empty = [layer for layer in wanted if layer not in used]
    if empty:
        fail(f"no routed wire on {', '.join(empty)}, so its values cannot be fitted")
    if not clock.any():
        fail("no routed clock net")
    columns = [layers.index(layer) for layer in used]
    length = length[:, columns]
    cap = numpy.array([signoff[name][0] for name in names])
    res = numpy.array([signoff[name][1] for name in names])
    via_res = cuts @ numpy.array([float(via_ohms[via]) for via in vias])
    total = length.sum(axis=1)

    # Fit each layer on every net, with the cuts at their own resistance.
    layer_c, held_c = least_squares(length, cap, used)
    layer_r, held_r = least_squares(length, res - via_res, used)
    held = sorted(set(held_c + held_r) & set(wanted))
    if held:
        fail(f"the fit of {', '.join(held)} came out negative")

    # One value a micron for each kind of net, for placement estimates. These
    # have no vias, and the cuts are left out of their resistance too: most
    # cuts stand in the stacks down to the load pins, which charge little.
    # With the cuts' share in, the estimate took 10 ps more off the worst
    # endpoints' slack than sign-off did.
    kinds = {}
    for kind, rows in (("signal", ~clock), ("clock", clock)):
        single_c, _ = least_squares(total[rows, None], cap[rows], ["all"])
        single_r, _ = least_squares(total[rows, None], res[rows] - via_res[rows], ["all"])
        kinds[kind] = (rows, single_c[0], single_r[0])

    lines = [f"rc_fit: {len(names)} nets of {args.nets} against {args.signoff}", ""]
    lines.append(f"{'layer':8} {'wire_um':>10} {'share':>6} {'clock_um':>9} {'ohm/um':>8} {'fF/um':>7}")
    for index, layer in enumerate(used):
        on_layer = length[:, index]
        lines.append(f"{layer:8} {on_layer.sum():10.0f} {on_layer.sum() / length.sum():6.1%} "
                     f"{on_layer[clock].sum():9.0f} {layer_r[index]:8.2f} {layer_c[index]:7.4f}")
    for kind, (rows, single_c, single_r) in kinds.items():
        lines.append(f"{kind + ' nets':8} {total[rows].sum():10.0f} {total[rows].sum() / total.sum():6.1%} "
                     f"{'':9} {single_r:8.2f} {single_c:7.4f}")
    unused = [layer for layer in used if layer not in wanted]
    if unused:
        lines.append(f"Fitted beside the others, and left out of the settings: {', '.join(unused)}.")

    # per-net agreement of the fitted model
    model_c = length @ layer_c
    model_r = length @ layer_r + via_res
    lines += ["", f"Fitted model against sign-off, nets of {SHORT_UM:.0f} um or more in the medians:", ""]
    lines.append(f"{'source':24} {'kind':7} {'nets':>6} {'C sum':>6} {'C med':>6} {'C err':>6} "
                 f"{'R sum':>6} {'R med':>6} {'R err':>6}")

    def compare(label, model_cap, model_res, present):
        for kind, (rows, _, _) in kinds.items():
            rows = rows & present
            c_sum, c_median, c_error = spread(model_cap[rows], cap[rows], total[rows])
            r_sum, r_median, r_error = spread(model_res[rows], res[rows], total[rows])
            lines.append(f"{label:24} {kind:7} {rows.sum():6d} {c_sum:6.3f} {c_median:6.3f} {c_error:6.1%} "
                         f"{r_sum:6.3f} {r_median:6.3f} {r_error:6.1%}")

    everywhere = numpy.ones(len(names), dtype=bool)
    compare("layer fit", model_c, model_r, everywhere)

    # the flow's own estimates of the same nets
    for entry in args.estimate:
        label, _, path = entry.partition("=")
        print(f"rc_fit: reading {path}")
        estimate = read_spef(path)
        present = numpy.array([name in estimate for name in names])
        if present.sum() < 0.95 * len(names):
            fail(f"only {present.sum()} of {len(names)} nets are in {path}")
        estimate_c = numpy.array([estimate.get(name, (0.0, 0.0))[0] for name in names])
        estimate_r = numpy.array([estimate.get(name, (0.0, 0.0))[1] for name in names])
        compare(label, estimate_c, estimate_r, present)
    lines.append("")
    lines.append("C and R sum: the source's total over sign-off's. med: the median ratio of a net. "
                 "err: the median error of a net.")
    lines.append("Placement estimates leave the cuts out of R.")

    if any(math.isnan(value) for value in (*layer_c, *layer_r)):
        fail("the fit gave no number for some layer")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # settings in the session's units, kilohms and femtofarads a micron
    with open(args.tcl, "w") as tcl:
        for index, layer in enumerate(used):
            if layer in wanted:
                tcl.write(f"set_layer_rc -layer {layer} -resistance {layer_r[index] / 1e3:.4e} "
                          f"-capacitance {layer_c[index]:.4e}\n")
        for kind, (_, single_c, single_r) in kinds.items():
            tcl.write(f"set_wire_rc -{kind} -resistance {single_r / 1e3:.4e} -capacitance {single_c:.4e}\n")


if __name__ == "__main__":
    main()
