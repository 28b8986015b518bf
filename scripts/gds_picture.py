# ============================================================================
# gds_picture.py
# Small picture of a level from its merged GDS
# ============================================================================

import klayout.db as db
import klayout.lay as lay

# gds_file, png_file and layers are set by klayout's -rd options. layers
# lists GDS layer and colour pairs, lowest first, for example "19 #909090".
colours = layers.split()
shown = {int(colours[index]): int(colours[index + 1].lstrip("#"), 16)
         for index in range(0, len(colours), 2)}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 0 or info.layer not in shown:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/0@1"
    node.fill_color = shown[info.layer]
    node.frame_color = shown[info.layer]
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# The kit's SRAM cells have no layout, so their frames mark where they
# stand, without names.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#202020")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
outline = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(outline.enlarged(1.0, 1.0))
width = 900
view.save_image(png_file, width, int(width * (outline.height() + 2) / (outline.width() + 2)))
