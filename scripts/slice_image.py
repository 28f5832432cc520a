# Slice picture (make slice-image): the placed or routed layout with the
# array region outlined, the slice registers in one colour and the rest of
# the array's own logic in another, from the boxes that scripts/slice_share.tcl
# wrote. Cells only; no routing is drawn.
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_view

boxes_file = os.environ["SLICE_BOXES"]
image = os.environ["IMAGE_OUTPUT"]

# Only cell outlines and macros stay visible under the marks.
view, layout = load_view(os.environ["IMAGE_DEF"], os.environ["IMAGE_LEFS"].split(), ("OUTLINE", "PR_bndry"))
top = view.cellview(0).cell
dbu = layout.dbu

marks = {
    "logic": (layout.layer(pya.LayerInfo(1001, 0, "array_logic")), 0x3070ff),
    "register": (layout.layer(pya.LayerInfo(1002, 0, "slice_registers")), 0xff3030),
    "region": (layout.layer(pya.LayerInfo(1003, 0, "array_region")), 0xffff00),
}
counts = {"logic": 0, "register": 0, "region": 0}
with open(boxes_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in marks:
            raise SystemExit(f"FAIL {boxes_file} line {number} is not '<kind> x0 y0 x1 y1': {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        if fields[0] == "region":
            shape = pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                              pya.Point(box.right, box.top), pya.Point(box.left, box.top),
                              pya.Point(box.left, box.bottom)], round(0.4 / dbu))
            top.shapes(marks["region"][0]).insert(shape)
        else:
            top.shapes(marks[fields[0]][0]).insert(box)
        counts[fields[0]] += 1
if counts["register"] == 0 or counts["region"] != 1:
    raise SystemExit(f"FAIL {boxes_file}: {counts['register']} registers and {counts['region']} region lines")

for kind, (index, colour) in marks.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{1001 + list(marks).index(kind)}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.add_missing_layers()
view.zoom_fit()
view.save_image(image, 1600, 820)
print(f"Slice picture {image}: {counts['register']} registers, {counts['logic']} other cells of the array")
