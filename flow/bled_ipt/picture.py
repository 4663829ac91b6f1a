"""Render the shapes written by picture.tcl into a small PNG with KLayout.

A global-route congestion report, given as a fourth argument, adds each overflowing cell of
the routing grid as a magenta square of 3 um, so that single cells stay visible.
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Drawing order, colour and fill of each kind
STYLES = [
    ("die", 0x202020, None),
    ("bank", 0x5577aa, 0x233a5c),
    ("fence", 0xd0a040, None),
    ("blockage", 0x806060, None),
    ("logic", 0x60c060, 0x60c060),
    ("buffer", 0xe0e060, 0xe0e060),
    ("register", 0xe06060, 0xe06060),
    ("pin", 0xffffff, 0xffffff),
    ("overflow", 0xff00ff, 0xff00ff),
]


def overflow_boxes(report_path):
    boxes = []
    with open(report_path) as report:
        for line in report:
            if line.strip().startswith("bbox = "):
                numbers = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", line)
                left, bottom, right, top_edge = (float(value) for value in numbers[:4])
                x = (left + right) / 2.0
                y = (bottom + top_edge) / 2.0
                boxes.append(kdb.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    return boxes


def main(shapes_path, png_path, width, report_path=None):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bled_ipt")
    layers = {}
    for index, (kind, _, _) in enumerate(STYLES):
        layers[kind] = layout.layer(index + 1, 0, kind)
    with open(shapes_path) as shapes:
        for line in shapes:
            kind, *box = line.split()
            if kind not in layers:
                raise SystemExit(f"picture: unknown kind {kind}")
            left, bottom, right, top_edge = (float(value) for value in box)
            top.shapes(layers[kind]).insert(kdb.DBox(left, bottom, right, top_edge))
    if report_path:
        for box in overflow_boxes(report_path):
            top.shapes(layers["overflow"]).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, frame, fill in STYLES:
        node = klay.LayerPropertiesNode()
        node.source = f"{STYLES.index((kind, frame, fill)) + 1}/0"
        node.frame_color = frame
        node.width = 1
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = next(line for line in open(shapes_path) if line.startswith("die ")).split()[1:]
    aspect = (float(die[3]) - float(die[1])) / (float(die[2]) - float(die[0]))
    view.save_image(png_path, width, int(round(width * aspect)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1260,
         sys.argv[4] if len(sys.argv) > 4 else None)
