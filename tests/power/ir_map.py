import argparse
import csv
import math
import os
import struct
import sys
import zlib

NETS = ["VDD", "VSS"]
PANEL_WIDTH = 900            # pixels across the die
MARGIN = 12
LABEL_HEIGHT = 5 * 3 + 2 * MARGIN
EMPTY = (60, 60, 60)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 3 x 5 glyphs (m is 5 wide), one string of bits per row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "m": ["00000", "11110", "10101", "10101", "10101"],
    "u": ["000", "000", "101", "101", "111"], "x": ["000", "101", "010", "101", "000"],
    "%": ["101", "001", "010", "100", "101"], "-": ["000", "000", "111", "000", "000"],
    "o": ["000", "111", "101", "101", "111"], "t": ["010", "111", "010", "010", "011"],
}


def colour(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[channel] + part * (high[channel] - low[channel])) for channel in range(3))


def read_voltages(path, net, supply):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path} line {line} cannot be read: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path} line {line} holds a value that is not finite")
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-6:
                raise ValueError(f"{path} line {line} lies beyond the {supply} V supply: {volts} V")
            points.append((x, y, 1000.0 * drop))
    if not points:
        raise ValueError(f"{path} holds no voltage")
    return points


def rasterize(points, box, width, height):
    x0, y0, x1, y1 = box
    cells = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(int((x - x0) / (x1 - x0) * width), width - 1)
        row = min(int((y1 - y) / (y1 - y0) * height), height - 1)
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop

    # Pins lie on the cell rows only, so the empty pixels between them take their neighbours' worst drop.
    for _ in range(2):
        filled = [row[:] for row in cells]
        for row in range(height):
            for column in range(width):
                if cells[row][column] is not None:
                    continue
                around = [cells[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                          for c in range(max(column - 1, 0), min(column + 2, width)) if cells[r][c] is not None]
                if around:
                    filled[row][column] = max(around)
        cells = filled
    return cells


def draw_text(image, text, left, top, scale=3):
    offset = 0
    for char in text:
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            image[top + row * scale + dy][left + (offset + column) * scale + dx] = INK
        offset += len(glyph[0]) + 1


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a signoff output folder with ir/NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=1.2, help="volts at the power corner")
    args = parser.parse_args()

    nets = {}
    try:
        for net in NETS:
            nets[net] = read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"), net, args.supply)
    except ValueError as error:
        print(f"FAIL: {error}")
        print("IR MAP FAIL")
        return 1

    every = [point for points in nets.values() for point in points]
    box = (min(p[0] for p in every), min(p[1] for p in every), max(p[0] for p in every), max(p[1] for p in every))
    if box[2] <= box[0] or box[3] <= box[1]:
        print("FAIL: the voltages cover no area")
        print("IR MAP FAIL")
        return 1
    width = PANEL_WIDTH
    height = max(int(width * (box[3] - box[1]) / (box[2] - box[0])), 1)
    worst = max(max(p[2] for p in points) for points in nets.values())
    full_scale = worst if worst > 0.0 else 1.0

    # Both rails share one colour scale, from 0 to the worst drop of either.
    bar_width = 24
    total_width = width + 3 * MARGIN + bar_width
    panel_height = LABEL_HEIGHT + height
    image = [[BACKGROUND] * total_width for _ in range(len(NETS) * panel_height + MARGIN)]
    for index, net in enumerate(NETS):
        top = index * panel_height
        drops = [p[2] for p in nets[net]]
        draw_text(image, f"{net} {max(drops):.3f} mV", MARGIN, top + MARGIN)
        cells = rasterize(nets[net], box, width, height)
        for row in range(height):
            for column in range(width):
                value = cells[row][column]
                image[top + LABEL_HEIGHT + row][MARGIN + column] = EMPTY if value is None else colour(value / full_scale)
        print(f"{net}: {len(drops)} pins, worst drop {max(drops):.3f} mV, mean {sum(drops) / len(drops):.3f} mV")

    bar_left = width + 2 * MARGIN
    bar_top = LABEL_HEIGHT
    bar_height = len(NETS) * panel_height - LABEL_HEIGHT - 40
    for row in range(bar_height):
        shade = colour(1.0 - row / max(bar_height - 1, 1))
        for column in range(bar_width):
            image[bar_top + row][bar_left + column] = shade
    draw_text(image, f"{full_scale:.3f}", bar_left - 6, bar_top - 18, scale=2)
    draw_text(image, "0 mV", bar_left, bar_top + bar_height + 6, scale=2)

    write_png(args.png, image)
    print(f"wrote {args.png} ({total_width} x {len(image)}), scale 0 to {full_scale:.3f} mV")
    print("IR MAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
