# ---------------------------------------------------------------------------
# picture.py
# Placed slice picture, cells coloured by unit
# ---------------------------------------------------------------------------
import os
import struct
import zlib

from openroad import Design, Tech

# Scan flops are drawn in a darker shade of their unit's colour, other units
# (clock gates, port buffers, repair buffers at the top level) in grey.
COLOURS = {
    "u_sweep": (230, 80, 60),
    "u_perspective": (60, 120, 230),
    "u_interp": (60, 180, 80),
    "u_stepper": (230, 170, 40),
    "u_ramp_port": (160, 60, 200),
    "u_context0": (40, 190, 190),
    "u_context1": (20, 140, 140),
    "u_spread": (120, 120, 0),
}
OTHER = (150, 150, 150)
WIDTH = 900


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULTS_DIR"], os.environ["PICTURE_SOURCE"] + ".odb"))
block = design.getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_fill") or not inst.isPlaced():
        continue
    colour = COLOURS.get(inst.getName().split("/")[0], OTHER)
    if master.startswith("sg13g2_sdf"):
        colour = tuple(int(0.6 * value) for value in colour)
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(WIDTH, x1)):
            row[x] = colour

# ---------------------------------------------------------------------------
# Signal pins and outline
# ---------------------------------------------------------------------------
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            y = height - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
            x = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
            for dx in range(8):
                if 0 <= y < height and x - dx >= 0:
                    pixels[y][x - dx] = (0, 0, 0)

for x in range(WIDTH):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for row in pixels:
    row[0] = row[WIDTH - 1] = (0, 0, 0)

write_png(os.environ["PICTURE"], pixels)
print(f"wrote {os.environ['PICTURE']}, {WIDTH} x {height} pixels")
