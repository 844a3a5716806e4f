#!/usr/bin/env python3
# The change list of release 1.3, from the final DEF of release 1.2. The saturating DROP_COUNT
# needs the AND of its 32 bits without the drop event, which release 1.2's incrementer never forms:
# its 31-stage ripple starts from the event. Spare gates build the AND as eight 4-bit ANDs and an
# upper tree, a spare mux lets the event into the ripple's base, and carry skips at bits 12, 16
# and 24 keep the AND out of series with the whole ripple.
# python3 eco/spare_map.py --def build/flow/6_final.def --out eco/change_list.txt

import argparse
import math
import re
import sys

COUNTER = "u_axi_regs.drop_count\\[{}\\]"
FLOP = "u_axi_regs.drop_count\\[{}\\]$_SDFF_P"
KINDS = {"nand2": "nand", "nor2": "nor", "inv": "inv", "mux2": "and", "andor": "and", "buf": "buf"}
# gate pins by kind: inputs of a two-input AND node, and the output
PINS = {
    "nand2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "mux2": (("S", "A1"), "X"),
    "andor": (("A1", "A2"), "X"),
    "inv": (("A",), "Y"),
    "buf": (("A",), "X"),
}
GROUP_REACH = 700.0
AND_PENALTY = 30.0
# a new net over this half-perimeter gets a spare buffer within reach of its driver
BUFFER_LENGTH = 150.0
BUFFER_REACH = 120.0
# tree nodes are sought this part of the way from their inputs toward the chain's base
PULL = 0.0


def read_def(path):
    cells = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*PLACED \( (\d+) (\d+) \)")
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / 1000.0, int(y) / 1000.0)
    return cells


def read_tie_nets(path):
    """The spare groups' tie nets from the DEF, each with its pins as (cell, pin)."""
    nets = {}
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for match in re.finditer(r"^\s*- (spare_\d+_low_\d+)(.*?);", text[start:end], re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
    return nets


def keep_tie_loads(lines, tie_nets):
    """A tie net that would lose every load takes one input of an unused spare of its group from
    another of the group's tie nets, so that no tie cell is left unconnected."""
    moved = {(line.split()[1], line.split()[2]) for line in lines}
    used = {line.split()[1] for line in lines}
    remaining = {net: [pin for pin in pins if not pin[0].endswith(tuple(f"_tie_{k}" for k in range(9)))
                       and pin not in moved] for net, pins in tie_nets.items()}
    added = []
    for net in sorted(remaining):
        if remaining[net]:
            continue
        group = net.rsplit("_low_", 1)[0]
        for other in sorted(remaining):
            if not other.startswith(group + "_low_") or len(remaining[other]) < 2:
                continue
            spares = [pin for pin in remaining[other] if pin[0] not in used]
            if spares:
                cell, pin = spares[0]
                added.append(f"connect {cell} {pin} {net}")
                remaining[other].remove((cell, pin))
                remaining[net].append((cell, pin))
                break
        else:
            sys.exit(f"spare_map: tie net {net} would be left without a load")
    return added


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Pool:
    def __init__(self, cells, centre):
        self.free = {}
        spare = re.compile(r"^spare_(\d+)_(nand2|nor2|inv|mux2|andor|buf)_(\d+)$")
        for name, (master, x, y) in cells.items():
            match = spare.match(name)
            if match and distance((x, y), centre) <= GROUP_REACH:
                self.free.setdefault(match.group(2), []).append((name, (x, y)))

    def cost(self, kind, near):
        options = self.free.get(kind, [])
        return min((distance(place, near) for _, place in options), default=math.inf)

    def take(self, kind, near):
        options = self.free.get(kind, [])
        if not options:
            return None
        best = min(options, key=lambda item: (distance(item[1], near), item[0]))
        options.remove(best)
        return best


class Change:
    def __init__(self):
        self.lines = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return f"eco_{label}_{self.count}"

    def gate(self, pool, kind, inputs, near, label):
        taken = pool.take(kind, near)
        if taken is None:
            sys.exit(f"spare_map: no spare {kind} left within {GROUP_REACH} um")
        name, place = taken
        pins, output = PINS[kind]
        for pin, signal in zip(pins, inputs):
            self.lines.append(f"connect {name} {pin} {signal}")
        net = self.net(label)
        self.lines.append(f"connect {name} {output} {net}")
        return net, place


def middle(a, b):
    return ((a[0] + b[0]) / 2.0, (a[1] + b[1]) / 2.0)


def split(leaves):
    """Halves a list of (net, polarity, place) by the wider spread of its places."""
    xs = [leaf[2][0] for leaf in leaves]
    ys = [leaf[2][1] for leaf in leaves]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(leaves, key=lambda leaf: (leaf[2][axis], leaf[0]))
    half = len(ordered) // 2
    return ordered[:half], ordered[half:]


# the extra delay of each kind of cell, in um of wire, when a tree node can take several
PENALTY = {"nand2": 0.0, "nor2": 10.0, "andor": 30.0, "mux2": 40.0, "inv": 20.0}


def combine(change, pool, a, b, near, label):
    """AND of two signals (net, polarity, place); polarity True for the true value."""
    options = []
    if a[1] and b[1]:
        options += [("nand2", [a[0], b[0]], ("A", "B"), False), ("andor", [a[0], b[0]], ("A1", "A2"), True),
                    ("mux2", [a[0], b[0]], ("S", "A1"), True)]
    elif not a[1] and not b[1]:
        options += [("nor2", [a[0], b[0]], ("A", "B"), True)]
    else:
        # a mux whose select is the false one and whose input 0 is the true one
        negative, positive = (a, b) if not a[1] else (b, a)
        options += [("mux2", [negative[0], positive[0]], ("S", "A0"), True)]
    options = [option for option in options if pool.cost(option[0], near) < math.inf]
    if not options:
        # invert the false input (or one of two) and try again
        flip = a if not a[1] else b
        if flip[1]:
            sys.exit(f"spare_map: no spare cell left to join {a[0]} and {b[0]}")
        net, place = change.gate(pool, "inv", [flip[0]], flip[2], label)
        flipped = (net, True, place)
        return combine(change, pool, *((flipped, b) if flip is a else (a, flipped)), near, label)
    kind, inputs, pins, polarity = min(options, key=lambda option: pool.cost(option[0], near) + PENALTY[option[0]])
    name, place = pool.take(kind, near)
    for pin, signal in zip(pins, inputs):
        change.lines.append(f"connect {name} {pin} {signal}")
    net = change.net(label)
    change.lines.append(f"connect {name} {PINS[kind][1]} {net}")
    return net, polarity, place


def toward(a, b, target):
    """A point between two places, drawn a part of the way to the tree's root."""
    centre = middle(a, b)
    return (centre[0] + PULL * (target[0] - centre[0]), centre[1] + PULL * (target[1] - centre[1]))


def build_and(change, pool, leaves, label, target):
    """AND of the leaves (net, polarity, place)."""
    if len(leaves) == 1:
        return leaves[0]
    low, high = split(leaves)
    a = build_and(change, pool, low, label, target)
    b = build_and(change, pool, high, label, target)
    return combine(change, pool, a, b, toward(a[2], b[2], target), label)


def true_value(change, pool, signal, label):
    """The true value of a signal as (net, place)."""
    net, polarity, place = signal
    if polarity:
        return net, place
    return change.gate(pool, "inv", [net], place, label)


def buffer_long_nets(lines, pool, cells, length, reach):
    """Puts a spare buffer of the driver's group on each new net longer than length."""
    drivers = {}
    loads = {}
    for index, line in enumerate(lines):
        _, inst, pin, net = line.split()
        if not net.startswith("eco_"):
            continue
        if pin in ("X", "Y"):
            drivers[net] = (index, inst)
        else:
            loads.setdefault(net, []).append(index)
    added = []
    spreads = {}
    for net, (index, inst) in drivers.items():
        places = [cells[inst][1:]] + [cells[lines[i].split()[1]][1:] for i in loads.get(net, [])]
        spreads[net] = (max(p[0] for p in places) - min(p[0] for p in places)
                        + max(p[1] for p in places) - min(p[1] for p in places))
    # the longest nets first
    for net in sorted(drivers, key=lambda name: (-spreads[name], name)):
        index, inst = drivers[net]
        if spreads[net] <= length or "_buf_" in inst or net.startswith("eco_read_data"):
            continue
        if pool.cost("buf", cells[inst][1:]) > reach:
            continue
        buffer, _ = pool.take("buf", cells[inst][1:])
        driven = net + "_buffered"
        for i in loads.get(net, []):
            _, load, pin, _ = lines[i].split()
            lines[i] = f"connect {load} {pin} {driven}"
        added += [f"connect {buffer} A {net}", f"connect {buffer} X {driven}"]
    return lines + added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_def(args.def_file)

    def place(name):
        if name not in cells:
            sys.exit(f"spare_map: {name} is not in {args.def_file}")
        return cells[name][1:]

    def flop(bit):
        names = [name for name in cells if name.startswith(FLOP.format(bit)) and name.endswith("0_")]
        if len(names) != 1:
            sys.exit(f"spare_map: {len(names)} flip-flops for DROP_COUNT bit {bit}")
        return place(names[0])

    leaves = [(COUNTER.format(bit), True, flop(bit)) for bit in range(32)]
    centre = (sum(leaf[2][0] for leaf in leaves) / 32.0, sum(leaf[2][1] for leaf in leaves) / 32.0)
    pool = Pool(cells, centre)
    change = Change()

    # ID: bits 0 and 1 of a read of word 0 swap, from two spare muxes beside the read data
    # register whose select is the inverted read decode of word 0 (_19209_, found by simulation of
    # the netlist). Bit 0 of such a read is 1 but in reset, so bit 1 takes that bit, whose path
    # has its hold delay.
    word0_inverse = "_19209_"
    data0 = ("u_axi_regs.s_axi_rdata\\[0\\]$_SDFF_PN0_", "net26019")
    data1 = ("u_axi_regs.s_axi_rdata\\[1\\]$_SDFF_PN0_", "net26062")
    bit0 = pool.take("mux2", place(data0[0]))
    bit1 = pool.take("mux2", place(data1[0]))
    word0_buffer = pool.take("buf", middle(place("_51969_"), middle(place(data0[0]), place(data1[0]))))
    if bit0 is None or bit1 is None or word0_buffer is None:
        sys.exit("spare_map: no spare mux or buffer left for the ID")
    word0_net = change.net("read_word0_inverse")
    bit0_net = change.net("read_data0")
    bit1_net = change.net("read_data1")
    change.lines += [
        f"connect {word0_buffer[0]} A {word0_inverse}",
        f"connect {word0_buffer[0]} X {word0_net}",
        f"connect {bit0[0]} S {word0_net}",
        f"connect {bit0[0]} A1 {data0[1]}",
        f"connect {bit0[0]} X {bit0_net}",
        f"connect {data0[0]} D {bit0_net}",
        f"connect {bit1[0]} S {word0_net}",
        f"connect {bit1[0]} A1 {data1[1]}",
        f"connect {bit1[0]} A0 {data0[1]}",
        f"connect {bit1[0]} X {bit1_net}",
        f"connect {data1[0]} D {bit1_net}",
    ]
    id_lines = change.lines
    change.lines = []

    # nets of release 1.2 that the change reads: the drop event and its inverse, and the inverse
    # of the DROP_COUNT write decode. The event enters the carry chain at two gates of its base,
    # and its inverse at two gates of bit 0.
    event = "ev_cube_dropped"
    event_inverse = "_18192_"
    write_inverse = "_18400_"
    chain_base = [("_51134_", "A"), ("_54942_", "A1")]
    bit0_event = [("_51118_", "A1"), ("_51119_", "A1")]
    # the chain's carries into bits 12, 16 and 24 (all true, not inverted), each with the gate of
    # the next stage that reads it
    skips = [(12, ("_51163_", "A")), (16, ("_51173_", "A")), (24, ("_51192_", "A"))]
    base = place(chain_base[0][0])

    def quad_place(index):
        bits = leaves[4 * index:4 * index + 4]
        return (sum(leaf[2][0] for leaf in bits) / 4.0, sum(leaf[2][1] for leaf in bits) / 4.0)

    def reserve(kind, near):
        taken = pool.take(kind, near)
        if taken is None:
            sys.exit(f"spare_map: no spare {kind} left near {near}")
        return taken

    # Upper tree and control first, from the groups nearest their loads: the eight 4-bit ANDs
    # (quads) come true from the outer groups, octets are NANDs of two quads, the halves NORs of
    # two octets, and the full AND a NAND of the halves. The prefixes for the skips at bits 12 and
    # 24 are muxes whose select is an inverted octet.
    written = reserve("nor2", base)
    selector = reserve("mux2", base)
    counted_buffer = reserve("buf", base)
    inverter = reserve("inv", base)
    skip_gates = [reserve("andor", place(inst)) for _, (inst, _) in skips]
    octet_places = [middle(quad_place(2 * i), quad_place(2 * i + 1)) for i in range(4)]
    octets = [reserve("nand2", octet_places[i]) for i in range(4)]
    halves = [reserve("nor2", middle(octet_places[0], octet_places[1])),
              reserve("nor2", middle(octet_places[2], octet_places[3]))]
    full = reserve("nand2", middle(base, middle(octet_places[1], octet_places[2])))
    prefix12 = reserve("mux2", place(skips[0][1][0]))
    prefix24 = reserve("mux2", place(skips[2][1][0]))

    # the quads
    quads = []
    for index in range(8):
        quad = build_and(change, pool, leaves[4 * index:4 * index + 4], f"count_quad{index}", quad_place(index))
        quads.append(true_value(change, pool, quad, f"count_quad{index}"))

    def connect(cell, pins, nets, label):
        kind = cell[0].split("_")[2]
        for pin, net in zip(pins, nets):
            change.lines.append(f"connect {cell[0]} {pin} {net}")
        net = change.net(label)
        change.lines.append(f"connect {cell[0]} {PINS[kind][1]} {net}")
        return net

    octet_nets = [connect(octets[i], ("A", "B"), (quads[2 * i][0], quads[2 * i + 1][0]), f"count_octet{i}_inverse")
                  for i in range(4)]
    half_nets = [connect(halves[i], ("A", "B"), (octet_nets[2 * i], octet_nets[2 * i + 1]), f"count_half{i}")
                 for i in range(2)]
    ones_inverse = connect(full, ("A", "B"), half_nets, "count_ones_inverse")
    prefix_nets = [connect(prefix12, ("S", "A0"), (octet_nets[0], quads[2][0]), "count_0_11"),
                   half_nets[0],
                   connect(prefix24, ("S", "A0"), (octet_nets[2], half_nets[0]), "count_0_23")]

    # the event counts unless the counter is full and no write clears it in the same cycle; the
    # select is the inverted full AND, so input 1 takes the event
    written_net = connect(written, ("A", "B"), (event_inverse, write_inverse), "drop_written")
    selected_net = connect(selector, ("S", "A1", "A0"), (ones_inverse, event, written_net), "drop_selected")
    counted_net = connect(counted_buffer, ("A",), (selected_net,), "drop_counted")
    inverse_net = connect(inverter, ("A",), (counted_net,), "drop_counted_inverse")
    for inst, pin in chain_base:
        change.lines.append(f"connect {inst} {pin} {counted_net}")
    for inst, pin in bit0_event:
        change.lines.append(f"connect {inst} {pin} {inverse_net}")

    # each skip: the counted event and the bits below it
    for (bit, (inst, pin)), gate, prefix in zip(skips, skip_gates, prefix_nets):
        skip_net = connect(gate, ("A1", "A2"), (counted_net, prefix), f"carry{bit}")
        change.lines.append(f"connect {inst} {pin} {skip_net}")

    lines = buffer_long_nets(id_lines + change.lines, pool, cells, BUFFER_LENGTH, BUFFER_REACH)
    id_lines, drop_lines = lines[:len(id_lines)], lines[len(id_lines):]
    ties = keep_tie_loads(id_lines + drop_lines, read_tie_nets(args.def_file))

    with open(args.out, "w") as stream:
        stream.write("# generated by eco/spare_map.py from the final DEF of release 1.2; each line connects\n")
        stream.write("# one pin to a net, and takes it off the net that it had\n")
        stream.write("# DROP_COUNT holds at all ones\n")
        stream.write("\n".join(drop_lines) + "\n")
        stream.write("# ID reads 0x56534502\n")
        stream.write("\n".join(id_lines) + "\n")
        if ties:
            stream.write("# an unused spare input moves to a tie net that would otherwise drive nothing\n")
            stream.write("\n".join(ties) + "\n")


if __name__ == "__main__":
    main()
