# Shared by the picture scripts (layout_image.py, slice_image.py): a KLayout
# view of a DEF with its LEFs, the whole hierarchy shown, and only the
# layers whose names start with one of the given prefixes visible (cells
# without a layer name, such as macros' outlines, stay visible).
import pya


def load_view(def_file, lef_files, visible_prefixes):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1
    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
        name = info.name if info else ""
        layer.visible = name == "" or name.startswith(visible_prefixes)
    return view, layout
