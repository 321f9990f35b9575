#!/usr/bin/env python3
"""Draws box outlines onto a PNG that OpenROAD saved of a known area, for
marks that its offscreen drawing leaves out (highlights, rulers). Boxes come
from a text file of lines 'x0 y0 x1 y1' in um; the image covers AREA
(x0 y0 x1 y1 in um), north up. Plain zlib PNG, 8-bit RGB or RGBA, no
interlace, as save_image writes; anything else is refused."""

import argparse
import struct
import sys
import zlib


def fail(message):
    print(f"mark_boxes: {message}", file=sys.stderr)
    sys.exit(1)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace != 0:
        fail(f"{path}: depth {depth}, colour type {colour}, interlace {interlace} not handled")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pa, pb, pc = abs(guess - left), abs(guess - up), abs(guess - corner)
                predictor = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                line[index] = (line[index] + predictor) & 255
            elif kind != 0:
                fail(f"{path}: filter {kind}")
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True)
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--boxes", required=True, help="file of 'x0 y0 x1 y1' lines in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--colour", default="255,40,40")
    parser.add_argument("--line", type=int, default=2, help="outline width in pixels")
    args = parser.parse_args()

    width, height, colour, channels, rows = read_png(args.image)
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    paint = [int(value) for value in args.colour.split(",")] + [255]
    boxes = 0
    for line in open(args.boxes):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            fail(f"unparsed box line: {line.strip()}")
        bx0, by0, bx1, by1 = (float(field) for field in fields)
        left = int((bx0 - x0) * scale_x)
        right = int((bx1 - x0) * scale_x)
        top = int((y1 - by1) * scale_y)
        bottom = int((y1 - by0) * scale_y)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                edge = (row - top < args.line or bottom - row < args.line or
                        column - left < args.line or right - column < args.line)
                if edge:
                    rows[row][column * channels:(column + 1) * channels] = bytes(paint[:channels])
        boxes += 1
    if boxes == 0:
        fail(f"{args.boxes} holds no box")
    write_png(args.out, width, height, colour, rows)
    print(f"mark_boxes: {boxes} boxes onto {args.out}")


if __name__ == "__main__":
    main()
