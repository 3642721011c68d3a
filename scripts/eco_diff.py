#!/usr/bin/env python3
"""Compare a routed base DEF with the ECO revision's routed DEF of the same level.

Counts the cells added, removed, resized (same instance, another master) and moved (same instance,
another location or orientation), fill, decap and tap cells left aside, and the nets whose routed
wiring differs (nets of both revisions whose wires changed, and new nets). Prints one line a figure.

  python3 scripts/eco_diff.py BASE.def ECO.def
"""
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL|FILLERxp|TAP)', re.IGNORECASE)
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_def(path):
    """Cells as name -> (master, x, y, orientation); nets as name -> their routed wiring."""
    cells = {}
    nets = {}
    section = None
    statement = []
    ended = set()
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ''
            if section is None:
                if word == 'COMPONENTS':
                    section = 'COMPONENTS'
                elif word == 'NETS':
                    section = 'NETS'
                continue
            if word == 'END':
                if statement:
                    raise SystemExit(f'{path}: a statement in {section} does not end before END')
                ended.add(section)
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                match = COMPONENT.match(text)
                if not match:
                    if '+ UNPLACED' in text:
                        raise SystemExit(f'{path}: unplaced cell: {text[:120]}')
                    raise SystemExit(f'{path}: unparsed component: {text[:120]}')
                name, master, x, y, orient = match.groups()
                if PHYSICAL.match(master):
                    continue
                cells[name] = (master, int(x), int(y), orient)
            else:
                name = text.split()[1]
                routed = text.find('+ ROUTED')
                nets[name] = text[routed:] if routed >= 0 else ''
    if ended != {'COMPONENTS', 'NETS'} or section is not None:
        raise SystemExit(f'{path}: COMPONENTS or NETS does not end: a cut or unreadable DEF')
    if not cells or not nets:
        raise SystemExit(f'{path}: no COMPONENTS or no NETS read')
    return cells, nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base_cells, base_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    kept = [name for name in eco_cells if name in base_cells]
    resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    moved = [name for name in kept if eco_cells[name][1:] != base_cells[name][1:]]
    new_nets = [name for name in eco_nets if name not in base_nets]
    rewired = [name for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name]]
    print(f'cells base {len(base_cells)}')
    print(f'cells eco {len(eco_cells)}')
    print(f'cells added {len(added)}')
    print(f'cells removed {len(removed)}')
    print(f'cells resized {len(resized)}')
    print(f'cells moved {len(moved)}')
    print(f'nets rerouted {len(rewired) + len(new_nets)} ({len(rewired)} kept nets rewired, {len(new_nets)} new)')


if __name__ == '__main__':
    main()
