# Usage: klayout -zz -r flow/render_layout.py -rd def_file=FILE -rd out=FILE.png [-rd pixels=WIDTH] -rd lefs_extra="A.lef B.lef ..."
import pya

platform = "/opt/orfs/flow/platforms/asap7/lef"
lefs = [platform + "/asap7_tech_1x_201209.lef"]
lefs += [platform + "/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefs += [name for name in lefs_extra.split()] if "lefs_extra" in globals() else []

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")

# The picture takes the die's proportions, so that the 4:1 strip fills its width.
box = view.cellview(0).cell.dbbox()
width = int(globals().get("pixels", "1000"))
height = max(100, int(width * box.height() / box.width()))
view.save_image(out, width, height)
