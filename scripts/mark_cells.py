#!/usr/bin/env python3
"""Draws a frame around each box of a list on an RGB or RGBA PNG: mark_cells.py IN.png BOXES OUT.png"""
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = rows[row, 0]
        line = rows[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + predictor) & 255
        image[row] = current
        previous = current
    return image.astype(numpy.uint8).reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, -1)])
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    image = read_png(sys.argv[1])
    height, width, channels = image.shape
    colour = [255, 0, 255, 255][:channels]
    boxes = [list(map(int, line.split())) for line in open(sys.argv[2]) if line.strip()]
    if not boxes:
        sys.exit(f"{sys.argv[2]}: no box")
    margin = 6
    for left, top, right, bottom in boxes:
        left, top = max(left - margin, 0), max(top - margin, 0)
        right, bottom = min(right + margin, width - 1), min(bottom + margin, height - 1)
        if left > right or top > bottom:
            sys.exit(f"box {left} {top} {right} {bottom} lies outside the {width} x {height} picture")
        for thickness in range(3):
            image[top + thickness, left:right + 1] = colour
            image[bottom - thickness, left:right + 1] = colour
            image[top:bottom + 1, left + thickness] = colour
            image[top:bottom + 1, right - thickness] = colour
    write_png(sys.argv[3], image)
    print(f"{len(boxes)} cells marked on {sys.argv[3]}")


if __name__ == "__main__":
    main()
