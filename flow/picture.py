import os
import klayout.db as db
import klayout.lay as lay

env = os.environ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = env["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.load_layout(env["PICTURE_LAYOUT"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# show signal metal only: fill outlines cover the rows, met5 straps hide the rest
hidden = ("met5", "OUTLINE", "235/0", "li1", "mcon", "FILL")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(name in properties.source or name in properties.name for name in hidden):
        properties.visible = False
    layer.next()

view.zoom_fit()
view.save_image(env["PICTURE_PNG"], int(env.get("PICTURE_WIDTH", "900")), int(env.get("PICTURE_HEIGHT", "620")))
