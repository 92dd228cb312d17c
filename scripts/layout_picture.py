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
TEXT = (0, 0, 0)

# Key below the picture
KEY = [
    ("lanes", (230, 159, 0)),
    ("aligner and writer", (240, 228, 66)),
    ("ring ports", (86, 180, 233)),
    ("correlator", (0, 158, 115)),
    ("demodulator", (213, 94, 0)),
    ("assembler and queue", (204, 121, 167)),
    ("registers", (0, 114, 178)),
    ("clock, repair, flat", OTHER),
    ("sram", MACRO),
    ("keep-out", HALO),
]

# 5 x 7 glyphs of the key's letters, one string of five bits per row
GLYPHS = {
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "q": ["00000", "00000", "01101", "10011", "01111", "00001", "00001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "00110", "00100", "01000"],
    " ": ["00000"] * 7,
}


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def key_strip(width):
    """Rows of colour swatches with their labels, drawn at twice the glyph size."""
    scale = 2
    line = 10 * scale
    column = width // 2
    rows = (len(KEY) + 1) // 2
    strip = np.zeros((rows * line + 2 * scale, width, 3), dtype=np.uint8)
    strip[:, :] = BACKGROUND
    for index, (label, colour) in enumerate(KEY):
        x = (index % 2) * column + 4 * scale
        y = (index // 2) * line + 2 * scale
        strip[y:y + 7 * scale, x:x + 7 * scale] = colour
        strip[y:y + 7 * scale, x:x + scale] = TEXT
        strip[y:y + 7 * scale, x + 6 * scale:x + 7 * scale] = TEXT
        strip[y:y + scale, x:x + 7 * scale] = TEXT
        strip[y + 6 * scale:y + 7 * scale, x:x + 7 * scale] = TEXT
        x += 10 * scale
        for letter in label:
            for row, bits in enumerate(GLYPHS[letter]):
                for bit, value in enumerate(bits):
                    if value == "1":
                        top = y + row * scale
                        left = x + bit * scale
                        strip[top:top + scale, left:left + scale] = TEXT
            x += 6 * scale
    return strip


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

    image = np.concatenate([image, key_strip(width)])
    write_png(picture_path, image)
    print(f"wrote {picture_path}: {width} x {height} pixels")


main()
