import re
import shutil
import sys

from views import require


def read(path):
    with open(require(path)) as handle:
        return handle.read()


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f'pattern {pattern!r} not found')
    return changed


def pin_group(text, pin):
    """Start and end of a Liberty pin group."""
    start = text.index(f'pin("{pin}")')
    depth = 0
    for position in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise SystemExit(f'pin {pin} not closed')


def liberty_setup_later(source, out, pin='row_valid', shift=20.0):
    """Every value of the pin's setup table made later by shift ps."""
    text = read(source)
    start, end = pin_group(text, pin)
    group = text[start:end]
    setup = group.index('timing_type : setup_rising;')
    table_start = group.index('values(', setup)
    table_end = group.index(');', table_start)
    values = re.sub(r'-?\d+(?:\.\d+)?', lambda number: f'{float(number.group()) + shift:g}', group[table_start:table_end])
    group = group[:table_start] + values + group[table_end:]
    write(out, text[:start] + group + text[end:])


def liberty_arcs_dropped(source, out, pin='out_valid'):
    """The pin's clock-to-output groups taken out."""
    text = read(source)
    start, end = pin_group(text, pin)
    group = text[start:end]
    first = group.index('timing()')
    kept = group[:first].rstrip() + '\n    }'
    write(out, text[:start] + kept + text[end:])


def lef_pin_layer(source, out, pin='row_valid', layer='M4'):
    text = read(source)
    start = text.index(f'  PIN {pin}\n')
    end = text.index(f'  END {pin}\n', start)
    group = re.sub(r'LAYER \S+ ;', f'LAYER {layer} ;', text[start:end])
    write(out, text[:start] + group + text[end:])


def lef_size(source, out, grow='0.054'):
    text = read(source)
    write(out, replace_once(text, r'SIZE (\S+) BY', lambda size: f'SIZE {float(size.group(1)) + float(grow):g} BY'))


def lef_whole_outline(source, out, layer='M5'):
    """The layer blocked over the whole bounding box again, notch included."""
    text = read(source)
    width, height = re.search(r'SIZE (\S+) BY (\S+) ;', text).groups()
    start = text.index(f'    LAYER {layer} ;\n', text.index('\n  OBS\n'))
    body = start + len(f'    LAYER {layer} ;\n')
    end = text.index('    LAYER', body)
    write(out, text[:body] + f'     RECT  0 0 {width} {height} ;\n' + text[end:])


def gds_shape(source, out, x, y):
    """A 1 um square of metal 4 at (x, y) um in the top cell."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(require(source))
    top = layout.top_cells()[0]
    layer = layout.layer(kdb.LayerInfo(40, 0))
    top.shapes(layer).insert(kdb.DBox(float(x), float(y), float(x) + 1.0, float(y) + 1.0))
    layout.write(out)


def netlist_instance_dropped(source, out):
    """The last cell instance of the netlist left out."""
    text = read(source)
    end = text.rindex(');\n') + len(');\n')
    window = max(0, end - 20000)
    starts = [hit.start() for hit in re.finditer(r'\n [^ \n]', text[window:end])]
    if not starts or '_ASAP7_' not in text[window + starts[-1]:end].split('(')[0]:
        raise SystemExit('no cell instance found at the end of the netlist')
    write(out, text[:window + starts[-1]] + text[end - 1:])


def copy(source, out):
    shutil.copyfile(require(source), out)


def spef_net_dropped(source, out):
    """The first *D_NET with its parasitics left out."""
    text = read(source)
    start = text.index('\n*D_NET ')
    end = text.index('\n*END', start) + len('\n*END')
    write(out, text[:start] + text[end:])


def spef_design(source, out, name='sfe_other'):
    write(out, replace_once(read(source), r'^\*DESIGN "[^"]*"', f'*DESIGN "{name}"', re.M))


def sdc_unknown_port(source, out, clock='clk_core'):
    write(out, read(source) + f'set_input_delay 10 -clock [get_clocks {{{clock}}}] [get_ports {{no_such_port}}]\n')


def sdc_clock_dropped(source, out):
    write(out, replace_once(read(source), r'^create_clock .*\n', '', re.M))


def sdc_units_dropped(source, out):
    write(out, replace_once(read(source), r'^set_units .*\n', '', re.M))


def manifest_hash(source, out):
    """One listed hash changed, as after a view was rewritten."""
    write(out, replace_once(read(source), r'(\t\d+\t)([0-9a-f])', lambda hit: hit.group(1) + ('1' if hit.group(2) == '0' else '0')))


FAULTS = {name: function for name, function in globals().items()
          if callable(function) and name.split('_')[0] in ('liberty', 'lef', 'gds', 'netlist', 'copy', 'spef', 'sdc', 'manifest')}


if __name__ == '__main__':
    fault, *arguments = sys.argv[1:]
    FAULTS[fault](*arguments)
