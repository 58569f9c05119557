"""Draws a placed or routed DEF as a PNG; run by klayout -b -r with -rd layout=, lefs= and png=."""

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()  # noqa: F821 - set by klayout -rd
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1800, 420)  # noqa: F821
