#!/usr/bin/env python3
"""Compare two SPEF files of one layout: totals over the nets they share, and
the nets driven by given instance pins (INST/PIN).

    spef_totals.py A.spef B.spef [INST/PIN ...]

Grounded capacitance, coupling capacitance (counted once per net it is listed
under), summed resistance and resistor count. A file without nets, or a pin
that drives no net in either file, is an error.
"""
import re
import sys


def load(path):
    names, nets, drivers = {}, {}, {}
    net = section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'^(\*\d+) (\S+)$', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                net = names.get(line.split()[1], line.split()[1])
                nets[net] = {'ground': 0.0, 'coupling': 0.0, 'ohms': 0.0, 'resistors': 0}
                section = None
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                net = section = None
            elif section == 'conn' and line.startswith('*I'):
                fields = line.split()
                if fields[2] == 'O':
                    inst, pin = fields[1].rsplit(':', 1)
                    drivers[names.get(inst, inst) + '/' + pin] = net
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    nets[net]['ground'] += float(fields[2])
                elif len(fields) == 4:
                    nets[net]['coupling'] += float(fields[3])
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    nets[net]['ohms'] += float(fields[3])
                    nets[net]['resistors'] += 1
    if not nets:
        sys.exit(f'{path}: no nets read')
    return nets, drivers


def show(label, a, b):
    print(f'{label}: ground pF {a["ground"]:.4f} / {b["ground"]:.4f}, '
          f'coupling pF {a["coupling"]:.4f} / {b["coupling"]:.4f}, '
          f'ohms {a["ohms"]:.1f} / {b["ohms"]:.1f}, '
          f'resistors {a["resistors"]} / {b["resistors"]}')


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    (a, drivers_a), (b, drivers_b) = load(sys.argv[1]), load(sys.argv[2])
    shared = sorted(set(a) & set(b))
    total = lambda nets: {key: sum(nets[n][key] for n in shared) for key in ('ground', 'coupling', 'ohms', 'resistors')}
    print(f'nets: {len(a)} / {len(b)}, shared {len(shared)}')
    show('all shared nets', total(a), total(b))
    status = 0
    for pin in sys.argv[3:]:
        net = drivers_a.get(pin)
        if net is None or net not in b:
            print(f'{pin}: drives no net in both files')
            status = 1
            continue
        show(f'{pin} ({net})', a[net], b[net])
    return status


if __name__ == '__main__':
    sys.exit(main())
