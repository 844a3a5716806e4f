#!/usr/bin/env python3
import argparse
import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    pin = None
    related = None
    kind = None
    table = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'timing\s*\(', line):
            related = None
            kind = None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*(\w+)\s*;', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(', line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*(.*)\)\s*;?', line)
        if match and pin and table:
            numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', match.group(1))]
            key = (pin, related or "", kind or "combinational", table)
            if key in found:
                sys.exit(f"liberty_diff: {path}: {key} appears twice")
            found[key] = numbers
            table = None
    if not found:
        sys.exit(f"liberty_diff: {path}: no timing table read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before = arcs(options.before)
    after = arcs(options.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:5]
        sys.exit(f"liberty_diff: the models have different arcs, for example {missing}")

    worst = {}
    for key, values in before.items():
        other = after[key]
        if len(values) != len(other):
            sys.exit(f"liberty_diff: {key} has {len(values)} values before and {len(other)} after")
        change = max(abs(a - b) for a, b in zip(values, other))
        group = key[2] if "transition" not in key[3] else "transition"
        if change > worst.get(group, (-1.0, None))[0]:
            worst[group] = (change, key)
    print(f"liberty_diff: {len(before)} tables compared")
    for group in sorted(worst):
        change, key = worst[group]
        print(f"liberty_diff: {group:24s} largest change {change * 1000:8.1f} ps  ({key[0]} from {key[1]}, {key[3]})")


if __name__ == "__main__":
    main()
