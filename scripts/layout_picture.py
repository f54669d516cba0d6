# klayout -zz -r scripts/layout_picture.py -rd layout=FILE [-rd lefs=A.lef,B.lef] [-rd hide=M8,M9] -rd out=FILE.png [-rd width=900]
import pya

layout_path = layout
width_pixels = int(globals().get("width", "900"))
lef_paths = [path for path in globals().get("lefs", "").split(",") if path]

options = pya.LoadLayoutOptions()
if lef_paths:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# supply straps cover everything below them: hide the layers named in "hide"
hidden = [name for name in globals().get("hide", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source_name.startswith(name) or str(properties.source).startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()

cell_box = view.active_cellview().cell.dbbox()
height_pixels = int(width_pixels * cell_box.height() / cell_box.width())
view.save_image(out, width_pixels, height_pixels)
print(f"wrote {out} ({width_pixels} x {height_pixels})")
