import os
import re


class CannotRun(Exception):
    """An input is missing or cannot be read, so the check fails."""


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f'{path} is missing or empty')
    return path


def verdict(name, faults, summary):
    """Prints the check's verdict line and returns its exit status."""
    if faults:
        for fault in faults:
            print(f'  {fault}')
        print(f'check {name}: FAIL, {len(faults)} faults, {summary}')
        return 1
    print(f'check {name}: PASS, {summary}')
    return 0


def run(name, body):
    """Runs a check's body, which returns (faults, summary)."""
    try:
        faults, summary = body()
    except CannotRun as problem:
        print(f'check {name}: FAIL, cannot run: {problem}')
        return 1
    return verdict(name, faults, summary)


def plain(name):
    return name.replace('\\', '')


# NETLIST PORTS
def netlist_ports(path):
    """{bit name: direction} of the netlist's first module, and the module's name."""
    ports = {}
    module = None
    with open(require(path)) as handle:
        for line in handle:
            if module is None:
                match = re.match(r'\s*module\s+(\S+)', line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;', line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    step = 1 if int(msb) >= int(lsb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        ports[f'{name}[{bit}]'] = direction
                continue
            if re.match(r'\s*(wire|endmodule|\S+\s+\S+\s*\()', line) and ports:
                break
    if module is None or not ports:
        raise CannotRun(f'{path}: no module header read')
    return module, ports


# LEF
def read_lef(path):
    """The first macro: name, size, origin, pins and obstructions, in um."""
    macro = {'name': None, 'size': None, 'origin': (0.0, 0.0), 'foreign': None, 'pins': {}, 'obstructions': {}}
    pin = None
    in_port = False
    in_obstructions = False
    layer = None
    with open(require(path)) as handle:
        for line in handle:
            words = line.replace(';', ' ;').split()
            if not words:
                continue
            keyword = words[0]
            if macro['name'] is None:
                if keyword == 'MACRO':
                    macro['name'] = words[1]
                continue
            if keyword == 'END' and len(words) > 1 and words[1] == macro['name']:
                break
            if pin is None and not in_obstructions:
                if keyword == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif keyword == 'ORIGIN':
                    macro['origin'] = (float(words[1]), float(words[2]))
                elif keyword == 'FOREIGN':
                    macro['foreign'] = words[1]
                elif keyword == 'PIN':
                    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                    macro['pins'][words[1]] = pin
                elif keyword == 'OBS':
                    in_obstructions = True
                continue
            if in_obstructions:
                if keyword == 'END':
                    in_obstructions = False
                elif keyword == 'LAYER':
                    layer = words[1]
                    macro['obstructions'].setdefault(layer, [])
                elif keyword == 'RECT':
                    macro['obstructions'][layer].append(tuple(float(word) for word in words[1:5]))
                elif keyword == 'POLYGON':
                    raise CannotRun(f'{path}: polygons in obstructions are not read')
                continue
            if keyword == 'DIRECTION':
                pin['direction'] = words[1]
            elif keyword == 'USE':
                pin['use'] = words[1]
            elif keyword == 'PORT':
                in_port = True
            elif keyword == 'LAYER' and in_port:
                layer = words[1]
            elif keyword == 'RECT' and in_port:
                pin['shapes'].append((layer, tuple(float(word) for word in words[1:5])))
            elif keyword == 'POLYGON' and in_port:
                raise CannotRun(f'{path}: polygons in pins are not read')
            elif keyword == 'END':
                if in_port:
                    in_port = False
                else:
                    pin = None
    if macro['name'] is None or macro['size'] is None:
        raise CannotRun(f'{path}: no macro with a SIZE read')
    return macro


# DEF
def read_def_outline(path):
    """Design name, units, die polygon, component count and pins of a DEF, in dbu."""
    design = {'name': None, 'units': None, 'die': None, 'components': None, 'pins': {}}
    pin = None
    port = None
    in_pins = False
    with open(require(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == 'DESIGN':
                    design['name'] = words[1]
                elif words[0] == 'UNITS':
                    design['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    design['die'] = points
                elif words[0] == 'COMPONENTS':
                    design['components'] = int(words[1])
                elif words[0] == 'PINS':
                    in_pins = True
                elif words[0] == 'NETS':
                    break
                continue
            if words[0] == 'END' and words[1] == 'PINS':
                break
            if words[0] == '-':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                design['pins'][plain(words[1])] = pin
                port = None
            for index, word in enumerate(words):
                if word == 'DIRECTION':
                    pin['direction'] = words[index + 1]
                elif word == 'USE':
                    pin['use'] = words[index + 1]
                elif word == 'PORT':
                    port = []
                elif word == 'LAYER':
                    if port is None:
                        port = []
                    numbers = [int(value) for value in words[index + 2:] if re.fullmatch(r'-?\d+', value)][:4]
                    port.append((words[index + 1], numbers))
                elif word in ('PLACED', 'FIXED', 'COVER'):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                    if orient != 'N':
                        raise CannotRun(f'{path}: pin {words[1]} placed {orient}, only N is read')
                    for layer, (x0, y0, x1, y1) in port or []:
                        pin['shapes'].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                    port = None
    if design['name'] is None or design['die'] is None or design['units'] is None:
        raise CannotRun(f'{path}: no design, units or die area read')
    return design


def def_routed_nets(path):
    """Names of the DEF's regular nets that have routed wires."""
    routed = set()
    name = None
    in_nets = False
    with open(require(path)) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith('NETS '):
                    in_nets = True
                continue
            if line.startswith('END NETS'):
                return routed
            stripped = line.lstrip()
            if stripped.startswith('- '):
                name = plain(stripped.split()[1])
            if name is not None and ('+ ROUTED' in line or '+ FIXED' in line or '+ COVER' in line):
                routed.add(name)
    raise CannotRun(f'{path}: no NETS section read to its end')


# SPEF
def spef_nets(path):
    """Design name and the names of every *D_NET of a SPEF."""
    design = None
    names = {}
    nets = set()
    section = None
    with open(require(path)) as handle:
        for line in handle:
            if line.startswith('*DESIGN '):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*PORTS') or line.startswith('*D_NET'):
                section = None
            elif section == 'map' and line.startswith('*'):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
            if line.startswith('*D_NET '):
                key = line.split()[1]
                nets.add(names.get(key, plain(key)))
    if design is None:
        raise CannotRun(f'{path}: no *DESIGN line')
    return design, nets
