import pya

layout = pya.Layout()
options = pya.LoadLayoutOptions()
options.lefdef_config.produce_lef_pins = True
layout.read(lef, options)

rows = []
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith((".PIN", ".LABEL")):
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                rows.append(f"label {cell.name} {info.name} {shape.text.string} {shape.text.x} {shape.text.y}")
            else:
                box = shape.bbox()
                rows.append(f"shape {cell.name} {info.name} {box.left} {box.bottom} {box.right} {box.top}")
if not rows:
    raise RuntimeError(f"{lef}: no pin read")

with open(out, "w") as handle:
    handle.write("\n".join(sorted(rows)) + "\n")
