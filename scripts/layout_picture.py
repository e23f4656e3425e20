# Layout picture for run records: macros and placed cells, taps and fill left out
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png_file=PNG -rd lefs="LEF LEF ..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()

# one box per instance
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(source_top.name)
outline = picture.layer(235, 0)
macros = picture.layer(236, 0)
cells = picture.layer(237, 0)
for instance in source_top.each_inst():
    name = instance.cell.name
    if "tapvpwrvgnd" in name or "__fill" in name or "__decap" in name:
        continue
    layer = macros if "sram" in name else cells
    top.shapes(layer).insert(instance.bbox())
top.shapes(outline).insert(source_top.bbox())
if top.shapes(macros).size() == 0 or top.shapes(cells).size() == 0:
    raise RuntimeError("no macros or no cells found in " + def_file)

# KLayout draws a view only from a loaded file
scratch = png_file + ".gds"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {235: (0xffffff, 0x000000, 1), 236: (0xc08030, 0x804010, 0), 237: (0x2050b0, 0x2050b0, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    fill, frame, dither = colors[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 640)
