#!/usr/bin/env python3
# Cell tables of synthesized modules

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from register_groups import Design, is_mux_like, print_table, read_liberty  # noqa: E402

STANDARD_KINDS = ('flop', 'clock_gate', 'buffer', 'inverter', 'tie', 'logic')


def read_counts(folder):
    counts = {}
    with open(os.path.join(folder, 'synth_counts.txt')) as lines:
        next(lines)
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] in STANDARD_KINDS:
                counts[words[0]] = (int(words[1]), float(words[2]))
            elif words and words[0] == 'logic_cells':
                counts['logic_cells'] = int(words[1])
    missing = [kind for kind in STANDARD_KINDS + ('logic_cells',) if kind not in counts]
    if missing:
        sys.exit(f'breakdown_table: {folder}/synth_counts.txt lacks {", ".join(missing)}')
    return counts


def measure(folder, library):
    counts = read_counts(folder)
    design = Design(os.path.join(folder, '1_synth.v'), library)
    mux = sum(1 for instance in design.instances if design.combinational(instance)
              and is_mux_like(instance.kind, instance.pins))
    return {
        'logic': counts['logic_cells'],
        'flops': counts['flop'][0],
        'inverters': counts['inverter'][0],
        'flop_inverters': len(design.flop_inverters),
        'mux': mux,
        'area': sum(counts[kind][1] for kind in STANDARD_KINDS),
    }


def main():
    parser = argparse.ArgumentParser(description='Cells, flops, inverters, mux-like cells and area by module')
    parser.add_argument('entries', nargs='+', help='FOLDER:INSTANCES of each module synthesis')
    parser.add_argument('--flat', help='folder of the whole level, for the totals')
    parser.add_argument('--title', default='')
    parser.add_argument('--lib', nargs='+', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    keys = ('logic', 'flops', 'inverters', 'flop_inverters', 'mux', 'area')
    sums = dict.fromkeys(keys, 0)
    rows = []
    for entry in arguments.entries:
        folder, instances = entry.rsplit(':', 1)
        instances = int(instances)
        figures = measure(folder, library)
        print(f'breakdown_table: {os.path.basename(folder)} x{instances}: {figures["logic"]} logic cells',
              file=sys.stderr)
        for key in keys:
            sums[key] += figures[key] * instances
        rows.append([os.path.basename(folder), str(instances)]
                    + [f'{figures[key]:,}' for key in keys[:-1]] + [f'{figures["area"]:.1f}']
                    + [f'{figures["logic"] * instances:,}', f'{figures["area"] * instances:.1f}'])

    rows.append(['sum of modules', ''] + [f'{sums[key]:,}' for key in keys[:-1]] + [f'{sums["area"]:.1f}']
                + [f'{sums["logic"]:,}', f'{sums["area"]:.1f}'])
    if arguments.flat:
        flat = measure(arguments.flat, library)
        rows.append(['whole level', ''] + [f'{flat[key]:,}' for key in keys[:-1]] + [f'{flat["area"]:.1f}']
                    + [f'{flat["logic"]:,}', f'{flat["area"]:.1f}'])
        difference = {key: sums[key] - flat[key] for key in keys}
        rows.append(['sum minus whole', ''] + [f'{difference[key]:+,}' for key in keys[:-1]]
                    + [f'{difference["area"]:+.1f}', f'{difference["logic"]:+,}', f'{difference["area"]:+.1f}'])

    header = ['Module', 'Instances', 'Logic cells', 'Flops', 'Inverters', 'Flop inverters', 'Mux-like',
              'Area (um2)', 'Logic cells, all', 'Area, all (um2)']
    if arguments.title:
        print(arguments.title)
        print()
    print_table(header, rows)


if __name__ == '__main__':
    main()
