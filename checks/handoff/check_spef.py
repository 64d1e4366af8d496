import argparse
import sys

from views import def_routed_nets, netlist_ports, read_def_outline, run, spef_nets


def check(arguments):
    faults = []
    module, _ = netlist_ports(arguments.netlist)
    design = read_def_outline(arguments.def_file)
    spef_design, nets = spef_nets(arguments.spef)
    routed = def_routed_nets(arguments.def_file)
    if spef_design != module or spef_design != design['name']:
        faults.append(f'SPEF design {spef_design}, netlist module {module}, DEF design {design["name"]}')
    missing = sorted(routed - nets)
    for name in missing:
        faults.append(f'routed net {name} has no *D_NET')
    extra = sorted(nets - routed)
    summary = (f'{spef_design}: {len(nets)} nets in the SPEF, {len(routed)} routed in the DEF, '
               f'{len(missing)} missing, {len(extra)} without DEF wires')
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == '__main__':
    sys.exit(main())
