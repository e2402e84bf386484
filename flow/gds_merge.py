import pya

# Reads the routed DEF with the kit's LEFs, takes every cell's layout from the kit's GDS,
# and writes one GDS. Block pins are copied from the pin datatype to the drawing one,
# so that wires of the level above join them.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

for metal in range(67, 73):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(set(empty))[:20]))
layout.write(target)
