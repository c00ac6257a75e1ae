# ----------------------------------------------------------------------------
# image.py: layout picture of a placed level
# ----------------------------------------------------------------------------

import pya

with open(lefs) as handle:
    lef_files = [line.strip() for line in handle if line.strip()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 600)
