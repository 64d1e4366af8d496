import argparse
import re
import sys

from views import CannotRun, netlist_ports, read_def_outline, require, run

# Messages of the linker that the netlists cannot avoid: physical-only
# cells (fill, taps) have a LEF and no Liberty, and the SRAM's Liberty has
# no supply pins, so the linker drops their supply connections.
ALLOWED = [
    re.compile(r'\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.'),
    re.compile(r'\[WARNING STA-0201\] .* port (VDD|VSS) not found\.'),
]


def session(path):
    """Results and messages of a session log after its netlist was read."""
    results = {}
    messages = []
    dropped = 0
    reading = False
    linked = False
    with open(require(path)) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if line.startswith('netlist: reading'):
                reading = True
                continue
            if not reading:
                continue
            if line == 'netlist: linked':
                linked = True
            elif line.startswith('netlist: link stopped'):
                messages.append(line)
            elif line.startswith('result '):
                _, key, value = line.split()
                results[key] = int(value)
            elif re.search(r'WARNING|ERROR|Error|Warning', line):
                if not any(pattern.search(line) for pattern in ALLOWED):
                    messages.append(line)
                elif 'STA-0201' in line:
                    dropped += 1
    if not reading:
        raise CannotRun(f'{path}: the netlist was never read')
    if not linked:
        messages.append('the netlist did not link')
    for key in ('instances', 'ports', 'supply_connected', 'supply_open'):
        if linked and key not in results:
            raise CannotRun(f'{path}: no {key} result')
    return results, messages, dropped


def check(arguments):
    faults = []
    plain_results, plain_messages, _ = session(arguments.plain_log)
    supply_results, supply_messages, dropped = session(arguments.supply_log)
    faults += [f'netlist: {message}' for message in plain_messages]
    faults += [f'supply netlist: {message}' for message in supply_messages]
    if faults:
        return faults, 'a netlist did not read cleanly'
    _, plain_ports = netlist_ports(arguments.plain)
    _, supply_ports = netlist_ports(arguments.supply)
    components = read_def_outline(arguments.def_file)['components']

    if plain_results['instances'] != supply_results['instances']:
        faults.append(f'{plain_results["instances"]} instances in the netlist, {supply_results["instances"]} with supplies')
    if plain_results['instances'] != components:
        faults.append(f'{plain_results["instances"]} instances in the netlist, {components} components in the DEF')
    extra_ports = sorted(set(supply_ports) - set(plain_ports))
    if extra_ports != sorted(arguments.supplies) or set(plain_ports) - set(supply_ports):
        faults.append(f'the supply netlist adds the ports {extra_ports}, not {sorted(arguments.supplies)}')
    if plain_results['supply_connected'] != 0:
        faults.append(f'the netlist without supplies connects {plain_results["supply_connected"]} supply pins')
    if supply_results['supply_connected'] == 0:
        faults.append('the supply netlist connects no supply pins')
    if supply_results['supply_open'] != dropped:
        faults.append(f'the supply netlist leaves {supply_results["supply_open"]} supply pins open, '
                      f'{dropped} of them on cells whose Liberty has no supply pins')
    summary = (f'{plain_results["instances"]} instances in both and the DEF, supply pins connected '
               f'{supply_results["supply_connected"]} and 0, ports {extra_ports} only with supplies, '
               f'{dropped} supply connections dropped on Liberty without supply pins')
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--plain', required=True)
    parser.add_argument('--supply', required=True)
    parser.add_argument('--plain-log', required=True)
    parser.add_argument('--supply-log', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--supplies', nargs='+', default=['VDD', 'VSS'])
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == '__main__':
    sys.exit(main())
