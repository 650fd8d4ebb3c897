#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_def.py
# New wires of the patch into the release DEF
# -----------------------------------------------------------------------------
"""Usage: splice_def.py RELEASE.def PATCH.def PATCH.trim ROUTE.def ROUTE.nets OUT.def REPORT.txt

Every line of the release DEF is kept, but for the entries of the nets that
the patch changed. A trimmed net takes its pins from the patch session's DEF
and loses the routing statements whose shapes that session took off; the
others stay as they were written. A routed net's entry comes from the
scratch session's DEF. A branch net's pins and wire are added to the entry
of the net that it branches from."""

import re
import sys

ROUTING = re.compile(r'^\s*(\+ ROUTED|NEW) (\w+)(.*)$')
POINT = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)'
STATEMENT = re.compile(rf'^\s*(?:TAPER\s+)?{POINT}\s*(?:{POINT}|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)'
                       r'|(\w+))?\s*$')
VIA = re.compile(r'\b(VIA\w+|\w+_VIA\w*)\s*;?\s*$')


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    return start, end


def entries(lines, start, end):
    """Net entries as name -> list of lines, in file order."""
    found = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r'^    - (\S+)', line)
        if match:
            name = match.group(1)
            order.append(name)
            found[name] = []
        found[name].append(line)
    return found, order


def split_entry(lines):
    """Header lines and routing statements of an entry, without the ';'."""
    text = [line.rstrip('\n') for line in lines]
    text[-1] = re.sub(r'\s*;\s*$', '', text[-1])
    header = [line for line in text if not ROUTING.match(line)]
    routing = [line for line in text if ROUTING.match(line)]
    return header, routing


def layers(routing):
    found = set()
    for line in routing:
        match = ROUTING.match(line)
        found.add(match.group(2))
        via = VIA.search(line)
        if via:
            cut = re.match(r'VIA(\d)\d$', via.group(1))
            found.add(f'V{cut.group(1)}' if cut else via.group(1))
    return found


def layers_of(shape):
    if shape[0] != 'via':
        return {shape[0]}
    cut = re.match(r'VIA(\d)\d$', shape[1])
    return {f'M{cut.group(1)}', f'V{cut.group(1)}', f'M{int(cut.group(1)) + 1}'} if cut else {shape[1]}


def join_entry(header, routing):
    lines = header + routing
    lines[-1] += ' ;'
    return [line + '\n' for line in lines]


def read_trim(path):
    """Layer widths and, per net, the shapes taken off, as tuples."""
    widths = {}
    shapes = {}
    for line in open(path):
        words = line.split()
        if words[0] == 'width':
            widths[words[1]] = int(words[2])
        elif words[1] == 'via':
            shapes.setdefault(words[0], set()).add(('via', words[2], int(words[3]), int(words[4])))
        else:
            shapes.setdefault(words[0], set()).add((words[1], *map(int, words[2:6])))
    return widths, shapes


def statement_shape(line, widths):
    """The one shape that a routing statement of the release DEF draws."""
    match = ROUTING.match(line)
    layer = match.group(2)
    parts = STATEMENT.match(match.group(3))
    if not parts:
        sys.exit(f'splice_def.py: cannot read routing statement: {line.strip()}')
    x, y, x2, y2, dx0, dy0, dx1, dy1, via = parts.groups()
    x, y = int(x), int(y)
    if via:
        return ('via', via, x, y)
    if dx0 is not None:
        return (layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))
    x2 = x if x2 == '*' else int(x2)
    y2 = y if y2 == '*' else int(y2)
    half = widths[layer] // 2
    return (layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)


def trim_entry(lines, patched, removed, widths):
    """The entry with the patched pins, without the statements that draw
    removed shapes."""
    header, routing = split_entry(lines)
    header = split_entry(patched)[0]
    if any('NONDEFAULTRULE' in line for line in header):
        sys.exit('splice_def.py: a net with a non-default rule cannot be trimmed')
    kept = []
    found = set()
    for line in routing:
        shape = statement_shape(line, widths)
        if shape in removed:
            found.add(shape)
        else:
            kept.append(line)
    if found != removed:
        missing = sorted(removed - found)
        sys.exit(f'splice_def.py: {len(missing)} shapes to take off have no statement, the first {missing[0]}')
    if kept:
        kept[0] = re.sub(r'^(\s*)NEW ', r'\1+ ROUTED ', kept[0])
    return join_entry(header, kept)


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    release_path, patch_path, trim_path, route_path, nets_path, out_path, report_path = sys.argv[1:]
    release = open(release_path).readlines()
    patch = open(patch_path).readlines()
    route = open(route_path).readlines()
    start, end = nets_section(release)
    release_nets, order = entries(release, start, end)
    patch_nets, _ = entries(patch, *nets_section(patch))
    route_nets, _ = entries(route, *nets_section(route))
    widths, trims = read_trim(trim_path)
    base_layers = {name: layers(split_entry(lines)[1]) for name, lines in release_nets.items()}

    # Per net: what was done, its layers before and after, layers it changed
    changes = {}
    new_names = []

    def note(name, kind, changed):
        if name not in changes:
            changes[name] = [[], base_layers.get(name, set()), set(), set()]
        changes[name][0].append(kind)
        changes[name][2] = layers(split_entry(release_nets[name])[1])
        changes[name][3] |= changed

    for line in open(nets_path):
        words = line.split()
        if not words:
            continue
        kind, name = words[0], words[1]
        if kind == 'trim':
            removed = trims.get(name, set())
            release_nets[name] = trim_entry(release_nets[name], patch_nets[name], removed, widths)
            note(name, 'trimmed', set().union(*(layers_of(shape) for shape in removed)))
        elif kind == 'route':
            if name not in route_nets:
                sys.exit(f'splice_def.py: {name} is not in {route_path}')
            if name not in release_nets:
                new_names.append(name)
            before = base_layers.get(name, set())
            release_nets[name] = route_nets[name]
            note(name, 'new' if name in new_names else 'routed anew',
                 before | layers(split_entry(route_nets[name])[1]))
        elif kind == 'branch':
            if name not in route_nets:
                sys.exit(f'splice_def.py: {name} is not in {route_path}')
            target = re.sub(r'__branch\d+$', '', name)
            if target not in release_nets:
                sys.exit(f'splice_def.py: {target} is not in {release_path}')
            header, routing = split_entry(release_nets[target])
            branch_header, branch_routing = split_entry(route_nets[name])
            known = set(' '.join(pin.split()) for pin in re.findall(r'\([^()]*\)', ' '.join(header)))
            pins = [pin for pin in re.findall(r'\([^()]*\)', ' '.join(branch_header))
                    if not pin.strip('( )').startswith('PIN ') and ' '.join(pin.split()) not in known]
            first = re.match(r'^(    - \S+)(.*)$', header[0])
            header[0] = first.group(1) + ' ' + ' '.join(pins) + first.group(2)
            taper = any('NONDEFAULTRULE' in line for line in header)
            added = []
            for line in branch_routing:
                match = ROUTING.match(line)
                keyword = 'NEW' if routing or added else '+ ROUTED'
                layer = match.group(2) + (' TAPER' if taper else '')
                added.append(f'      {keyword} {layer}{match.group(3)}')
            release_nets[target] = join_entry(header, routing + added)
            note(target, 'branch', layers(added))
        else:
            sys.exit(f'splice_def.py: unknown kind {kind} in {nets_path}')

    # Every entry keeps its place; new nets close the section
    out = release[:start]
    out.append(f'NETS {len(order) + len(new_names)} ;\n')
    for name in order + new_names:
        out.extend(release_nets[name])
    out.extend(release[end:])
    with open(out_path, 'w') as file:
        file.writelines(out)

    with open(report_path, 'w') as file:
        file.write(f'{"net":<28} {"change":<22} {"layers changed":<26} {"layers before":<34} layers after\n')
        for name, (kinds, before, after, changed) in changes.items():
            kind = ', '.join(dict.fromkeys(kinds))
            file.write(f'{name:<28} {kind:<22} {" ".join(sorted(changed)) or "-":<26} '
                       f'{" ".join(sorted(before)) or "-":<34} {" ".join(sorted(after)) or "-"}\n')
        touched = sorted(set().union(*(change[3] for change in changes.values())))
        file.write(f'\n{len(changes)} nets changed, {len(new_names)} of them new; '
                   f'layers whose wire changed: {" ".join(touched) or "none"}\n')
    print(f'splice_def.py: {len(changes)} nets changed, {len(new_names)} new, into {out_path}')


if __name__ == '__main__':
    main()
