import argparse
import csv
import sys

from views import CannotRun, require, run


def arcs(path):
    table = {}
    with open(require(path)) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows or set(rows[0]) != {'port', 'arc', 'edge', 'ps'}:
        raise CannotRun(f'{path}: no arcs')
    for row in rows:
        table[(row['port'], row['arc'], row['edge'])] = float(row['ps'])
    return table


def check(arguments):
    layout = arcs(arguments.layout)
    view = arcs(arguments.view)
    faults = []
    worst = (0.0, None)
    for key, measured in sorted(layout.items()):
        if key not in view:
            faults.append(f'{" ".join(key)}: {measured:.2f} ps on the layout, no arc in the view')
            continue
        difference = view[key] - measured
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > arguments.tolerance_ps:
            # A later check or output, or an earlier shortest output, costs
            # the top margin; the other way the view hides a miss.
            later_is_safe = key[1] != 'clock_to_output_min'
            side = 'pessimistic' if (difference > 0) == later_is_safe else 'optimistic'
            faults.append(f'{" ".join(key)}: view {view[key]:.2f} ps, layout {measured:.2f} ps, {difference:+.2f} ps, {side}')
    for key in sorted(set(view) - set(layout)):
        faults.append(f'{" ".join(key)}: {view[key]:.2f} ps in the view, no path on the layout')
    ports = {port for port, _, _ in layout}
    where = ' '.join(worst[1]) if worst[1] else 'none'
    summary = (f'{len(layout)} arcs at {len(ports)} ports within {arguments.tolerance_ps:g} ps, '
               f'worst {worst[0]:+.2f} ps ({where})')
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--view', required=True)
    parser.add_argument('--tolerance-ps', type=float, required=True)
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == '__main__':
    sys.exit(main())
