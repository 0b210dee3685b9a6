# Layout picture

import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide fill and the power grid's top layer, which would cover the cells and signal wiring
# A close-up of a window (-rd box=x1,y1,x2,y2 in um) keeps the top metals, to show the supply.
window = globals().get("box", "")
hidden = ("filler", "nofill", "Passiv") if window else ("TopMetal2", "TopMetal1", "filler", "nofill", "Passiv")
for layer in view.each_layer():
    if any(name.lower() in layer.name.lower() for name in hidden):
        layer.visible = False
view.zoom_fit()

# Outline the cells listed in a file, one box a line in um (-rd marks=FILE), and look at the square window of
# -rd mark_window um that holds most of them, unless a box is given
mark_file = globals().get("marks", "")
if mark_file:
    boxes = []
    for line in open(mark_file):
        fields = line.split()
        if len(fields) == 4:
            boxes.append(pya.DBox(*(float(value) for value in fields)))
    if not boxes:
        raise RuntimeError(f"no boxes in {mark_file}")
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    for mark in boxes:
        top.shapes(marker).insert(mark)
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.frame_color = 0xFF0000
    properties.fill_color = 0xFF0000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    if not window:
        size_um = float(globals().get("mark_window", "150"))
        centres = [mark.center() for mark in boxes]
        best = max(centres, key=lambda c: sum(1 for o in centres
                                              if abs(o.x - c.x) < size_um / 2 and abs(o.y - c.y) < size_um / 2))
        window = f"{best.x - size_um / 2},{best.y - size_um / 2},{best.x + size_um / 2},{best.y + size_um / 2}"
        inside = sum(1 for o in centres if abs(o.x - best.x) < size_um / 2 and abs(o.y - best.y) < size_um / 2)
        print(f"Picture: window {window} um holds {inside} of the {len(boxes)} outlined cells")

if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))

# Write the picture
size = int(pixels)
view.save_image(out, size, size)
print(f"Picture: wrote {out} at {size} x {size} pixels")
