# usage: klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=LEF,LEF -rd out=PNG -rd width=600
# the height follows the die's aspect ratio
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels = int(width)
view.save_image(out, pixels, max(1, round(pixels * box.height() / box.width())))
