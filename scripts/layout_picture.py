# ============================================================================
# layout_picture.py : layout picture from a DEF, by KLayout
# ============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py with DEF, OUT, WIDTH and
# HEIGHT in the environment, and EXTRA_LEF for a hardened block's LEF.
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "fakeram_256x64.lef", platform + "fakeregfile_128x64.lef"]
if os.environ.get("EXTRA_LEF"):
    lefs.append(os.environ["EXTRA_LEF"])

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["OUT"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
