import re
import sys

from views import CannotRun, require


def main():
    netlist, out = sys.argv[1:3]
    declarations = []
    module = None
    with open(require(netlist)) as handle:
        for line in handle:
            if module is None:
                match = re.match(r'\s*module\s+(\S+)', line)
                module = match.group(1) if match else None
                continue
            match = re.match(r'\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;\s]+)\s*;', line)
            if match:
                declarations.append((match.group(1), match.group(2) or '', match.group(3)))
            elif declarations:
                break
    if module is None or not declarations:
        raise CannotRun(f'{netlist}: no module header read')
    names = [name for _, _, name in declarations]
    with open(out, 'w') as handle:
        handle.write(f'module {module}_view ({", ".join(names)});\n')
        for direction, width, name in declarations:
            handle.write(f'  {direction} {width}{name};\n')
        connections = ',\n    '.join(f'.{name}({name})' for name in names)
        handle.write(f'  {module} u_block (\n    {connections});\nendmodule\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
