# klayout -zz -r scripts/layout_picture.py -rd layout=FILE [-rd lefs=A.lef,B.lef] [-rd hide=M8,M9] -rd out=FILE.png [-rd width=900]
#   [-rd show=90/0,85/0] [-rd window=X0,Y0,X1,Y1]
# show keeps only the layers named (by name or as layer/datatype) visible; window (um) zooms onto a part.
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
shown = [name for name in globals().get("show", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    named = lambda names: any(properties.source_name.startswith(name) or str(properties.source).startswith(name)
                              for name in names)
    if named(hidden) or (shown and not named(shown)):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    cell_box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(cell_box)
else:
    view.zoom_fit()
    cell_box = view.active_cellview().cell.dbbox()
height_pixels = int(width_pixels * cell_box.height() / cell_box.width())
view.save_image(out, width_pixels, height_pixels)
print(f"wrote {out} ({width_pixels} x {height_pixels})")
