import argparse
import re
import sys

from views import CannotRun, require, run


def check(arguments):
    faults = []
    with open(require(arguments.sdc)) as handle:
        commands = [line for line in handle if line.strip() and not line.startswith('#')]
    if not any(re.match(r'set_units\s', line) for line in commands[:5]):
        faults.append('the file does not state its units with set_units before its constraints')
    clocks = {}
    messages = 0
    reading = False
    read = False
    with open(require(arguments.log)) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if line.startswith('sdc: reading'):
                reading = True
            elif not reading:
                continue
            elif line == 'sdc: read':
                read = True
            elif line.startswith('sdc: read_sdc stopped'):
                faults.append(line)
            elif line.startswith('clock '):
                _, name, period, *sources = line.split()
                clocks[name] = (float(period), sources)
            elif re.search(r'[Ww]arning|[Ee]rror', line):
                faults.append(f'message on reading: {line.strip()}')
                messages += 1
    if not reading:
        raise CannotRun(f'{arguments.log}: the constraints were never read')
    if not read:
        faults.append('read_sdc did not finish')
    expected = {}
    for entry in arguments.clocks:
        name, period = entry.split(':')
        expected[name] = float(period)
    for name, period in expected.items():
        if name not in clocks:
            faults.append(f'clock {name} is not defined')
        elif abs(clocks[name][0] - period) > 0.01:
            faults.append(f'clock {name} has a period of {clocks[name][0]:g} ps, not {period:g}')
        elif not clocks[name][1]:
            faults.append(f'clock {name} has no source')
    for name in sorted(set(clocks) - set(expected)):
        faults.append(f'clock {name} is defined but not expected in this mode')
    listed = ', '.join(f'{name} {clocks[name][0]:g} ps' for name in sorted(clocks))
    return faults, f'{len(commands)} lines read with {messages} messages, clocks {listed or "none"}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == '__main__':
    sys.exit(main())
