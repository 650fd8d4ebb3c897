#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_clock_paths.py
# Clock tree paths of a timing view
# -----------------------------------------------------------------------------

# Usage: view_clock_paths.py VIEW.lib [SLEW_PS]. Prints, for every clock pin
# of the view, the shortest and longest clock tree path at the given input
# slew (20 ps by default), the smaller of rise and fall for the first and
# the larger for the second. Exits 2 when the view has no clock tree path.

import re
import sys


def interpolate(index, values, slew):
    if slew <= index[0]:
        low, high = 0, 1
    elif slew >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(position for position, value in enumerate(index) if value >= slew)
        low = high - 1
    share = (slew - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def main():
    path = sys.argv[1]
    slew = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    text = open(path).read()

    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(',')]

    paths = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            kind = re.search(r'timing_type\s*:\s*(min|max)_clock_tree_path', timing)
            if not kind:
                continue
            times = []
            for template, values in re.findall(r'cell_(?:rise|fall)\((\w+)\)\s*\{\s*values\("([^"]*)"\)', timing):
                times.append(interpolate(templates[template], [float(value) for value in values.split(',')], slew))
            if not times:
                sys.exit(f"view_clock_paths: {pin} has a clock tree path without values")
            pick = min if kind.group(1) == 'min' else max
            paths.setdefault(pin, {})[kind.group(1)] = pick(times)

    if not paths:
        print(f"view_clock_paths: no clock tree path in {path}")
        sys.exit(2)
    for pin, found in sorted(paths.items()):
        if set(found) != {'min', 'max'}:
            sys.exit(f"view_clock_paths: {pin} lacks a min or max clock tree path")
        print(f"{pin:12s} {found['min']:7.1f} {found['max']:7.1f}")


main()
