import argparse
import csv
import glob
import os
import re
import sys


def read_technology(path):
    layers = {}
    order = []
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = block.group(1)
        body = block.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        limit = None
        if density and re.fullmatch(r"\s*[\d.]+\s*", density.group(1)):
            limit = float(density.group(1))
        layers[name] = {
            "kind": kind.group(1),
            "limit": limit,
            "table": bool(density) and limit is None,
            "width": float(width.group(1)) if width else None,
        }
        order.append(name)
    return layers, order


def find_column(header, *words):
    return [index for index, name in enumerate(header) if any(word in name for word in words)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    try:
        layers, order = read_technology(arguments.tech_lef)
    except OSError as error:
        print(f"density: FAIL {error}")
        return 1
    if not any(layer["limit"] for layer in layers.values()):
        print(f"density: FAIL no DCCURRENTDENSITY read from {arguments.tech_lef}")
        return 1

    files = sorted(glob.glob(os.path.join(arguments.run, "*.current.csv")))
    if not files:
        print(f"density: FAIL no NET.current.csv in {arguments.run}")
        return 1

    failures = []
    notes = set()
    worst = {}
    excesses = 0
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = [name.strip().lower() for name in next(rows, [])]

            # columns by name; a via joins two layers or names its cut layer
            layer_columns = find_column(header, "layer")
            current_columns = find_column(header, "current")
            width_columns = find_column(header, "width")
            cut_columns = find_column(header, "cut")
            kind_columns = [index for index, name in enumerate(header) if name in ("kind", "type")]
            pin_columns = [index for index, name in enumerate(header)
                           if name == "pin" or "instance" in name or "terminal" in name]
            if len(current_columns) != 1 or len(layer_columns) not in (1, 2) or len(width_columns) > 1 \
                    or len(cut_columns) > 1:
                failures.append(f"{path}: columns not understood: {','.join(header)}")
                continue
            if not width_columns:
                notes.add("no width column, so each wire is taken at its layer's minimum width, which "
                          "overstates its density")
            if not cut_columns:
                notes.add("no cut column, so each via row is taken as one cut, which overstates its density")

            count = 0
            for number, row in enumerate(rows, start=2):
                if not row or not "".join(row).strip():
                    continue
                count += 1

                # pins carry current into the grid and have no limit of their own
                if any(index < len(row) and row[index].strip().lower() == "pin" for index in kind_columns) \
                        or any(index < len(row) and row[index].strip() for index in pin_columns):
                    continue

                try:
                    current = abs(float(row[current_columns[0]])) * 1000.0
                    names = [row[index].strip() for index in layer_columns]
                except (ValueError, IndexError):
                    failures.append(f"{path}:{number}: row not understood: {','.join(row)}")
                    continue
                if any(name not in layers for name in names):
                    failures.append(f"{path}:{number}: layer {' '.join(names)} not in the technology LEF")
                    continue

                if len(set(names)) == 2:
                    low, high = sorted(order.index(name) for name in names)
                    cuts = [name for name in order[low + 1:high] if layers[name]["kind"] == "CUT"]
                    if len(cuts) != 1:
                        failures.append(f"{path}:{number}: no single cut layer between {' and '.join(names)}")
                        continue
                    layer = cuts[0]
                else:
                    layer = names[0]
                rule = layers[layer]
                if rule["limit"] is None:
                    failures.append(f"{path}:{number}: {layer} has no scalar DCCURRENTDENSITY"
                                    + (" (a table, not read)" if rule["table"] else ""))
                    continue

                try:
                    if rule["kind"] == "CUT":
                        amount = float(row[cut_columns[0]]) if cut_columns else 1.0
                        unit = "mA per cut"
                    else:
                        amount = float(row[width_columns[0]]) if width_columns else rule["width"]
                        unit = "mA/um"
                except (ValueError, IndexError, TypeError):
                    failures.append(f"{path}:{number}: width or cuts not understood: {','.join(row)}")
                    continue
                if amount <= 0:
                    failures.append(f"{path}:{number}: width or cuts not positive: {','.join(row)}")
                    continue

                density = current / amount
                ratio = density / rule["limit"]
                key = (net, layer)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, density, rule["limit"], unit, number, ",".join(row))
                if ratio > 1.0:
                    excesses += 1
                    if excesses <= arguments.show:
                        failures.append(f"{net} {layer} {density:.4g} {unit} over {rule['limit']:g} at "
                                        f"{os.path.basename(path)} line {number}: {','.join(row)}")
            if not count:
                failures.append(f"{path}: no rows")

    for (net, layer), (ratio, density, limit, unit, number, text) in sorted(worst.items()):
        print(f"density: {net:6} {layer:10} worst {ratio:7.3f} of the limit, {density:.4g} {unit} "
              f"against {limit:g} (line {number}: {text})")
    for note in sorted(notes):
        print(f"density: note {note}")
    if excesses > arguments.show:
        failures.append(f"{excesses - arguments.show} more rows over their limit")
    for failure in failures:
        print(f"density: FAIL {failure}")
    if failures:
        return 1
    print(f"density: every wire and via of {', '.join(sorted({net for net, _ in worst}))} within its DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
