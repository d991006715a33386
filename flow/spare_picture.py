"""Picture of a level's spare cells: the die, its macros in grey, control registers in blue and spare
clusters in red, drawn from the shapes that flow/spare_report.tcl writes."""

import struct
import sys
import zlib

COLOURS = {
    "macro": (170, 170, 170),
    "control": (60, 110, 220),
    "spare": (220, 30, 30),
}
# Spares and registers are a few microns across, so each is drawn at least this many pixels wide
SMALLEST = {"control": 2, "spare": 7}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(shapes_path, png_path, width=1600):
    shapes = []
    die = None
    with open(shapes_path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"unreadable line in {shapes_path}: {line.strip()}")
            box = [float(value) for value in fields[1:]]
            if fields[0] == "die":
                die = box
            elif fields[0] in COLOURS:
                shapes.append((fields[0], box))
            else:
                sys.exit(f"unknown shape kind {fields[0]} in {shapes_path}")
    if die is None or not shapes:
        sys.exit(f"{shapes_path} holds no die or no shapes")

    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, smallest):
        x1 = (box[0] - die[0]) * scale
        x2 = (box[2] - die[0]) * scale
        y1 = (die[3] - box[3]) * scale
        y2 = (die[3] - box[1]) * scale
        if x2 - x1 < smallest:
            middle = (x1 + x2) / 2
            x1, x2 = middle - smallest / 2, middle + smallest / 2
        if y2 - y1 < smallest:
            middle = (y1 + y2) / 2
            y1, y2 = middle - smallest / 2, middle + smallest / 2
        for y in range(max(0, int(y1)), min(height, int(y2) + 1)):
            for x in range(max(0, int(x1)), min(width, int(x2) + 1)):
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for kind in ("macro", "control", "spare"):
        for shape_kind, box in shapes:
            if shape_kind == kind:
                fill(box, COLOURS[kind], SMALLEST.get(kind, 0))
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(png_path, width, height, pixels)
    print(f"spare picture: {png_path}, {width} x {height} pixels, {len(shapes)} shapes")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_picture.py SHAPES PNG")
    main(sys.argv[1], sys.argv[2])
