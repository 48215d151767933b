#!/usr/bin/env python3
"""Spare choice for a metal-only change, by annealing on wire length and drive reach."""

# The nearest-spare choice of the metal-only stage fills the spare groups
# beside the change first and then sends gates, and the long wires to them,
# wherever a spare of the right kind is left. Here every gate may also take a
# larger spare that makes the same function (an inverter from a NAND2, NOR2
# or AOI22 with joined inputs, a NAND2 or NOR2 from an AOI22 with one pair
# tied), and the choice is made for the whole change at once: each net costs
# its length, and much more for every micrometre beyond what its driver can
# reach within the slew aim.

import argparse
import math
import multiprocessing
import random
import re
import sys

# Spare kinds that make each function, and a cost in um for the larger cell
HOSTS = {
    'INV': [('invx2', 0.0), ('nand2x1', 2.0), ('nor2x1', 2.0), ('aoi22x1', 6.0)],
    'NAND2': [('nand2x1', 0.0), ('aoi22x1', 4.0)],
    'NOR2': [('nor2x1', 0.0), ('aoi22x1', 4.0)],
    'AOI22': [('aoi22x1', 0.0)],
    'BUF': [('bufx2', 0.0), ('bufx4', 0.0)],
}

# Wire length in um that a driver takes to about 0.26 ns of slew at the slow
# corner with two loads, read from the change's first layouts
SPARE_REACH = {'invx2': 100.0, 'nand2x1': 70.0, 'nor2x1': 65.0, 'aoi22x1': 65.0,
               'bufx2': 130.0, 'bufx4': 160.0}
FLOP_REACH = 85.0
LOAD_COST = 2.5
FIXED_SCALE = 4.0


def cell_reach(master):
    """Reach of an existing cell, from its kind and the drive strength in its name."""
    name = master.split('_ASAP7')[0]
    if name.startswith('TIE') or name == 'PORT':
        return 1000.0
    if name.startswith(('FA', 'HA', 'MAJ')):
        return 22.0
    if name.startswith('HB'):
        return 35.0
    match = re.search(r'x(p?)(\d+)$', name)
    if not match:
        return 40.0
    strength = float('0.' + match.group(2)) if match.group(1) else float(match.group(2))
    if name.startswith(('DFF', 'SDF', 'ASYNC')):
        return 85.0
    if name.startswith(('BUF', 'INV')) and strength >= 2:
        return 120.0
    if strength < 0.4:
        return 22.0
    if strength < 0.6:
        return 40.0
    if strength < 0.9:
        return 55.0
    if strength < 1.4:
        return 65.0
    return 90.0


class Problem:
    def __init__(self, path):
        self.spares = []
        self.gates = []
        self.nets = {}
        gate_index = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'spare':
                    self.spares.append({'name': words[1], 'kind': words[2], 'x': float(words[3]),
                                        'y': float(words[4])})
                elif words[0] == 'gate':
                    gate_index[words[1]] = len(self.gates)
                    self.gates.append({'name': words[1], 'class': words[2], 'pins': []})
                elif words[0] == 'pin':
                    net = self.net(words[3])
                    gate = gate_index[words[1]]
                    self.gates[gate]['pins'].append((words[3], words[4] == 'out'))
                    net['gates'].append(gate)
                    if words[4] == 'out':
                        net['driver_gate'] = gate
                elif words[0] == 'fixed':
                    net = self.net(words[1])
                    net['fixed'].append((float(words[2]), float(words[3])))
                elif words[0] == 'driver':
                    net = self.net(words[1])
                    net['reach'] = cell_reach(words[2])
                elif words[0] == 'weight':
                    self.net(words[1])['weight'] = float(words[2])
                else:
                    raise ValueError('unread line: %s' % line.strip())
        for gate in self.gates:
            if gate['class'] not in HOSTS and not gate['class'].startswith('flop_'):
                raise ValueError('gate %s of unknown class %s' % (gate['name'], gate['class']))

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = {'fixed': [], 'gates': [], 'driver_gate': None, 'reach': None, 'weight': 1.0}
        return self.nets[name]

    def hosts(self, gate):
        kind = gate['class']
        if kind.startswith('flop_'):
            return [(kind, 0.0)]
        return HOSTS[kind]


def solve(problem, iterations, seed, penalty):
    rng = random.Random(seed)
    spares = problem.spares
    gates = problem.gates
    nets = problem.nets
    by_kind = {}
    for index, spare in enumerate(spares):
        by_kind.setdefault(spare['kind'], []).append(index)
    host_cost = []
    for gate in gates:
        host_cost.append(dict(problem.hosts(gate)))
        if not any(kind in by_kind for kind in host_cost[-1]):
            raise ValueError('no free spare can host gate %s (%s)' % (gate['name'], gate['class']))
    where = [None] * len(gates)
    taken = {}

    def place(gate):
        return spares[where[gate]]['x'], spares[where[gate]]['y']

    def net_cost(name):
        net = nets[name]
        points = list(net['fixed'])
        for gate in net['gates']:
            if where[gate] is not None:
                points.append(place(gate))
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if net['driver_gate'] is not None:
            gate = net['driver_gate']
            if where[gate] is None:
                return net['weight'] * length
            kind = spares[where[gate]]['kind']
            reach = FLOP_REACH if kind.startswith('flop_') else SPARE_REACH[kind]
        else:
            reach = net['reach'] if net['reach'] is not None else 40.0
        reach -= LOAD_COST * max(0, len(points) - 3)
        over = max(0.0, length - max(10.0, reach))
        # A spare's long net can take a spare buffer after routing, but an
        # existing cell's load must stay near it: no free buffer is left there
        scale = 1.0 if net['driver_gate'] is not None else FIXED_SCALE
        return net['weight'] * length + scale * penalty * over * over

    # Sorted, so that sums run in one order and a run repeats exactly
    names_of = [sorted({name for name, _ in gate['pins']}) for gate in gates]

    def gate_nets(gate):
        return names_of[gate]

    def target(gate):
        """Centre of the gate's nets' other pins."""
        sx = sy = count = 0.0
        for name in gate_nets(gate):
            net = nets[name]
            for point in net['fixed']:
                sx += point[0]
                sy += point[1]
                count += 1
            for other in net['gates']:
                if other != gate and where[other] is not None:
                    x, y = place(other)
                    sx += x
                    sy += y
                    count += 1
        if count == 0:
            return None
        return sx / count, sy / count

    def nearest_free(gate, point):
        best = None
        best_cost = 1e18
        for kind, extra in host_cost[gate].items():
            for index in by_kind.get(kind, []):
                if index in taken:
                    continue
                spare = spares[index]
                cost = abs(spare['x'] - point[0]) + abs(spare['y'] - point[1]) + extra
                if cost < best_cost:
                    best = index
                    best_cost = cost
        return best

    # Start: each gate at the mean of its nets' pins, found by repeated
    # averaging with the spares' places left out, then the gates with the
    # shortest reach on their nets take the nearest free spare first
    centre = (sum(spare['x'] for spare in spares) / len(spares), sum(spare['y'] for spare in spares) / len(spares))
    ideal = [centre] * len(gates)
    for sweep in range(200):
        for gate in range(len(gates)):
            sx = sy = count = 0.0
            for name in gate_nets(gate):
                net = nets[name]
                for point in net['fixed']:
                    sx += point[0]
                    sy += point[1]
                    count += 1
                for other in net['gates']:
                    if other != gate:
                        sx += ideal[other][0]
                        sy += ideal[other][1]
                        count += 1
            if count:
                ideal[gate] = (sx / count, sy / count)

    def urgency(gate):
        reach = 1000.0
        for name in gate_nets(gate):
            net = nets[name]
            if net['driver_gate'] is None and net['reach'] is not None:
                reach = min(reach, net['reach'])
            if net['fixed']:
                reach = min(reach, 60.0)
        return reach

    for gate in sorted(range(len(gates)), key=urgency):
        index = nearest_free(gate, ideal[gate])
        if index is None:
            raise ValueError('no free spare left for gate %s (%s)' % (gates[gate]['name'], gates[gate]['class']))
        where[gate] = index
        taken[index] = gate

    def total():
        return sum(net_cost(name) for name in nets) + sum(host_cost[gate][spares[where[gate]]['kind']]
                                                          for gate in range(len(gates)))

    # Spares near each spare, for local moves
    neighbours = []
    for spare in spares:
        ranked = sorted(range(len(spares)), key=lambda other: abs(spares[other]['x'] - spare['x']) +
                        abs(spares[other]['y'] - spare['y']))
        neighbours.append(ranked[1:121])

    start = total()
    temperature = 200.0
    final = 0.1
    cooling = (final / temperature) ** (1.0 / max(1, iterations))
    for step in range(iterations):
        gate = rng.randrange(len(gates))
        old = where[gate]
        if rng.random() < 0.3:
            point = target(gate)
            if point is None:
                continue
            nearest = min(range(len(spares)), key=lambda index: abs(spares[index]['x'] - point[0]) +
                          abs(spares[index]['y'] - point[1]))
            new = rng.choice(neighbours[nearest][:40])
        else:
            new = rng.choice(neighbours[old])
        if spares[new]['kind'] not in host_cost[gate]:
            temperature *= cooling
            continue
        other = taken.get(new)
        if other is not None and spares[old]['kind'] not in host_cost[other]:
            temperature *= cooling
            continue
        touched = sorted(set(gate_nets(gate)) | (set(gate_nets(other)) if other is not None else set()))
        before = sum(net_cost(name) for name in touched) + host_cost[gate][spares[old]['kind']]
        if other is not None:
            before += host_cost[other][spares[new]['kind']]
        where[gate] = new
        if other is not None:
            where[other] = old
        after = sum(net_cost(name) for name in touched) + host_cost[gate][spares[new]['kind']]
        if other is not None:
            after += host_cost[other][spares[old]['kind']]
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            taken[new] = gate
            if other is not None:
                taken[old] = other
            else:
                del taken[old]
        else:
            where[gate] = old
            if other is not None:
                where[other] = new
        temperature *= cooling
    return where, start, total(), net_cost


def run(job):
    path, iterations, seed, penalty = job
    where, start, end, net_cost = solve(Problem(path), iterations, seed, penalty)
    return where, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('problem')
    parser.add_argument('--out', required=True)
    parser.add_argument('--iterations', type=int, default=400000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--seeds', type=int, default=4)
    parser.add_argument('--penalty', type=float, default=4.0)
    args = parser.parse_args()
    # A few seeds side by side, the cheapest kept
    try:
        problem = Problem(args.problem)
        jobs = [(args.problem, args.iterations, seed, args.penalty) for seed in range(args.seed, args.seed + args.seeds)]
        with multiprocessing.Pool(len(jobs)) as pool:
            results = pool.map(run, jobs)
    except ValueError as error:
        print('eco_place: error: %s' % error, file=sys.stderr)
        return 1
    for seed, (where, start, end) in zip(range(args.seed, args.seed + args.seeds), results):
        print('eco_place: seed %d, cost %.0f after annealing' % (seed, end))
    where, start, end = min(results, key=lambda result: result[2])
    with open(args.out, 'w') as handle:
        for gate, index in zip(problem.gates, where):
            handle.write('place %s %s\n' % (gate['name'], problem.spares[index]['name']))
    print('eco_place: %d gates, cost %.0f at the start, %.0f after annealing' % (len(problem.gates), start, end))
    return 0


if __name__ == '__main__':
    sys.exit(main())
