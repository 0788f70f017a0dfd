#!/usr/bin/env python3
"""Cuts from a spare group's tie net the wiring that served only the pins that
the change takes from it, and keeps the rest of its wiring as the base has it.

Input: the DEF that the change stage wrote after the plan (tie nets still
wired as in the base), a list of the contacts (mcon vias) on the pins that
left each tie net, and the layers of each via. Output: Tcl that rebuilds each
listed tie net's wire from what is left.

The kept pins are nodes of the wiring's graph, since a wire can end on a
pin's met1 shape with no contact, and two contacts can meet through a pin.
The listed contacts go first. Then any wire or via with at most one neighbour
(a wire, a via or a kept pin) is cut, again and again; a patch (RECT) goes
with the last element that reaches its point. What is left must be one
connected piece that holds every kept pin; else the script stops. A net with
wires on li1 stops it too, since li1 is not cut.
"""
import argparse
import sys
from collections import defaultdict

from splice_wires import paths, statements, write_header, write_wire


def elements(wiring, via_layers):
    """Breaks a net's paths into segments, vias and patches."""
    result = []
    for layer, steps in wiring:
        current = layer
        last = None
        last_ext = None
        for step in steps:
            if step[0] == 'point':
                if last is not None and step[1] != last:
                    result.append({'kind': 'seg', 'layer': current, 'a': last, 'b': step[1],
                                   'ext': (last_ext, step[2])})
                last, last_ext = step[1], step[2]
            elif step[0] == 'via':
                name = step[1]
                if name not in via_layers:
                    raise SystemExit(f'via {name} has no layers')
                bottom, top = via_layers[name]
                if current not in (bottom, top):
                    raise SystemExit(f'via {name} on {current}')
                result.append({'kind': 'via', 'name': name, 'at': last, 'from': current,
                               'layers': (bottom, top)})
                current = top if current == bottom else bottom
            else:
                result.append({'kind': 'rect', 'layer': current, 'at': last, 'rect': step[1]})
    return result


def on_segment(point, seg):
    (x1, y1), (x2, y2) = seg['a'], seg['b']
    x, y = point
    if x1 == x2:
        return x == x1 and min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2:
        return y == y1 and min(x1, x2) <= x <= max(x1, x2)
    raise SystemExit(f'diagonal segment {seg}')


def touches(e, f):
    kinds = {e['kind'], f['kind']}
    if kinds == {'seg'}:
        return e['layer'] == f['layer'] and (
            on_segment(e['a'], f) or on_segment(e['b'], f) or on_segment(f['a'], e) or on_segment(f['b'], e))
    if kinds == {'via'}:
        return e['at'] == f['at'] and bool(set(e['layers']) & set(f['layers']))
    if kinds == {'seg', 'via'}:
        seg, via = (e, f) if e['kind'] == 'seg' else (f, e)
        return seg['layer'] in via['layers'] and on_segment(via['at'], seg)
    return False


HALF_WIDTH = {'li1': 85, 'met1': 70, 'met2': 70, 'met3': 150, 'met4': 150}


def touches_box(item, layer, box):
    """Whether ITEM reaches the pin shape BOX on LAYER."""
    x1, y1, x2, y2 = box
    if item['kind'] == 'via':
        if layer not in item['layers']:
            return False
        x, y = item['at']
        return x1 <= x <= x2 and y1 <= y <= y2
    if item['kind'] != 'seg' or item['layer'] != layer:
        return False
    half = HALF_WIDTH[layer]
    (ax, ay), (bx, by) = item['a'], item['b']
    return (min(ax, bx) - half <= x2 and max(ax, bx) + half >= x1
            and min(ay, by) - half <= y2 and max(ay, by) + half >= y1)


def trim(seg, index, items, alive, neighbours, count, pins, pin_names):
    """Shortens SEG to the span between the outermost points at which an alive
    element or kept pin meets it, when an end reaches nothing. A wire that
    led on to a cut contact then stops at its last junction; one that is met
    at a single point only is a stub, and goes ('stub')."""
    (ax, ay), (bx, by) = seg['a'], seg['b']
    axis = 0 if ay == by else 1
    if ax != bx and ay != by:
        raise SystemExit(f'diagonal segment {seg}')
    low, high = sorted((seg['a'][axis], seg['b'][axis]))
    marks = []
    for j in neighbours[index] & alive:
        if j >= count:
            half = HALF_WIDTH[seg['layer']]
            for layer, box in pins[pin_names[j - count]]:
                if touches_box(seg, layer, box):
                    lo, hi = (box[0], box[2]) if axis == 0 else (box[1], box[3])
                    marks.extend([max(lo - half, low), min(hi + half, high)])
            continue
        other = items[j]
        if other['kind'] == 'via':
            marks.append(other['at'][axis])
        elif other['kind'] == 'seg':
            for point in (other['a'], other['b']):
                if on_segment(point, seg):
                    marks.append(point[axis])
            for point in (seg['a'], seg['b']):
                if on_segment(point, other):
                    marks.append(point[axis])
    if not marks:
        return False
    new_low, new_high = max(min(marks), low), min(max(marks), high)
    if new_low == new_high and low != high:
        return 'stub'
    if (new_low, new_high) == (low, high) or new_low == new_high:
        return False
    ends = sorted([seg['a'], seg['b']], key=lambda point: point[axis])
    exts = seg['ext'] if ends[0] == seg['a'] else seg['ext'][::-1]
    start, end = list(ends[0]), list(ends[1])
    start_ext, end_ext = exts
    if new_low != low:
        start[axis], start_ext = new_low, None
    if new_high != high:
        end[axis], end_ext = new_high, None
    seg['a'], seg['b'], seg['ext'] = tuple(start), tuple(end), (start_ext, end_ext)
    seg['trimmed'] = True
    return True


class NotCut(Exception):
    """A net whose wiring cannot be cut to its kept pins; it is routed again."""


def prune(name, items, cut, pins):
    """PINS maps each kept pin to its shapes. Pins are nodes of the graph, so
    that contacts that meet through a pin stay joined."""
    count = len(items)
    pin_names = sorted(pins)
    nodes = count + len(pin_names)
    alive = set(range(nodes)) - set(cut)
    neighbours = defaultdict(set)
    for i in range(count):
        for j in range(i + 1, count):
            if items[i]['kind'] != 'rect' and items[j]['kind'] != 'rect' and touches(items[i], items[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
        for k, pin in enumerate(pin_names):
            if items[i]['kind'] != 'rect' and any(touches_box(items[i], layer, box) for layer, box in pins[pin]):
                neighbours[i].add(count + k)
                neighbours[count + k].add(i)
    def links(i):
        """Rebuilds the neighbours of segment I after a trim."""
        for j in list(neighbours[i]):
            neighbours[j].discard(i)
        neighbours[i] = set()
        for j in range(count):
            if j != i and items[j]['kind'] != 'rect' and touches(items[i], items[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
        for k, pin in enumerate(pin_names):
            if any(touches_box(items[i], layer, box) for layer, box in pins[pin]):
                neighbours[i].add(count + k)
                neighbours[count + k].add(i)

    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if i < count and items[i]['kind'] == 'seg':
                trimmed = trim(items[i], i, items, alive, neighbours, count, pins, pin_names)
                if trimmed == 'stub':
                    alive.discard(i)
                    changed = True
                elif trimmed:
                    links(i)
                    changed = True
        for i in sorted(alive):
            if i >= count or items[i]['kind'] == 'rect':
                continue
            if items[i]['kind'] == 'via' and 'li1' in items[i]['layers'] and any(j >= count for j in neighbours[i]):
                continue  # a contact on a kept pin stays
            if len(neighbours[i] & alive) <= 1:
                alive.discard(i)
                changed = True
    # a patch stays while an element of its layer still reaches its point
    for i in sorted(alive):
        if i >= count or items[i]['kind'] != 'rect':
            continue
        item = items[i]
        reached = any(
            (items[j]['kind'] == 'seg' and items[j]['layer'] == item['layer'] and on_segment(item['at'], items[j]))
            or (items[j]['kind'] == 'via' and items[j]['at'] == item['at'] and item['layer'] in items[j]['layers'])
            for j in alive if j < count and items[j]['kind'] != 'rect')
        if not reached:
            alive.discard(i)
    # one piece, with every kept pin in it
    wired = [i for i in alive if i >= count or items[i]['kind'] != 'rect']
    seen = {count} if pin_names else set()
    stack = list(seen)
    while stack:
        i = stack.pop()
        for j in neighbours[i] & alive:
            if j not in seen:
                seen.add(j)
                stack.append(j)
    if seen != set(wired):
        apart = sorted(pin_names[i - count] if i >= count else str(items[i]) for i in set(wired) - seen)
        raise NotCut(f'the wiring left falls apart, since it went on through a pin that left; not joined: {apart[:4]}')
    return [items[i] for i in sorted(alive) if i < count]


def as_paths(items):
    wiring = []
    for item in items:
        if item['kind'] == 'seg':
            (ea, eb) = item['ext']
            wiring.append((item['layer'], [('point', item['a'], ea), ('point', item['b'], eb)]))
        elif item['kind'] == 'via':
            wiring.append((item['from'], [('point', item['at'], None), ('via', item['name'])]))
        else:
            wiring.append((item['layer'], [('point', item['at'], None), ('rect', item['rect'])]))
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--cut', required=True, help='lines: net x y, a contact on a pin that left the net')
    parser.add_argument('--vias', required=True, help='lines: via bottom_layer top_layer')
    parser.add_argument('--pins', required=True, help='lines: net kept|left inst/pin layer x1 y1 x2 y2')
    parser.add_argument('--bottom', default='li1', help='the layer of the cells\' pins')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--done', required=True, help='the nets that were cut, one a line')
    args = parser.parse_args()
    via_layers = {}
    with open(args.vias) as handle:
        for line in handle:
            name, bottom, top = line.split()
            via_layers[name] = (bottom, top)
    cuts = defaultdict(set)
    with open(args.cut) as handle:
        for line in handle:
            net, x, y = line.split()
            cuts[net].add((int(x), int(y)))
    kept_pins = defaultdict(lambda: defaultdict(list))
    left_pins = defaultdict(lambda: defaultdict(list))
    with open(args.pins) as handle:
        for line in handle:
            net, state, pin, layer, x1, y1, x2, y2 = line.split()
            if state == 'kept':
                kept_pins[net][pin].append((layer, (int(x1), int(y1), int(x2), int(y2))))
            elif state == 'left':
                left_pins[net][pin].append((layer, (int(x1), int(y1), int(x2), int(y2))))
            else:
                raise SystemExit(f'bad pin line {line.strip()}')
    found = {}
    for tokens in statements(args.def_file):
        if tokens[0] == '-' and tokens[1] in left_pins:
            found[tokens[1]] = paths(tokens, tokens[1])
    missing = sorted(set(left_pins) - set(found))
    if missing:
        raise SystemExit(f'nets not in {args.def_file}: {" ".join(missing)}')
    with open(args.tcl, 'w') as out, open(args.done, 'w') as done:
        out.write('# Generated by eco/flow/prune_ties.py from the change stage\'s DEF; do not edit.\n')
        write_header(out)
        for name in sorted(found):
            if not found[name]:
                raise SystemExit(f'{name} has no wires')
            items = elements(found[name], via_layers)
            cut = {i for i, item in enumerate(items)
                   if item['kind'] == 'via' and args.bottom in item['layers'] and item['at'] in cuts[name]}
            if {items[i]['at'] for i in cut} != cuts.get(name, set()):
                raise SystemExit(f'{name}: not every listed contact is on the net')
            try:
                if any(item['kind'] == 'seg' and item['layer'] == args.bottom for item in items):
                    raise NotCut(f'a wire on {args.bottom}, which this script does not cut')
                kept = prune(name, items, cut, kept_pins[name])
                # A new net takes each pin that left, with a contact and a met1
                # pad of its own: a kept wire over a cut contact would short it.
                for item in kept:
                    for index in cut:
                        x, y = items[index]['at']
                        clear = 400
                        if any(touches_box(item, layer, (x - clear, y - clear, x + clear, y + clear))
                               for layer in ('met1',)):
                            raise NotCut(f'a kept {item["kind"]} on met1 passes within {clear} of the cut contact at {x} {y}')
                for pin, shapes in sorted(left_pins[name].items()):
                    for item in kept:
                        if any(touches_box(item, layer, box) for layer, box in shapes):
                            raise NotCut(f'a kept {item["kind"]} still touches {pin}, which left the net')
            except NotCut as reason:
                print(f'{name}: not cut, routed again: {reason}')
                continue
            out.write(f'odb::dbWire_destroy [[$block findNet {{{name}}}] getWire]\n')
            write_wire(out, name, as_paths(kept))
            done.write(name + '\n')
            print(f'{name}: {len(items)} elements, {len(cut)} contacts cut, {len(items) - len(kept) - len(cut)} more cut, {sum(1 for item in kept if item.get("trimmed"))} shortened, {len(kept)} kept')

if __name__ == '__main__':
    sys.exit(main())
