#!/usr/bin/env python3
"""Check that a partition's revision B abstract can stand in for its revision A abstract at the top.

Usage: check_abstracts.py A.lef B.lef [A.lef B.lef ...]

The top's revision B is an ECO on revision A's routed database, whose partitions carry revision A's
abstracts, and its final database takes revision B's abstracts (eco/revb_abstracts.tcl). That holds
only where each macro keeps its name, class, size and symmetry, every pin keeps its direction, use and
shapes, and every obstruction of revision B lies inside an obstruction of revision A on the same layer,
so that wires drawn clear of revision A's obstructions are clear of revision B's.

Prints one line for each pair and each difference found; exits 1 on any difference, and on a file that
cannot be read or a statement that this parser does not know inside a MACRO.
"""
import sys


def parse(path):
    """Return {macro: {'class', 'size', 'symmetry', 'pins': {name: (dir, use, shapes)}, 'obs': {layer: [rects]}}}."""
    macros = {}
    with open(path) as handle:
        tokens = handle.read().replace(';', ' ; ').split()
    i = 0
    n = len(tokens)

    def statement(start):
        end = tokens.index(';', start)
        return tokens[start:end], end + 1

    while i < n:
        if tokens[i] != 'MACRO':
            i += 1
            continue
        name = tokens[i + 1]
        macro = {'class': None, 'size': None, 'symmetry': None, 'origin': None, 'pins': {}, 'obs': {}}
        macros[name] = macro
        i += 2
        while True:
            word = tokens[i]
            if word == 'END' and tokens[i + 1] == name:
                i += 2
                break
            if word in ('CLASS', 'SIZE', 'SYMMETRY', 'ORIGIN', 'FOREIGN', 'SITE'):
                words, i = statement(i)
                macro[word.lower()] = ' '.join(words[1:])
            elif word == 'PIN':
                pin = tokens[i + 1]
                i += 2
                direction = use = None
                shapes = []
                layer = None
                while not (tokens[i] == 'END' and tokens[i + 1] == pin):
                    if tokens[i] == 'PORT':
                        i += 1
                        while tokens[i] != 'END':
                            words, i = statement(i)
                            if words[0] == 'LAYER':
                                layer = words[1]
                            elif words[0] == 'RECT':
                                shapes.append((layer,) + tuple(round(float(v), 4) for v in words[1:5]))
                            else:
                                raise ValueError(f'{path}: pin {pin}: unknown port statement {words[0]}')
                        i += 1
                    else:
                        words, i = statement(i)
                        if words[0] == 'DIRECTION':
                            direction = words[1]
                        elif words[0] == 'USE':
                            use = words[1]
                        elif words[0] in ('SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAMODEL'):
                            pass
                        else:
                            raise ValueError(f'{path}: pin {pin}: unknown statement {words[0]}')
                i += 2
                macro['pins'][pin] = (direction, use, sorted(shapes))
            elif word == 'OBS':
                i += 1
                layer = None
                while tokens[i] != 'END':
                    words, i = statement(i)
                    if words[0] == 'LAYER':
                        layer = words[1]
                        macro['obs'].setdefault(layer, [])
                    elif words[0] == 'RECT':
                        macro['obs'][layer].append(tuple(round(float(v), 4) for v in words[1:5]))
                    else:
                        raise ValueError(f'{path}: obstruction: unknown statement {words[0]}')
                i += 1
            else:
                raise ValueError(f'{path}: macro {name}: unknown statement {word}')
    if not macros:
        raise ValueError(f'{path}: no MACRO')
    return macros


def inside(rect, rects):
    x0, y0, x1, y1 = rect
    return any(a0 <= x0 and b0 <= y0 and x1 <= a1 and y1 <= b1 for a0, b0, a1, b1 in rects)


def compare(a_path, b_path):
    a_macros = parse(a_path)
    b_macros = parse(b_path)
    faults = []
    if set(a_macros) != set(b_macros):
        faults.append(f'macros {sorted(a_macros)} against {sorted(b_macros)}')
    for name in sorted(set(a_macros) & set(b_macros)):
        a, b = a_macros[name], b_macros[name]
        for key in ('class', 'size', 'symmetry', 'origin'):
            if a[key] != b[key]:
                faults.append(f'{name}: {key} {a[key]} against {b[key]}')
        for pin in sorted(set(a['pins']) | set(b['pins'])):
            if pin not in a['pins'] or pin not in b['pins']:
                faults.append(f'{name}: pin {pin} only in {"revision A" if pin in a["pins"] else "revision B"}')
            elif a['pins'][pin] != b['pins'][pin]:
                faults.append(f'{name}: pin {pin} differs')
        for layer, rects in sorted(b['obs'].items()):
            for rect in rects:
                if not inside(rect, a['obs'].get(layer, [])):
                    faults.append(f'{name}: obstruction {layer} {rect} lies outside revision A\'s')
    return a_macros, faults


def main(argv):
    if len(argv) < 2 or len(argv) % 2:
        print(__doc__)
        return 1
    failed = False
    for a_path, b_path in zip(argv[0::2], argv[1::2]):
        try:
            macros, faults = compare(a_path, b_path)
        except (OSError, ValueError, IndexError) as error:
            print(f'FAIL {a_path} against {b_path}: {error}')
            failed = True
            continue
        pins = sum(len(m['pins']) for m in macros.values())
        if faults:
            failed = True
            print(f'FAIL {b_path} against {a_path}: {len(faults)} differences')
            for fault in faults[:20]:
                print(f'  {fault}')
        else:
            print(f'PASS {b_path} against {a_path}: {pins} pins the same, every obstruction inside revision A\'s')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
