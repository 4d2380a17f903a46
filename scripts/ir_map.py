"""Draw the static drop of a sign-off IR run as a PNG map.

Usage: ir_map.py IR_DIR SUPPLY_V OUT.png [BIN_UM]

IR_DIR holds VDD.voltage.csv and VSS.voltage.csv as the sign-off command writes them (one row
per cell supply pin). Each panel bins the pins into squares of BIN_UM (default 10 um) and
colours each square by its worst drop (VDD: supply less the pin voltage; VSS: the pin voltage)
in percent of SUPPLY_V, on one scale from 0 to the worst pin of both nets. Squares without a
pin stay grey. Under each panel the net name and its worst drop are written, and a colour bar
with its end values sits at the right. A missing file, a wrong header or an unreadable row
stops the script with an error.
"""

import struct
import sys
import zlib

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# 3x5 glyphs
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"], "a": ["000", "111", "011", "101", "111"],
    "x": ["000", "000", "101", "010", "101"],
}


# pin voltages of a net
def read_pins(path):
    points = []
    with open(path) as csv:
        header = csv.readline().strip()
        if header != HEADER:
            sys.exit(f"ir_map: {path} has the header '{header}'")
        for line in csv:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                sys.exit(f"ir_map: unreadable row '{line.strip()}' in {path}")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                sys.exit(f"ir_map: unreadable row '{line.strip()}' in {path}")
    if not points:
        sys.exit(f"ir_map: no pins in {path}")
    return np.array(points)


def colour(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = np.array([[40, 40, 160], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 30]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


# glyph text
def text(image, x, y, string, scale=3):
    for character in string:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


# PNG writer
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    folder, supply, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    bin_um = float(sys.argv[4]) if len(sys.argv) == 5 else 10.0
    nets = {}
    for net in ("VDD", "VSS"):
        pins = read_pins(f"{folder}/{net}.voltage.csv")
        drop = supply - pins[:, 2] if net == "VDD" else pins[:, 2]
        nets[net] = (pins[:, 0], pins[:, 1], 100.0 * drop / supply)
    # common grid and scale
    x_max = max(values[0].max() for values in nets.values())
    y_max = max(values[1].max() for values in nets.values())
    columns, rows = int(x_max / bin_um) + 1, int(y_max / bin_um) + 1
    scale_max = max(values[2].max() for values in nets.values())
    if scale_max <= 0:
        sys.exit("ir_map: no drop on either net")

    # image layout
    margin, label_height, bar_width = 10, 30, 60
    panel_width = columns
    width = 2 * panel_width + 3 * margin + bar_width + 40
    height = rows + 2 * margin + label_height
    image = np.full((height, width, 3), 255, np.uint8)
    # one panel per net
    for index, (net, (x, y, pct)) in enumerate(nets.items()):
        worst = np.full((rows, columns), -1.0)
        np.maximum.at(worst, ((y / bin_um).astype(int), (x / bin_um).astype(int)), pct)
        panel = np.where((worst >= 0)[..., None], colour(worst / scale_max), np.uint8(200))
        left = margin + index * (panel_width + margin)
        image[margin:margin + rows, left:left + panel_width] = panel[::-1]
        text(image, left, margin + rows + 8, f"{net} max {pct.max():.2f}%")
    # colour bar
    bar_left = 2 * panel_width + 3 * margin
    ramp = colour(np.linspace(1.0, 0.0, rows))[:, None, :]
    image[margin:margin + rows, bar_left:bar_left + 20] = ramp
    text(image, bar_left + 24, margin, f"{scale_max:.2f}%", 2)
    text(image, bar_left + 24, margin + rows - 10, "0%", 2)
    write_png(output, image)
    for net, (x, y, pct) in nets.items():
        print(f"{net}: {len(pct)} pins, worst drop {pct.max():.3f}% of {supply} V")
    print(f"wrote {output}, {bin_um} um a pixel")


if __name__ == "__main__":
    main()
