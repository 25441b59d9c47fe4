# ---------------------------------------------------------------------------
# picture.py
# Layout and congestion pictures of the top
# ---------------------------------------------------------------------------
"""Usage:
  picture.py layout DEF PNG LAYER_PROPERTIES LEF...
  picture.py congestion CSV PNG
  picture.py units CELLS PNG
The first needs the klayout module ($PYTHON_EXE); the others only Python.
CELLS is the table that cells.tcl writes.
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


# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
# Standard cells are coloured by the top-level unit they belong to; the
# slices and SRAMs are grey, and other cells dark grey.
UNITS = [
    ("u_lane_start", (230, 25, 75)),
    ("u_span_ctrl", (60, 180, 75)),
    ("u_color_out", (255, 200, 25)),
    ("u_ahb", (0, 130, 200)),
    ("u_store_port", (0, 128, 128)),
    ("g_lane[0].u_return", (245, 130, 48)),
    ("g_lane[1].u_return", (145, 30, 180)),
    ("g_lane[2].u_return", (70, 200, 240)),
    ("g_lane[3].u_return", (240, 50, 230)),
    ("u_queue", (128, 128, 0)),
    ("u_arbiter", (0, 0, 0)),
    ("u_access", (0, 0, 128)),
    ("u_flow_ctrl", (128, 0, 0)),
    ("g_pair", (150, 150, 150)),
    ("early_clk", (255, 0, 0)),
]


def units(cells_path, png_path):
    cells = [line.split() for line in open(cells_path) if line.strip()]
    if not cells:
        raise SystemExit(f"{cells_path}: no cells")
    right = max(int(c[4]) for c in cells)
    top = max(int(c[5]) for c in cells)
    width = 900
    scale = width / right
    height = int(top * scale) + 1
    grid = [[(255, 255, 255)] * width for _ in range(height)]
    for name, master, x0, y0, x1, y1 in cells:
        block = master.startswith("RM_") or master == "paint_slice"
        rgb = (215, 215, 215) if block else (90, 90, 90)
        for key, unit_rgb in UNITS:
            if not block and key in name:
                rgb = unit_rgb
                break
        for y in range(int(int(y0) * scale), min(height, max(int(int(y0) * scale) + 1, int(int(y1) * scale)))):
            line = grid[height - 1 - y]
            for x in range(int(int(x0) * scale), min(width, max(int(int(x0) * scale) + 1, int(int(x1) * scale)))):
                if block and line[x] != (255, 255, 255):
                    continue
                line[x] = rgb
    write_png(png_path, width, height, grid)
    print(f"{len(cells)} cells")


if __name__ == "__main__":
    if len(sys.argv) >= 6 and sys.argv[1] == "layout":
        layout(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 4 and sys.argv[1] == "congestion":
        congestion(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "units":
        units(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit(__doc__)
