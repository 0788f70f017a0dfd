#!/usr/bin/env python3
"""Takes the wiring of the change's nets from the scratch session's DEF and
writes it as Tcl that rebuilds each net's wire in the change stage's database
with odb's wire encoder, so that every other net keeps its wires as the base
has them.

Any statement of a routed net that this reader does not know stops it: a
wire that is read only in part would leave an open.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def statements(path):
    """Yields each net statement of the DEF's NETS section as a token list."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r'^NETS\s+\d+\s*;', line):
                    inside = True
                continue
            if line.startswith('END NETS'):
                return
            tokens.extend(TOKEN.findall(line))
            if tokens and tokens[-1].endswith(';'):
                if tokens[-1] != ';':
                    tokens[-1] = tokens[-1][:-1]
                    tokens.append(';')
                yield tokens
                tokens = []
    raise SystemExit(f'{path}: no END NETS')


def point(tokens, i, last):
    """Reads ( x y [ext] ) at tokens[i]; '*' repeats the last coordinate."""
    if tokens[i] != '(':
        raise ValueError(f'expected ( at {tokens[i:i + 4]}')
    j = tokens.index(')', i)
    values = tokens[i + 1:j]
    if len(values) not in (2, 3):
        raise ValueError(f'bad point {values}')
    x = last[0] if values[0] == '*' else int(values[0])
    y = last[1] if values[1] == '*' else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return j + 1, (x, y), ext


def paths(tokens, name):
    """Splits a net statement's ROUTED wiring into paths of steps."""
    if '+' not in tokens:
        return []
    start = None
    for i, token in enumerate(tokens):
        if token == '+' and tokens[i + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            if start is not None:
                raise ValueError(f'{name}: more than one wiring statement')
            start = i + 2
            kind = tokens[i + 1]
    if start is None:
        return []
    if kind != 'ROUTED':
        raise ValueError(f'{name}: {kind} wiring')
    result = []
    i = start
    while i < len(tokens):
        token = tokens[i]
        if token in (';', '+'):
            if token == '+' and tokens[i + 1] not in ('USE', 'SOURCE', 'WEIGHT'):
                raise ValueError(f'{name}: unknown statement + {tokens[i + 1]}')
            break
        if token == 'NEW':
            i += 1
            continue
        layer = token
        i += 1
        steps = []
        last = (None, None)
        while i < len(tokens) and tokens[i] not in ('NEW', ';', '+'):
            token = tokens[i]
            if token == '(':
                i, last, ext = point(tokens, i, last)
                steps.append(('point', last, ext))
            elif token == 'RECT':
                j = tokens.index(')', i)
                values = [int(value) for value in tokens[i + 2:j]]
                if len(values) != 4:
                    raise ValueError(f'{name}: bad RECT {values}')
                steps.append(('rect', values))
                i = j + 1
            elif re.match(r'^[A-Za-z]', token) and token not in ('VIRTUAL', 'MASK', 'STYLE', 'TAPER', 'TAPERRULE', 'SHAPE'):
                steps.append(('via', token))
                i += 1
            else:
                raise ValueError(f'{name}: unknown wiring token {token}')
        result.append((layer, steps))
    return result


def write_header(out):
    out.write('set tech [ord::get_db_tech]\nset block [ord::get_db_block]\n')
    out.write('proc splice_via {encoder name} {\n'
              '    set via [[ord::get_db_tech] findVia $name]\n'
              '    if {$via ne "NULL"} { $encoder addTechVia $via; return }\n'
              '    set via [[ord::get_db_block] findVia $name]\n'
              '    if {$via eq "NULL"} { error "no via $name" }\n'
              '    $encoder addVia $via\n}\n')


def write_wire(out, name, wiring):
    """Tcl that gives NET, which has no wire, the paths WIRING."""
    braced = '{' + name + '}'
    out.write(f'set net [$block findNet {braced}]\n')
    out.write('if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "net ' + braced
              + ' is missing or has wires" }\n')
    out.write('set encoder [odb::dbWireEncoder]\n$encoder begin [odb::dbWire_create $net]\n')
    for layer, steps in wiring:
        out.write(f'$encoder newPath [$tech findLayer {layer}] ROUTED\n')
        for step in steps:
            if step[0] == 'point':
                (x, y), ext = step[1], step[2]
                if ext is None:
                    out.write(f'$encoder addPoint {x} {y}\n')
                else:
                    out.write(f'$encoder addPoint {x} {y} {ext}\n')
            elif step[0] == 'rect':
                out.write('$encoder addRect {} {} {} {}\n'.format(*step[1]))
            else:
                out.write(f'splice_via $encoder {step[1]}\n')
    out.write('$encoder end\n')


def held_rects(args):
    """Writes each RECT patch of the nets not in --nets: the wire shape
    iterator that the scratch session has leaves them out."""
    with open(args.nets) as handle:
        changed = set(handle.read().split())
    count = 0
    with open(args.rects, 'w') as out:
        for tokens in statements(args.def_file):
            if tokens[0] != '-':
                raise SystemExit(f'unparsed net statement {" ".join(tokens[:6])}')
            name = tokens[1]
            if name in changed:
                continue
            for layer, steps in paths(tokens, name):
                last = None
                for step in steps:
                    if step[0] == 'point':
                        last = step[1]
                    elif step[0] == 'rect':
                        if last is None:
                            raise SystemExit(f'{name}: RECT without a point')
                        x1, y1, x2, y2 = step[1]
                        out.write(f'{{{name}}} {layer} {last[0] + x1} {last[1] + y1} {last[0] + x2} {last[1] + y2}\n')
                        count += 1
    print(f'{count} patches of held nets')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--tcl', help='Tcl that rebuilds the wires of the nets in --nets')
    parser.add_argument('--rects', help='patches (RECT) of every other net, one per line, in absolute units')
    args = parser.parse_args()
    if bool(args.tcl) == bool(args.rects):
        raise SystemExit('give one of --tcl and --rects')
    if args.rects:
        return held_rects(args)
    with open(args.nets) as handle:
        wanted = set(handle.read().split())
    found = {}
    for tokens in statements(args.def_file):
        if tokens[0] != '-':
            raise SystemExit(f'unparsed net statement {" ".join(tokens[:6])}')
        name = tokens[1]
        if name in wanted:
            found[name] = paths(tokens, name)
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit(f'nets not in {args.def_file}: {" ".join(missing)}')
    unrouted = sorted(name for name, wiring in found.items() if not wiring)
    if unrouted:
        raise SystemExit(f'nets without wires in {args.def_file}: {" ".join(unrouted)}')
    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/flow/splice_wires.py from the scratch route; do not edit.\n')
        write_header(out)
        for name in sorted(found):
            write_wire(out, name, found[name])
    print(f'spliced {len(found)} nets')


if __name__ == '__main__':
    sys.exit(main())
