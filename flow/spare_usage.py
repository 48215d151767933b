#!/usr/bin/env python3
"""Spares that a metal-only change took, by group, kind and clock domain, and what each group has left."""

import argparse
import collections
import sys

KINDS = [('AOI22x1', 'AOI22'), ('BUFx2', 'BUFx2'), ('BUFx4', 'BUFx4'), ('INVx2', 'INV'), ('NAND2x1', 'NAND2'),
         ('NOR2x1', 'NOR2'), ('TIEHI', 'TIEHI')]


def read(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 8 and words[0] == 'spare':
                name, cell, x, y, group, domain, state = words[1:]
                spares[name] = (cell, int(group), domain, state)
    if not spares:
        raise ValueError('%s lists no spare' % path)
    return spares


def kind_of(cell, domain):
    if domain != '-':
        return 'flop %s' % domain
    for prefix, kind in KINDS:
        if cell.startswith(prefix):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='spare list of the database that the change starts from')
    parser.add_argument('after', help='spare list of the changed database')
    args = parser.parse_args()
    try:
        before = read(args.before)
        after = read(args.after)
    except (OSError, ValueError) as error:
        print('spare_usage: error: %s' % error, file=sys.stderr)
        return 1
    if set(before) != set(after):
        print('spare_usage: error: the two lists name different spares', file=sys.stderr)
        return 1
    taken = collections.defaultdict(collections.Counter)
    left = collections.defaultdict(collections.Counter)
    freed = []
    for name, (cell, group, domain, state) in sorted(after.items()):
        kind = kind_of(cell, domain)
        if kind is None:
            continue
        was = before[name][3]
        if was == 'free' and state == 'used':
            taken[group][kind] += 1
        elif was == 'used' and state == 'free':
            freed.append(name)
        if state == 'free':
            left[group][kind] += 1
    if freed:
        print('spare_usage: error: the change freed %d spares, first %s' % (len(freed), freed[0]), file=sys.stderr)
        return 1
    total = collections.Counter()
    print('group  taken by the change                         left free')
    for group in sorted(set(taken) | set(left)):
        total.update(taken[group])
        print('g%02d    %-44s %s' % (group, ', '.join('%s %d' % item for item in sorted(taken[group].items())) or '-',
                                    ', '.join('%s %d' % item for item in sorted(left[group].items())) or '-'))
    print('total  %s' % ', '.join('%s %d' % item for item in sorted(total.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
