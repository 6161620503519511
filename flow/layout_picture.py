# picture of a GDS with the kit's layer colours: klayout -b -r layout_picture.py -rd gds=FILE -rd image=FILE
import os
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))

# fill and the base layers hide the routing at this scale
hidden = ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD", "Substrate", "EXTBlock", "TEXT", "filler", "nofill", "Recog", "prBoundary")
for layer in view.each_layer():
    if layer.source_datatype != 0 or any(layer.name.startswith(name) for name in hidden):
        layer.visible = False
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, int(width) if "width" in globals() else 900, int(height) if "height" in globals() else 640)
