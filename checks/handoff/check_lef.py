import argparse
import sys

import klayout.db as kdb

from views import netlist_ports, plain, read_def_outline, read_lef, require, run

DIRECTIONS = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}
INTERIOR_MARGIN_UM = 1.0  # every blockage layer must cover the die this far inside its edge


def region(rects, dbu):
    shapes = kdb.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(kdb.Box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu)))
    return shapes.merged()


def check(arguments):
    faults = []
    module, ports = netlist_ports(arguments.netlist)
    pg_module, pg_ports = netlist_ports(arguments.pg_netlist)
    macro = read_lef(arguments.lef)
    design = read_def_outline(arguments.def_file)
    dbu = design['units']

    # NAMES
    for label, name in (('netlist module', module), ('supply netlist module', pg_module), ('DEF design', design['name']),
                        ('LEF FOREIGN', macro['foreign'])):
        if name != macro['name']:
            faults.append(f'{label} {name} differs from the macro {macro["name"]}')

    # OUTLINE
    die = kdb.Polygon([kdb.Point(x, y) for x, y in design['die']])
    box = die.bbox()
    size = (round(macro['size'][0] * dbu), round(macro['size'][1] * dbu))
    if (box.left, box.bottom) != (0, 0) or macro['origin'] != (0.0, 0.0):
        faults.append(f'die starts at ({box.left}, {box.bottom}) dbu and the origin is {macro["origin"]}, not at 0 0')
    if size != (box.width(), box.height()):
        faults.append(f'LEF SIZE {macro["size"][0]} x {macro["size"][1]} differs from the die {box.width() / dbu} x {box.height() / dbu}')
    die_region = kdb.Region(die)
    interior = die_region.sized(-round(INTERIOR_MARGIN_UM * dbu))
    if not macro['obstructions']:
        faults.append('no obstructions')
    for layer, rects in sorted(macro['obstructions'].items()):
        blocked = region(rects, dbu)
        outside = blocked - die_region
        if not outside.is_empty():
            faults.append(f'{layer} blocked outside the die, {outside.area() / dbu / dbu:.2f} um2 from {outside.bbox()}')
        open_inside = interior - blocked
        if not open_inside.is_empty():
            faults.append(f'{layer} leaves {open_inside.area() / dbu / dbu:.2f} um2 open inside the die, from {open_inside.bbox()}')

    # PINS
    supply = {name for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    signal = set(macro['pins']) - supply
    expected_supply = set(pg_ports) - set(ports)
    for name in sorted(set(ports) - signal):
        faults.append(f'port {name} of the netlist has no LEF pin')
    for name in sorted(signal - set(ports)):
        faults.append(f'LEF pin {name} is no port of the netlist')
    for name in sorted(supply ^ expected_supply):
        faults.append(f'supply pin {name} is in {"the LEF" if name in supply else "the supply netlist"} only')
    for name in sorted(signal & set(ports)):
        if macro['pins'][name]['direction'] != DIRECTIONS[ports[name]]:
            faults.append(f'pin {name} is {macro["pins"][name]["direction"]} in the LEF and {ports[name]} in the netlist')
    for name in sorted(supply & expected_supply):
        if macro['pins'][name]['direction'] != DIRECTIONS[pg_ports[name]]:
            faults.append(f'supply pin {name} is {macro["pins"][name]["direction"]} in the LEF and {pg_ports[name]} in the netlist')

    # PIN SHAPES AND LAYERS
    layers_seen = set()
    for name, pin in sorted(macro['pins'].items()):
        lef_shapes = {(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in pin['shapes']}
        def_pin = design['pins'].get(plain(name))
        if def_pin is None:
            faults.append(f'LEF pin {name} is not in the DEF')
            continue
        def_shapes = set((layer, tuple(rect)) for layer, rect in def_pin['shapes'])
        lef_layers = {layer for layer, _ in lef_shapes}
        def_layers = {layer for layer, _ in def_shapes}
        layers_seen |= lef_layers
        if lef_layers != def_layers:
            faults.append(f'pin {name} on {sorted(lef_layers)} in the LEF and {sorted(def_layers)} in the DEF')
        elif lef_shapes != def_shapes:
            moved = sorted(lef_shapes ^ def_shapes)[0]
            faults.append(f'pin {name}: {len(lef_shapes ^ def_shapes)} shapes differ from the DEF, first {moved[0]} {moved[1]}')
        for layer, rect in lef_shapes:
            if not kdb.Region(kdb.Box(*rect)).inside(die_region).count():
                faults.append(f'pin {name} shape {layer} {rect} lies outside the die')
    for name in sorted(set(design['pins']) - {plain(pin) for pin in macro['pins']}):
        faults.append(f'DEF pin {name} is not in the LEF')

    # GDS
    layout = kdb.Layout()
    layout.read(require(arguments.gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro['name']:
        faults.append(f'GDS top cells {[cell.name for cell in tops]}, not {macro["name"]} alone')
    else:
        top = tops[0]
        bbox = top.dbbox()
        gds_size = (round(bbox.width() * dbu), round(bbox.height() * dbu))
        if (round(bbox.left * dbu), round(bbox.bottom * dbu)) != (0, 0) or gds_size != size:
            faults.append(f'GDS top cell spans {bbox}, LEF SIZE {macro["size"][0]} x {macro["size"][1]}')
        outside = (kdb.Region(box) - die_region).sized(-1)
        # Shapes are found by their boxes, so the boundary polygon of an L
        # is found too, and each is then cut against the area outside the die.
        to_die = kdb.CplxTrans(layout.dbu * dbu)
        stray = 0
        for piece in outside.each():
            search = kdb.DBox(piece.bbox().left / dbu, piece.bbox().bottom / dbu, piece.bbox().right / dbu, piece.bbox().top / dbu)
            for layer_index in layout.layer_indexes():
                shapes = top.begin_shapes_rec_overlapping(layer_index, search)
                while not shapes.at_end():
                    polygon = shapes.shape().polygon
                    if polygon is not None:
                        found = kdb.Region(polygon.transformed(shapes.trans()).transformed(to_die).to_itype(1))
                        if not (found & outside).is_empty():
                            stray += 1
                    shapes.next()
        if stray:
            faults.append(f'GDS has {stray} shapes outside the die polygon')

    summary = (f'{macro["name"]}: {len(signal)} signal and {len(supply)} supply pins on {sorted(layers_seen)}, '
               f'SIZE {macro["size"][0]} x {macro["size"][1]} with {len(design["die"])} die corners, '
               f'{len(macro["obstructions"])} blockage layers, GDS top cell {tops[0].name if tops else "none"}')
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pg-netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--gds', required=True)
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == '__main__':
    sys.exit(main())
