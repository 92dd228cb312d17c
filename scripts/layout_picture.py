# ---------------------------------------------------------------------------
# layout_picture.py : placement picture of a database, cells by unit
# ---------------------------------------------------------------------------
# openroad -python scripts/layout_picture.py DATABASE PICTURE.png [WIDTH]

import struct
import sys
import zlib

import numpy as np
import odb

# Unit colours
UNITS = [
    ("g_lane", (230, 159, 0)),
    ("u_lane_align", (240, 228, 66)),
    ("u_sample_writer", (240, 228, 66)),
    ("g_ring", (86, 180, 233)),
    ("u_sync_corr", (0, 158, 115)),
    ("u_burst_demod", (213, 94, 0)),
    ("u_frame_asm", (204, 121, 167)),
    ("u_out_queue", (204, 121, 167)),
    ("u_regs", (0, 114, 178)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
HALO = (225, 225, 225)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 700

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))

    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(rect, colour):
        x0 = int((rect.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((rect.xMax() - die.xMin()) * scale))
        y0 = int((rect.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((rect.yMax() - die.yMin()) * scale))
        image[height - y1:height - y0, x0:x1] = colour

    # Keep-outs first, then cells, then macros on top
    for blockage in block.getBlockages():
        box(blockage.getBBox(), HALO)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box(inst.getBBox(), unit_colour(inst.getName()))

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box(inst.getBBox(), MACRO)

    write_png(picture_path, image)
    print(f"wrote {picture_path}: {width} x {height} pixels")


main()
