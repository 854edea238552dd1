# ----------------------------------------------------------------------------
# picture.py
# PNG of the cells around an ECO, new cells marked
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--new", action="append", required=True, help="name prefix of a new cell")
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--net", action="append", default=[], help="routed net to draw")
parser.add_argument("--spare", help="name prefix of the unused spare cells, drawn apart")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, master = match.group(1), match.group(2)
    x, y, orient = int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name, master, x, y, width, height))

x0, y0, x1, y1 = args.area
scale = args.width / (x1 - x0)
height_px = int((y1 - y0) * scale)
image = [bytearray(b"\x10\x10\x18" * args.width) for _ in range(height_px)]


def fill(x, y, width, height, colour, border):
    left, right = int((x - x0) * scale), int((x + width - x0) * scale)
    top, bottom = int((y1 - y - height) * scale), int((y1 - y) * scale)
    for row in range(max(top, 0), min(bottom, height_px)):
        for column in range(max(left, 0), min(right, args.width)):
            edge = row in (top, bottom - 1) or column in (left, right - 1)
            image[row][column * 3:column * 3 + 3] = border if edge else colour


new_cells = []
for name, master, x, y, width, height in cells:
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    if any(name.startswith(prefix) for prefix in args.new):
        new_cells.append((x, y, width, height))
    elif args.spare and name.startswith(args.spare):
        fill(x, y, width, height, b"\x30\x70\x70", b"\x60\xb0\xb0")
    elif master.startswith("RM_"):
        fill(x, y, width, height, b"\x50\x80\x40", b"\x90\xd0\x70")
    elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    else:
        fill(x, y, width, height, b"\x38\x40\x70", b"\x50\x58\x90")
for x, y, width, height in new_cells:
    fill(x - 1.5, y - 1.5, width + 3.0, height + 3.0, b"\xff\x30\x30", b"\xff\xff\xff")

# Wires of the drawn nets, by layer
LAYER_COLOURS = {"Metal1": b"\xa0\xa0\xa0", "Metal2": b"\x40\xd0\xff", "Metal3": b"\xff\xe0\x40",
                 "Metal4": b"\xff\x90\x20", "Metal5": b"\xff\x40\xff"}
nets = text[text.index("\nNETS"):text.index("END NETS")]
wires = 0
for name in args.net:
    match = re.search(r"\n\s*- " + re.escape(name) + r" [^;]*;", nets)
    if not match:
        raise SystemExit(f"picture: no net {name}")
    for path in re.split(r"\b(?:ROUTED|NEW)\b", match.group(0))[1:]:
        layer = path.split()[0]
        path = re.sub(r"RECT\s*\([^)]*\)", " ", path)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", path)
        last = None
        for px, py in points:
            x = last[0] if px == "*" else int(px) / units
            y = last[1] if py == "*" else int(py) / units
            if last is not None:
                half = 0.6
                fill(min(last[0], x) - half, min(last[1], y) - half, abs(x - last[0]) + 2 * half,
                     abs(y - last[1]) + 2 * half, LAYER_COLOURS.get(layer, b"\xff\xff\xff"),
                     LAYER_COLOURS.get(layer, b"\xff\xff\xff"))
                wires += 1
            last = (x, y)

raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height_px, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    channel.write(chunk(b"IEND", b""))
print(f"picture: {len(new_cells)} marked cells and {wires} wire segments in the area, written {args.out}")
