"""Usage: layout_picture.py IN.png OUT.png WIDTH

Shrinks a picture written by flow/picture.tcl to WIDTH pixels by a whole factor, each output
pixel the mean of its block. Run it with $PYTHON_EXE, which has the klayout module.
"""

import struct
import sys

import klayout.lay as lay
import numpy as np


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    picture = lay.PixelBuffer.read_png(source)
    columns, rows = picture.width(), picture.height()
    factor = columns // width if width > 0 else 0
    if factor < 1 or columns % width or rows % factor:
        sys.exit(f"layout_picture: {columns} by {rows} pixels do not shrink to {width} by a whole factor")

    # the byte stream is a width and height, then one 32-bit ARGB word a pixel
    pixels = np.frombuffer(picture.to_bytes()[8:], np.uint8).reshape(rows, columns, 4)
    blocks = pixels.reshape(rows // factor, factor, width, factor, 4).astype(float)
    small = np.rint(blocks.mean(axis=(1, 3))).astype(np.uint8)

    header = struct.pack("<II", width, rows // factor)
    result = lay.PixelBuffer.from_bytes(header + small.tobytes())
    result.transparent = picture.transparent
    result.write_png(output)
    print(f"wrote {output}, {width} by {rows // factor} pixels from {columns} by {rows}")


if __name__ == "__main__":
    main()
