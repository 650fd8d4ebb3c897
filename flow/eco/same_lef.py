#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# same_lef.py
# Whether two abstracts hold the same pins and blockages
# -----------------------------------------------------------------------------
"""Usage: same_lef.py RELEASE.lef PATCHED.lef

Exits 0 when both files hold the same lines in the same blocks, 1 where they
differ. Pins may come in another order: a database read from a DEF lists the
supply pins first, where the flow's own database lists them last."""

import re
import sys


def blocks(path):
    """The file's lines outside pins, and each pin's lines by its name."""
    outside = []
    pins = {}
    name = None
    for line in open(path):
        line = line.rstrip()
        start = re.match(r'^\s*PIN (\S+)', line)
        if start:
            name = start.group(1)
            pins[name] = []
        if name is None:
            outside.append(line)
        else:
            pins[name].append(line)
            if re.match(rf'^\s*END {re.escape(name)}\s*$', line):
                name = None
    return outside, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    release, patched = (blocks(path) for path in sys.argv[1:])
    differences = []
    if release[0] != patched[0]:
        differences.append('lines outside the pins')
    for name in sorted(set(release[1]) | set(patched[1])):
        if release[1].get(name) != patched[1].get(name):
            differences.append(f'pin {name}')
    if differences:
        print(f'same_lef.py: {sys.argv[2]} differs from {sys.argv[1]}: {", ".join(differences[:10])}')
        sys.exit(1)
    print(f'same_lef.py: {len(release[1])} pins and every other line equal')


if __name__ == '__main__':
    main()
