import re

import pya

# LAYER PAIRS
# The layer map names each metal (M5 : 50/0) and its pin purpose (M5.PIN : 50/251). The stream
# of a DEF draws a port's shape on the pin purpose alone, and the decks read only the metal, so
# a pin that no wire covers (an unused port, or a hardened block's port that the level above
# reaches) would end short of the wire in the checks.
names = {}
with open(tech_file) as tech:
    for name, layer, datatype in re.findall(r"'([A-Z0-9]+(?:\.PIN)?) : (\d+)/(\d+)'", tech.read()):
        names[name] = (int(layer), int(datatype))
pairs = [(names[name], names[name[:-4]]) for name in names if name.endswith(".PIN") and name[:-4] in names]
if not pairs:
    raise RuntimeError(f"{tech_file} names no metal and pin layer pairs")

layout = pya.Layout()
layout.read(in_file)

# PIN SHAPES ONTO METAL
# Only the cells made from the layout's DEF files are changed; the kit's cells stay as they are.
added = 0
for cell_name in cells.split():
    cell = layout.cell(cell_name)
    if cell is None:
        raise RuntimeError(f"{in_file} has no cell {cell_name}")
    for (pin_layer, pin_type), (metal_layer, metal_type) in pairs:
        pin_index = layout.find_layer(pin_layer, pin_type)
        if pin_index is None:
            continue
        metal_index = layout.layer(metal_layer, metal_type)
        pins = pya.Region(cell.shapes(pin_index))
        metal = pya.Region(cell.begin_shapes_rec(metal_index))
        uncovered = pins - metal
        cell.shapes(metal_index).insert(uncovered)
        added += uncovered.count()
    print(f"{cell_name}: pin shapes checked against the metal")

# Without a timestamp the same layout streams to the same bytes, so that a sign-off report of the
# lane, which names its GDS by checksum, still matches it after the export runs again.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"{added} pin shapes copied onto their metal, written to {out_file}")
