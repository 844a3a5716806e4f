import argparse
import re
import sys
from decimal import Decimal

SUPPLY_USES = {"POWER", "GROUND"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}

# DEF pin orientations as OpenDB applies them to a pin's shapes
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []
        self.unparsed = []


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def read_lef(path, macro_name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro_name), re.escape(macro_name)),
                      text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no MACRO {macro_name}")
    body = found.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro_name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift_x, shift_y = (Decimal(origin.group(1)), Decimal(origin.group(2))) if origin else (Decimal(0), Decimal(0))
    die = (Decimal(0), Decimal(0), Decimal(size.group(1)), Decimal(size.group(2)))

    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin = Pin(block.group(1))
        pins[pin.name] = pin
        words = tokens(block.group(2))
        layer = None
        in_port = False
        index = 0
        while index < len(words):
            word = words[index]
            statement = []
            if word not in ("PORT", "END", ";"):
                while index < len(words) and words[index] != ";":
                    statement.append(words[index])
                    index += 1
            index += 1
            if word == "PORT":
                in_port = True
                layer = None
            elif word == "END":
                in_port = False
            elif word == "USE" and not in_port:
                pin.use = statement[1]
            elif not in_port or word == ";" or word == "CLASS":
                continue
            elif word == "LAYER":
                layer = statement[1]
            elif word == "RECT" and layer:
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                x1, y1, x2, y2 = (Decimal(value) for value in values)
                pin.shapes.append((layer,) + box(x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y))
            else:
                pin.unparsed.append(" ".join(statement))

    # every PIN block must have been read
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(pins):
        raise ValueError(f"{path}: {declared} PIN statements, {len(pins)} read")
    return die, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    scale = Decimal(units.group(1)) if units else Decimal(1000)
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not area:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    if len(points) not in (2, 4) or (len(points) == 4 and (len(set(xs)) != 2 or len(set(ys)) != 2)):
        raise ValueError(f"{path}: DIEAREA is not a rectangle")
    die = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")

    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unexpected text in PINS: {' '.join(words[:6])}")
        pin = Pin(words[1])
        pins[pin.name] = pin

        # ports as lists of options, the first holding what precedes any + PORT
        ports = [[]]
        options = []
        for word in words[2:]:
            if word == "+":
                options.append([])
            elif options:
                options[-1].append(word)
        for option in options:
            if option[0] == "PORT":
                ports.append([])
            else:
                ports[-1].append(option)
        common = ports.pop(0)
        for option in common:
            if option[0] == "USE":
                pin.use = option[1]
            elif ports and option[0] not in PIN_OPTIONS:
                pin.unparsed.append(" ".join(option))
        if not ports:
            ports = [common]

        for port in ports:
            place = None
            layers = []
            for option in port:
                keyword = option[0]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    place = (int(option[2]), int(option[3]), option[5])
                elif keyword == "LAYER":
                    values = [int(value) for value in re.findall(r"-?\d+", " ".join(option[option.index("("):]))]
                    layers.append((option[1], values[:4]))
                elif keyword not in PIN_OPTIONS:
                    pin.unparsed.append(" ".join(option))
            if layers and place is None:
                pin.unparsed.append("shape without placement")
                continue
            for layer, (x1, y1, x2, y2) in layers:
                x, y, orient = place
                turn = ORIENTATIONS[orient]
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin.shapes.append((layer,) + box(ax + x, ay + y, bx + x, by + y))

    if int(section.group(1)) != len(pins):
        raise ValueError(f"{path}: PINS {section.group(1)} declared, {len(pins)} read")
    return die, pins, scale


def mirror(shapes, die):
    left, _, right, _ = die
    return sorted((layer, left + right - x2, y1, left + right - x1, y2) for layer, x1, y1, x2, y2 in shapes)


def check(label, die, pins, to_um):
    failures = []
    left, bottom, right, top = die
    pairs = 0
    south = 0
    layers = set()
    for name, pin in sorted(pins.items()):
        for text in pin.unparsed:
            failures.append(f"{name}: unparsed '{text}'")
        if not pin.shapes:
            failures.append(f"{name}: no shapes")
            continue
        if any(shape[4] >= top for shape in pin.shapes):
            failures.append(f"{name}: on the north edge")
        if pin.use in SUPPLY_USES:
            continue

        if name.startswith("west_"):
            if min(shape[1] for shape in pin.shapes) != left:
                failures.append(f"{name}: not on the west edge")
            partner = pins.get("east_" + name[len("west_"):])
            if partner is None:
                failures.append(f"{name}: no east partner")
                continue
            if partner.shapes and max(shape[3] for shape in partner.shapes) != right:
                failures.append(f"{partner.name}: not on the east edge")
            if mirror(pin.shapes, die) != sorted(partner.shapes):
                west = ", ".join(f"{shape[0]} y {to_um(shape[2])}-{to_um(shape[4])} x {to_um(shape[1])}-{to_um(shape[3])}"
                                 for shape in sorted(pin.shapes))
                east = ", ".join(f"{shape[0]} y {to_um(shape[2])}-{to_um(shape[4])} x {to_um(shape[1])}-{to_um(shape[3])}"
                                 for shape in sorted(partner.shapes))
                failures.append(f"{name} and {partner.name} differ: {west} against {east}")
            else:
                pairs += 1
                layers.update(shape[0] for shape in pin.shapes)
        elif name.startswith("east_"):
            if "west_" + name[len("east_"):] not in pins:
                failures.append(f"{name}: no west partner")
        elif min(shape[2] for shape in pin.shapes) != bottom:
            failures.append(f"{name}: not on the south edge")
        else:
            south += 1

    print(f"pins: {label}: {len(pins)} pins, {pairs} west and east pairs mirrored on {' '.join(sorted(layers)) or 'no layer'}, "
          f"{south} on the south edge, {len(failures)} failures")
    for failure in failures:
        print(f"pins: {label}: FAIL {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--macro", default="cauca_vse")
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.def_path:
        parser.error("give --lef, --def or both")

    failures = []
    names = {}
    try:
        if arguments.lef:
            die, pins = read_lef(arguments.lef, arguments.macro)
            names["LEF"] = set(pins)
            failures += check(arguments.lef, die, pins, lambda value: f"{value:.3f}")
        if arguments.def_path:
            die, pins, scale = read_def(arguments.def_path)
            names["DEF"] = set(pins)
            failures += check(arguments.def_path, die, pins, lambda value: f"{Decimal(value) / scale:.3f}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"pins: FAIL {error}")
        return 1

    # both views must carry the same pins
    if len(names) == 2 and names["LEF"] != names["DEF"]:
        only = sorted(names["LEF"] ^ names["DEF"])
        failures.append(f"pins in only one of LEF and DEF: {' '.join(only[:10])}")
        print(f"pins: FAIL {failures[-1]}")

    if failures:
        print(f"pins: FAIL, {len(failures)} failures")
        return 1
    print("pins: west and east pins mirrored, other pins south, none north")
    return 0


if __name__ == "__main__":
    sys.exit(main())
