# Layout picture of a routed GDS: metal 2 to 5, seen from above (the met1 rails would cover the rest)
# klayout -zz -r scripts/gds_picture.py -rd gds_file=GDS -rd png_file=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# GDS layer and colour of each metal, bottom to top
metals = [(69, 0xd0a040), (70, 0x50a050), (71, 0xc05050), (72, 0x404040)]
view.clear_layers()
for number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/20" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
if view.cellview(0).layout().cells() == 0:
    raise RuntimeError("no cells in " + gds_file)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 640)
