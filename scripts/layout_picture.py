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
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))

# Write the picture
size = int(pixels)
view.save_image(out, size, size)
print(f"Picture: wrote {out} at {size} x {size} pixels")
