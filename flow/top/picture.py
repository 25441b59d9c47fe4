# ---------------------------------------------------------------------------
# picture.py
# Layout and congestion pictures of the top
# ---------------------------------------------------------------------------
"""Usage:
  picture.py layout DEF PNG LAYER_PROPERTIES LEF...
  picture.py congestion CSV PNG
The first needs the klayout module ($PYTHON_EXE); the second only Python.
"""
import csv
import struct
import sys
import zlib

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Cells, macros and pins are shown; the power straps above Metal4 are hidden
# so that the macro column stays readable.
HIDDEN = {"Metal5", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Via4"}


def layout(def_path, png_path, layer_properties, lefs):
    import klayout.db as db
    import klayout.lay as lay

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if any(node.name.startswith(name) for name in HIDDEN) or any(
                f"{name}." in node.source for name in HIDDEN):
            node.visible = False
            view.set_layer_properties(layers, node)
        layers.next()
    view.zoom_fit()
    view.save_image(png_path, 1400, 1100)


# ---------------------------------------------------------------------------
# Congestion map
# ---------------------------------------------------------------------------
# Each gcell becomes a pixel block coloured from green (empty) through yellow
# to red (full); gcells at or above 100% are drawn black.
def colour(percent):
    if percent >= 100.0:
        return (0, 0, 0)
    share = max(0.0, percent) / 100.0
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (1.0 - share) * 2), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def congestion(csv_path, png_path):
    cells = []
    with open(csv_path) as table:
        for row in csv.DictReader(table):
            values = list(row.values())
            cells.append(tuple(float(v) for v in values[:5]))
    if not cells:
        raise SystemExit(f"{csv_path}: no gcells")
    step = min(c[2] - c[0] for c in cells)
    right = max(c[2] for c in cells)
    top = max(c[3] for c in cells)
    scale = max(1, int(1000 / (right / step)))
    columns = int(round(right / step))
    rows = int(round(top / step))
    grid = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    worst = 0.0
    for x0, y0, x1, y1, value in cells:
        worst = max(worst, value)
        for gx in range(int(round(x0 / step)), int(round(x1 / step))):
            for gy in range(int(round(y0 / step)), int(round(y1 / step))):
                for dy in range(scale):
                    line = grid[(rows - 1 - gy) * scale + dy]
                    for dx in range(scale):
                        line[gx * scale + dx] = colour(value)
    write_png(png_path, columns * scale, rows * scale, grid)
    print(f"{len(cells)} gcells, worst {worst:.1f}%")


if __name__ == "__main__":
    if len(sys.argv) >= 6 and sys.argv[1] == "layout":
        layout(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 4 and sys.argv[1] == "congestion":
        congestion(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit(__doc__)
