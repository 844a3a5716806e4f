"""Fits the flow's estimates of wire resistance and capacitance to extraction.

Reads what rc_fit.tcl wrote from one routed database (the routed DEF and the placement and
global-route estimates as SPEF, on nominal and on fitted RC) and the SPEF extracted from the same
layout, and
  - fits each routing layer's capacitance and resistance per um and each via's resistance to the
    extracted nets, by least squares over their routed lengths by layer;
  - fits one capacitance and resistance per um of placement estimate (the Steiner length);
  - compares, net by net, the placement and global-route estimates (nominal and fitted) with the
    slow corner's extraction, for all nets and for the nets with a pin inside an SRAM channel;
  - with --tcl, writes the flow's layer and wire RC of each corner (generated file).
The extracted SPEF of the typical corner carries the nominal capacitance. Sign-off scales it by
1.12 at the slow corner and by 0.88 at the fast one, and keeps resistance nominal, so each corner's
values are the typical fit times that scale.

usage: rc_fit.py FIT_DIR EXTRACTED [--tcl OUT.tcl] [--table OUT.txt] [--source TEXT]
EXTRACTED is the base name of the extracted EXTRACTED_typ.spef (fitted) and EXTRACTED_slow.spef
(compared with the slow-corner estimates).
"""

import argparse
import collections
import re
import sys

import numpy

SCALES = {"slow": 1.12, "fast": 0.88}
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
# nominal values of the platform (its setRC.tcl), in pF/um and kohm/um, for the comparison only
NOMINAL_SIGNAL_C = 1.73072e-04
# the flow estimates clock wires as the mean of Metal4 and Metal5
NOMINAL_CLOCK_C = (1.66454e-04 + 8.57431e-05) / 2
UNITS_C = {"PF": 1.0, "FF": 1e-3}
UNITS_R = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """{net: (capacitance pF, resistance ohm)}: the sum of each net's *CAP and *RES entries."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    cap = res = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * UNITS_C[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * UNITS_R[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net, net)
                cap = res = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                nets[net.replace("\\", "")] = (cap * c_unit, res * r_unit)
                section = None
            elif section == "map" and re.match(r"\*\d+ \S", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) in (3, 4):
                    cap += float(fields[-1])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res += float(fields[-1])
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT line")
    return nets


def read_def(path):
    """{net: {layer or via: um or count}} of the routed nets, and the set of clock nets."""
    nets = {}
    clocks = set()
    scale = None
    in_nets = False
    net = None
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{path}: no UNITS line")
    scale = float(match.group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in body.split(";")[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1].replace("\\", "")
        counts = collections.Counter()
        layer = None
        point = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                point = None
                index += 2
                continue
            if token == "(":
                end = tokens.index(")", index)
                coords = tokens[index + 1:end]
                if layer is None:
                    # a connection (instance pin) ahead of the wiring
                    index = end + 1
                    continue
                x = coords[0]
                y = coords[1]
                if point is None:
                    point = (float(x), float(y))
                else:
                    new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                    if layer in LAYERS:
                        counts[layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / scale
                    point = new
                index = end + 1
                continue
            via = re.match(r"(Via\d|TopVia\d)", token)
            if via and layer is not None:
                counts[via.group(1)] += 1
            if token == "RECT" or token == "VIRTUAL":
                # patches carry no length
                index += 1
            index += 1
        nets[net] = counts
        if "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK":
            clocks.add(net)
    return nets, clocks


def fit(rows, targets):
    matrix = numpy.array(rows, dtype=float)
    vector = numpy.array(targets, dtype=float)
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = numpy.sqrt(numpy.mean((predicted - vector) ** 2))
    return solution, error


def ratios(estimate, extracted, nets, index):
    """sum ratio and median per-net ratio of estimate to extraction over nets, index 0 = C, 1 = R."""
    values = [(estimate[n][index], extracted[n][index]) for n in nets if n in estimate and n in extracted
              and extracted[n][index] > 0]
    if not values:
        return float("nan"), float("nan"), 0
    total = sum(v[0] for v in values) / sum(v[1] for v in values)
    median = float(numpy.median([v[0] / v[1] for v in values]))
    return total, median, len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fit_dir")
    parser.add_argument("extracted")
    parser.add_argument("--tcl")
    parser.add_argument("--table")
    parser.add_argument("--source", default="a routed layout", help="the layout fitted, for the header")
    args = parser.parse_args()

    extracted = read_spef(f"{args.extracted}_typ.spef")
    extracted_slow = read_spef(f"{args.extracted}_slow.spef")
    place = read_spef(f"{args.fit_dir}/place_nominal_slow.spef")
    grt = read_spef(f"{args.fit_dir}/grt_nominal_slow.spef")
    place_fitted = read_spef(f"{args.fit_dir}/place_slow.spef")
    grt_fitted = read_spef(f"{args.fit_dir}/grt_slow.spef")
    routed, clocks = read_def(f"{args.fit_dir}/route.def")
    with open(f"{args.fit_dir}/channel_nets.txt") as stream:
        channel = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not extracted or not place or not grt or not place_fitted or not grt_fitted or not routed:
        sys.exit("an input holds no nets")

    # nets with a routed wire and an extracted entry; clock nets included
    nets = [n for n in routed if n in extracted and sum(routed[n][l] for l in LAYERS) > 0]
    columns = LAYERS + VIAS
    lines = []

    def out(text=""):
        lines.append(text)
        print(text)

    out(f"nets fitted: {len(nets)}, of them {len([n for n in nets if n in channel])} with a pin in an SRAM channel")
    results = {}
    for label, subset in (("all nets", nets), ("channel nets", [n for n in nets if n in channel])):
        c_rows = [[routed[n][l] for l in LAYERS] for n in subset]
        c_solution, c_error = fit(c_rows, [extracted[n][0] for n in subset])
        r_rows = [[routed[n][c] for c in columns] for n in subset]
        r_solution, r_error = fit(r_rows, [extracted[n][1] for n in subset])
        results[label] = (c_solution, r_solution)
        out(f"{label}: capacitance rms error {c_error * 1e3:.2f} fF, resistance rms error {r_error:.1f} ohm")
        for index, layer in enumerate(LAYERS):
            length = sum(routed[n][layer] for n in subset)
            out(f"  {layer:8s} {length / 1e3:9.1f} mm  C {c_solution[index] * 1e3:.4f} fF/um  "
                f"R {r_solution[index]:.4f} ohm/um")
        for index, via in enumerate(VIAS):
            count = sum(routed[n][via] for n in subset)
            out(f"  {via:8s} {count:9d} cuts  R {r_solution[len(LAYERS) + index]:.3f} ohm")

    # placement estimate: the Steiner length is the estimate's capacitance over the nominal value
    # that the estimate was made with; clock nets apart, since they run on Metal4 and Metal5 and
    # the trunk on double width and spacing
    wires = {}
    for kind, nominal, subset in (("signal", NOMINAL_SIGNAL_C, [n for n in nets if n not in clocks]),
                                  ("clock", NOMINAL_CLOCK_C, [n for n in nets if n in clocks])):
        steiner = {n: place[n][0] / nominal for n in subset if n in place}
        fitted = [n for n in subset if n in steiner and steiner[n] > 0]
        if not fitted:
            sys.exit(f"no {kind} net to fit the placement estimate to")
        lengths = numpy.array([steiner[n] for n in fitted])
        wire_c = float(numpy.dot(lengths, [extracted[n][0] for n in fitted]) / numpy.dot(lengths, lengths))
        wire_r = float(numpy.dot(lengths, [extracted[n][1] for n in fitted]) / numpy.dot(lengths, lengths))
        wires[kind] = (wire_c, wire_r)
        out(f"placement, {kind} nets ({len(fitted)}): per um of Steiner length C {wire_c * 1e3:.4f} fF/um "
            f"(nominal {nominal * 1e3:.4f}), R {wire_r:.4f} ohm/um")

    for name, estimate in (("nominal placement estimate", place), ("nominal global-route estimate", grt),
                           ("fitted placement estimate", place_fitted), ("fitted global-route estimate", grt_fitted)):
        for label, subset in (("all nets", nets), ("channel nets", [n for n in nets if n in channel])):
            c_total, c_median, count = ratios(estimate, extracted_slow, subset, 0)
            r_total, r_median, _ = ratios(estimate, extracted_slow, subset, 1)
            out(f"slow corner, {name} / extraction, {label} ({count}): C {c_total:.3f} summed, {c_median:.3f} median; "
                f"R {r_total:.3f} summed, {r_median:.3f} median")

    if args.tcl:
        c_solution, r_solution = results["all nets"]
        with open(args.tcl, "w") as stream:
            stream.write(f"# Generated by flow/scripts/rc_fit.py (make rc-fit) from {args.source}; do not edit.\n")
            stream.write("# Layer and wire RC of each corner fitted to extraction: capacitance scaled as at sign-off\n")
            stream.write("# (1.12 slow, 0.88 fast), resistance the same at both corners. Units pF/um, kohm/um and kohm a cut.\n")
            stream.write("# Only the corners that the session defines (::rc_corners) are set.\n")
            for corner, scale in SCALES.items():
                stream.write(f"if {{\"{corner}\" in $::rc_corners}} {{\n")
                for index, layer in enumerate(LAYERS):
                    stream.write(f"  set_layer_rc -corner {corner} -layer {layer} -capacitance "
                                 f"{c_solution[index] * scale:.5e} -resistance {r_solution[index] / 1e3:.5e}\n")
                for index, via in enumerate(VIAS):
                    stream.write(f"  set_layer_rc -corner {corner} -via {via} -resistance "
                                 f"{r_solution[len(LAYERS) + index] / 1e3:.5e}\n")
                for kind, (wire_c, wire_r) in wires.items():
                    stream.write(f"  set_wire_rc -{kind} -corner {corner} -capacitance {wire_c * scale:.5e} "
                                 f"-resistance {wire_r / 1e3:.5e}\n")
                stream.write("}\n")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
