import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# 5 x 7 GLYPHS
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10101 10101", "u": "00000 00000 10001 10001 10001 10011 01101",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "/": "00001 00010 00010 00100 01000 01000 10000",
    "=": "00000 00000 11111 00000 11111 00000 00000", " ": "00000 00000 00000 00000 00000 00000 00000",
}

# Viridis at five stops
COLOURS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)


def fail(message):
    sys.exit(f"drop_picture: {message}")


def read_drops(path, net, supply):
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the voltage table's header")
        for number, row in enumerate(rows, start=2):
            try:
                instance, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            drop = supply - volts if net == "VDD" else volts
            points.append((instance.replace("\\", ""), x, y, drop * 1000.0))
    if not points:
        fail(f"{path} holds no voltages")
    return points


def read_block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"CLASS\s+BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("the LEF files describe no block")
    return sizes


def read_layout(def_path, sizes):
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{def_path} has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    blocks = []
    for name, master, x, y, orientation in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / scale, int(y) / scale
            blocks.append((name.replace("\\", ""), left, bottom, left + width, bottom + height))
    return die, blocks


def colour(values, top):
    position = np.clip(values / top, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1.0 - weight) + COLOURS[low + 1] * weight


def draw_text(image, text, left, top, scale=2, ink=(0, 0, 0)):
    for index, character in enumerate(text):
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row_index, row in enumerate(rows):
            for column_index, bit in enumerate(row):
                if bit == "1":
                    x = left + (index * 6 + column_index) * scale
                    y = top + row_index * scale
                    image[y:y + scale, x:x + scale] = ink


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws one rail's static drop over the block as a PNG.")
    parser.add_argument("voltages", help="the drop analysis' NET.voltage.csv")
    parser.add_argument("layout", help="the DEF that was analysed")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, V")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the memories")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale; default the worst drop")
    parser.add_argument("--label", default="", help="line under the title, such as the run's name")
    parser.add_argument("--pixel-um", type=float, default=0.25)
    arguments = parser.parse_args()

    points = read_drops(arguments.voltages, arguments.net, arguments.supply)
    die, blocks = read_layout(arguments.layout, read_block_sizes(arguments.lef))
    step = arguments.pixel_um
    width = int(np.ceil((die[2] - die[0]) / step))
    height = int(np.ceil((die[3] - die[1]) / step))

    # DROP RASTER
    drops = np.full((height, width), np.nan)
    block_drop = {}
    for instance, x, y, drop in points:
        block_drop[instance] = max(drop, block_drop.get(instance, drop))
        column = min(max(int((x - die[0]) / step), 0), width - 1)
        row = min(max(int((die[3] - y) / step), 0), height - 1)
        if np.isnan(drops[row, column]) or drop > drops[row, column]:
            drops[row, column] = drop
    for name, left, bottom, right, top in blocks:
        if name not in block_drop:
            fail(f"no voltage for memory {name}")
        drops[int((die[3] - top) / step):int((die[3] - bottom) / step),
              int((left - die[0]) / step):int((right - die[0]) / step)] = block_drop[name]
    for _ in range(12):
        empty = np.isnan(drops)
        if not empty.any():
            break
        padded = np.pad(drops, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            grown = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        drops[empty & np.isfinite(grown)] = grown[empty & np.isfinite(grown)]

    worst = max(points, key=lambda point: point[3])
    top = arguments.scale_mv or float(np.ceil(worst[3]))
    if top <= 0:
        fail("the colour scale has no range")

    # PICTURE
    margin, bar, header = 16, 24, 64
    canvas = np.full((header + height + margin, margin + width + margin + bar + 70, 3), 255, dtype=float)
    area = canvas[header:header + height, margin:margin + width]
    area[:] = np.where(np.isnan(drops)[..., None], 235.0, colour(np.nan_to_num(drops), top))
    for name, left, bottom, right, top_edge in blocks:
        x0, x1 = int((left - die[0]) / step), int((right - die[0]) / step) - 1
        y0, y1 = int((die[3] - top_edge) / step), int((die[3] - bottom) / step) - 1
        for thickness in range(2):
            area[y0 + thickness, x0:x1 + 1] = area[y1 - thickness, x0:x1 + 1] = 255
            area[y0:y1 + 1, x0 + thickness] = area[y0:y1 + 1, x1 - thickness] = 255
    worst_column = int((worst[1] - die[0]) / step)
    worst_row = int((die[3] - worst[2]) / step)
    for offset in range(-8, 9):
        for row, column in ((worst_row + offset, worst_column), (worst_row, worst_column + offset)):
            if 0 <= row < height and 0 <= column < width:
                area[row, column] = (255, 0, 0)

    # COLOUR SCALE
    bar_left = margin + width + margin
    levels = np.linspace(top, 0.0, height)[:, None]
    canvas[header:header + height, bar_left:bar_left + bar] = colour(np.repeat(levels, bar, axis=1), top)
    tick = next(size for size in (1, 2, 5, 10, 20, 50) if top / size <= 8)
    for value in np.arange(0.0, top + 1e-9, tick):
        row = header + int((1.0 - value / top) * (height - 1))
        canvas[row, bar_left + bar:bar_left + bar + 5] = 0
        draw_text(canvas, f"{value:g}", bar_left + bar + 8, max(row - 7, 0))
    draw_text(canvas, "mV", bar_left, header - 18)

    draw_text(canvas, f"{arguments.net} DROP, WORST {worst[3]:.1f} mV AT ({worst[1]:.1f}, {worst[2]:.1f}) um",
              margin, 8)
    draw_text(canvas, arguments.label.upper(), margin, 30)
    write_png(arguments.output, canvas, f"drawn by scripts/drop_picture.py from {arguments.voltages}")
    print(f"{arguments.output}: {arguments.net} worst {worst[3]:.2f} mV at {worst[0]} "
          f"({worst[1]:.1f}, {worst[2]:.1f}) um, scale 0 to {top:g} mV")


if __name__ == "__main__":
    main()
