#!/usr/bin/env python3
# ============================================================================
# placement_picture.py : placed cells by unit, spares and read-data registers
# ============================================================================

import argparse
import hashlib
import re
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_placement  # noqa: E402

# Unit colours by kind, the same for every stream
KINDS = [
    ('lanes',           'Lanes',                 0xf4a582),
    ('analysis',        'Analysis transform',    0x92c5de),
    ('synthesis',       'Synthesis transform',   0xa6dba0),
    ('analysis line',   'Analysis line wrapper', 0x4eb3d3),
    ('synthesis line',  'Synthesis line wrapper', 0x5aae61),
    ('analysis pair',   'Analysis pair wrapper', 0x4eb3d3),
    ('synthesis pair',  'Synthesis pair wrapper', 0x5aae61),
    ('stream in',       'Stream in',             0xc2a5cf),
    ('stream out',      'Stream out',            0xdfc27d),
    ('routing map',     'Routing map',           0xf1b6da),
    ('routing stage',   'Routing stage',         0xc51b7d),
    ('frame sequencer', 'Frame sequencer',       0x8c6d46),
    ('register file',   'Register file',         0x35978f),
    ('apb slave',       'APB slave',             0x7570b3),
    ('coefficients',    'Coefficient memory',    0x2166ac),
    ('core reset',      'Core reset',            0x636363),
]
OTHER = 0xdddddd
SPARE = 0x000000
READ_DATA = 0xe41a1c
WALL = 0x6a3d9a
HALO_UM = 40.0
# Spares and read-data registers are drawn at least this size, so that
# each shows at the picture's scale
SPARE_SIZE_UM = 7.0
READ_DATA_SIZE_UM = 12.0
# Each transform's centroid is marked with its bank letter and stream
TRANSFORM_MARKS = [('analysis', 'A', 0x08519c), ('synthesis', 'S', 0x006d2c)]
MARK_SIZE_UM = 44.0
MACRO_NAMES = [(r'u_analysis_bank\.u_analysis_line(\d)\.u_sram', 'analysis line {}'),
               (r'u_synthesis_bank\.u_synthesis_line(\d)\.u_sram', 'synthesis line {}'),
               (r'u_analysis_bank\.u_analysis_pair(\d)\.u_sram', 'analysis pair {0} (streams {1}, {2})'),
               (r'u_synthesis_bank\.u_synthesis_pair(\d)\.u_sram', 'synthesis pair {0} (streams {1}, {2})'),
               (r'u_routing_stage\.u_routing_buffer\.u_sram', 'routing buffer'),
               (r'u_coefficients\.u_sram', 'coefficients')]


def read_data_registers(netlist, design):
    # Flops whose D is a macro's read-data net, as the floorplan check finds them
    found = set()
    for net in design['nets'].values():
        pins = net['pins']
        reads = [instance for instance, pin in pins if instance != 'PIN' and re.match(r'[AB]_DOUT\[', pin)
                 and netlist.masters[netlist.components[netlist.index[instance]]['master']]['block']]
        if len(reads) != 1:
            continue
        for instance, pin in pins:
            cell = netlist.index.get(instance)
            if cell is not None and pin == 'D' and unit_placement.SCAN_FLOP.match(netlist.components[cell]['master']):
                found.add(cell)
    return found


def transform_centroids(netlist, classes, owner):
    # Mean cell centre of each stream's analysis and synthesis transform
    sums = {}
    for cell, kind in enumerate(classes):
        key = owner[cell]
        if kind not in ('named', 'unnamed') or key is None or key[0] not in ('analysis', 'synthesis'):
            continue
        x, y = netlist.center(cell)
        total = sums.setdefault(key, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    return {key: (x / count, y / count) for key, (x, y, count) in sums.items()}


def draw(path, width, netlist, classes, owner, units, spares, reads, core, centroids):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('placement')
    layers = {}

    def layer(name, colour, hollow=False):
        if name not in layers:
            layers[name] = (layout.layer(len(layers) + 1, 0), colour, hollow)
        return layers[name][0]

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    text_generator = db.TextGenerator.default_generator()

    def label(text, x, y, height, centred=False):
        region = text_generator.text(text, layout.dbu, height)
        if centred:
            x -= region.bbox().width() / 2000.0
        top.shapes(layer('text', 0x000000)).insert(region.moved(round(x * 1000), round(y * 1000)))

    # Cells: units first, highlights on top
    kind_of = {unit['key']: unit['kind'] for unit in units}
    kinds = [entry for entry in KINDS if entry[0] in set(kind_of.values())]
    for kind, _, colour in kinds:
        layer(kind, colour)
    layer('other', OTHER)
    for cell, kind in enumerate(classes):
        if kind not in ('named', 'unnamed', 'clock tree') or cell in spares or cell in reads:
            continue
        target = kind_of.get(owner[cell]) if kind != 'clock tree' else None
        top.shapes(layer(target if target in layers else 'other', OTHER)).insert(box(*netlist.box(cell)))
    def marked(cell, smallest):
        x, y = netlist.center(cell)
        x0, y0, x1, y1 = netlist.box(cell)
        half_x = max(x1 - x0, smallest) / 2
        half_y = max(y1 - y0, smallest) / 2
        return box(x - half_x, y - half_y, x + half_x, y + half_y)

    for cell in sorted(spares):
        top.shapes(layer('spare', SPARE)).insert(marked(cell, SPARE_SIZE_UM))
    for cell in sorted(reads):
        top.shapes(layer('read data', READ_DATA)).insert(marked(cell, READ_DATA_SIZE_UM))

    # Transform centroids, a filled square in the bank's dark shade with a
    # white label above every square
    for kind, _, colour in TRANSFORM_MARKS:
        layer(f'{kind} mark', colour)
    layer('mark text', 0xffffff)
    for kind, letter, colour in TRANSFORM_MARKS:
        for (key_kind, stream), (x, y) in sorted(centroids.items()):
            if key_kind != kind:
                continue
            half = MARK_SIZE_UM / 2
            top.shapes(layer(f'{kind} mark', colour)).insert(box(x - half, y - half, x + half, y + half))
            region = text_generator.text(f'{letter}{stream}', layout.dbu, 28)
            moved = region.moved(round((x - region.bbox().width() / 2000.0) * 1000), round((y - 14) * 1000))
            top.shapes(layer('mark text', 0xffffff)).insert(moved)

    # Core and macros with their names
    lx, ly, ux, uy = core
    outline = layer('outline', 0x000000, hollow=True)
    top.shapes(outline).insert(box(lx, ly, ux, uy))
    walls = False
    for cell, kind in enumerate(classes):
        if kind != 'macro':
            continue
        x0, y0, x1, y1 = netlist.box(cell)
        top.shapes(outline).insert(box(x0, y0, x1, y1))
        # A macro inside the band is a wall with its keep-out
        if y0 > ly + 1 and y1 < uy - 1:
            top.shapes(layer('wall', WALL, hollow=True)).insert(
                box(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM))
            walls = True
        name = unit_placement.unescape(netlist.names[cell])
        for pattern, title in MACRO_NAMES:
            if match := re.fullmatch(pattern, name):
                # A pair holds the streams 2p and 2p + 1
                numbers = [int(group) for group in match.groups()]
                numbers += [2 * numbers[0], 2 * numbers[0] + 1] if numbers else []
                label(title.format(*numbers).upper(), (x0 + x1) / 2, (y0 + y1) / 2 - 10, 20, centred=True)

    # Legend below the core
    size = 26
    pitch_y = 42
    column_width = 820
    entries = [(title, kind) for kind, title, _ in kinds] + [('Clock tree and other cells', 'other'),
                                                             ('Spare cells', 'spare'),
                                                             ('SRAM read-data registers', 'read data'),
                                                             ('Analysis transform centroid, A0 to A3',
                                                              'analysis mark'),
                                                             ('Synthesis transform centroid, S0 to S3',
                                                              'synthesis mark')]
    if walls:
        entries.append(('Keep-out of a macro inside the band', 'wall'))
    columns = max(1, int((ux - lx) // column_width))
    rows_per_column = max(6, -(-len(entries) // columns))
    legend_top = ly - 40
    for index, (title, key) in enumerate(entries):
        x = lx + column_width * (index // rows_per_column)
        y = legend_top - (index % rows_per_column + 1) * pitch_y
        top.shapes(layers[key][0]).insert(box(x, y - 2, x + size, y + size - 2))
        label(title.upper(), x + 46, y, 26)
    bottom = legend_top - (rows_per_column + 1) * pitch_y

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (number, colour, hollow) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(number).layer}/0@{index + 1}'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(lx - 20, bottom, ux + 20, uy + 20)
    height = round(width * area.height() / area.width())
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(path), width, height, 0, 0, 0, area, False)


def note_source(path, text):
    # A tEXt chunk after the header names the generator and the DEF
    data = Path(path).read_bytes()
    if data[:8] != b'\x89PNG\r\n\x1a\n' or data[12:16] != b'IHDR':
        raise SystemExit(f'placement_picture: {path} is not a PNG')
    end = 8 + 12 + int.from_bytes(data[8:12], 'big')
    body = b'Comment\x00' + text.encode('latin-1')
    chunk = len(body).to_bytes(4, 'big') + b'tEXt' + body + zlib.crc32(b'tEXt' + body).to_bytes(4, 'big')
    Path(path).write_bytes(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description='Picture of the placed units, spares and read-data registers.')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--picture', required=True, help='PNG to write')
    parser.add_argument('--width', type=int, default=1400, help='picture width in pixels')
    arguments = parser.parse_args()

    masters = unit_placement.read_lef(arguments.lef)
    try:
        design = unit_placement.read_def(arguments.def_path)
    except unit_placement.DefError as error:
        print(f'placement_picture: {error}', file=sys.stderr)
        return 1
    core = unit_placement.core_box(design)
    units = unit_placement.unit_table(unit_placement.paired(design))
    netlist = unit_placement.Netlist(design, masters)
    classes, named = unit_placement.classify(netlist, units)
    owner, _ = unit_placement.attribute(netlist, classes, named)
    spares = {cell for cell, name in enumerate(netlist.names) if name.startswith('spare_c')}
    reads = read_data_registers(netlist, design)
    if not spares or not reads:
        print(f'placement_picture: {len(spares)} spare cells and {len(reads)} read-data registers found',
              file=sys.stderr)
        return 1

    centroids = transform_centroids(netlist, classes, owner)
    if len(centroids) != 2 * unit_placement.STREAMS:
        print(f'placement_picture: {len(centroids)} transform centroids found, {2 * unit_placement.STREAMS} expected',
              file=sys.stderr)
        return 1

    draw(arguments.picture, arguments.width, netlist, classes, owner, units, spares, reads, core, centroids)
    digest = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()
    note_source(arguments.picture, f'Written by scripts/placement_picture.py from {Path(arguments.def_path).name} '
                                   f'(sha256 {digest})')
    print(f'placement_picture: {len(spares)} spare cells, {len(reads)} read-data registers, '
          f'picture in {arguments.picture}')
    for (kind, stream), (x, y) in sorted(centroids.items()):
        print(f'placement_picture: {kind} transform {stream} centroid at {x:.0f}, {y:.0f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
