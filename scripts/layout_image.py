import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_view

# Cell outlines, macros and the lower metals only, so that the supply
# straps above M4 do not hide the placement
view, layout = load_view(os.environ["IMAGE_DEF"], os.environ["IMAGE_LEFS"].split(),
                         ("M1", "M2", "M3", "M4", "OUTLINE", "PR_bndry"))
view.zoom_fit()
view.save_image(os.environ["IMAGE_OUTPUT"], 1600, 820)
