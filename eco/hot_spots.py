"""Usage: hot_spots.py IR_DIR OUT.txt

OUT.txt gets a line for each hot square (square NET X Y MV) and each hot cell rail
(cell NET NAME X Y MV TARGET_X TARGET_Y TARGET_MV), in um and in mV at 1.25 times the power of
the sign-off IR run in IR_DIR. The target is the square with the least drop on both rails within
REACH_UM of the cell.
"""

import sys

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
SUPPLY_V = 1.2
SCALE = 1.25
SQUARE_UM = 10.0
REACH_UM = 40.0

# drop budget over standard cells at 1.25x (mV): ring and mesh, then via stacks and Metal1 rails
GRID_MV = 2.0 + 12.0
LOCAL_MV = 4.0
SHARE = GRID_MV / (GRID_MV + LOCAL_MV)
SQUARE_LIMIT_MV = SHARE * 0.02 * SUPPLY_V * 1000.0
CELL_LIMIT_MV = SHARE * 0.015 * SUPPLY_V * 1000.0


# pin drops of a net
def read_net(folder, net):
    names, points = [], []
    path = f"{folder}/{net}.voltage.csv"
    with open(path) as csv:
        header = csv.readline().strip()
        if header != HEADER:
            sys.exit(f"hot_spots: {path} has the header '{header}'")
        for line in csv:
            fields = line.rstrip("\n").split(",")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (ValueError, IndexError):
                sys.exit(f"hot_spots: unreadable row '{line.strip()}' in {path}")
            names.append(fields[0].replace("\\", ""))
    if not points:
        sys.exit(f"hot_spots: no pins in {path}")
    points = np.array(points)
    volts = points[:, 2]
    drop = SUPPLY_V - volts if net == "VDD" else volts
    return names, points[:, 0], points[:, 1], 1000.0 * SCALE * drop


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, output = sys.argv[1:]
    nets = {net: read_net(folder, net) for net in ("VDD", "VSS")}
    columns = int(max(x.max() for _, x, _, _ in nets.values()) / SQUARE_UM) + 1
    rows = int(max(y.max() for _, _, y, _ in nets.values()) / SQUARE_UM) + 1

    # worst drop per square
    squares = {}
    for net, (_, x, y, drop) in nets.items():
        worst = np.full((rows, columns), -1.0)
        np.maximum.at(worst, ((y / SQUARE_UM).astype(int), (x / SQUARE_UM).astype(int)), drop)
        squares[net] = worst
    both = np.maximum(squares["VDD"], squares["VSS"])
    both = np.where((squares["VDD"] >= 0) & (squares["VSS"] >= 0), both, np.inf)

# hot squares
    lines = []
    for net, worst in squares.items():
        row, column = np.nonzero(worst > SQUARE_LIMIT_MV)
        for r, c in zip(row, column):
            lines.append(f"square {net} {c * SQUARE_UM:.1f} {r * SQUARE_UM:.1f} {worst[r, c]:.3f}")
        peak = np.unravel_index(np.argmax(worst), worst.shape)
        print(f"{net} worst square {worst.max():.2f} mV ({100 * worst.max() / (SUPPLY_V * 1000):.3f}%) at "
              f"{peak[1] * SQUARE_UM:.0f} {peak[0] * SQUARE_UM:.0f} um, {len(row)} over {SQUARE_LIMIT_MV:.2f} mV")

    # hot cells and their targets
    reach = int(REACH_UM / SQUARE_UM)
    for net, (names, x, y, drop) in nets.items():
        worst_cell = {}
        for index in np.nonzero(drop > CELL_LIMIT_MV)[0]:
            name = names[index]
            if name not in worst_cell or drop[index] > drop[worst_cell[name]]:
                worst_cell[name] = index
        for name, index in sorted(worst_cell.items()):
            r, c = int(y[index] / SQUARE_UM), int(x[index] / SQUARE_UM)
            window = both[max(r - reach, 0):r + reach + 1, max(c - reach, 0):c + reach + 1]
            best = np.unravel_index(np.argmin(window), window.shape)
            target_r, target_c = best[0] + max(r - reach, 0), best[1] + max(c - reach, 0)
            lines.append(f"cell {net} {name} {x[index]:.3f} {y[index]:.3f} {drop[index]:.3f} "
                         f"{(target_c + 0.5) * SQUARE_UM:.1f} {(target_r + 0.5) * SQUARE_UM:.1f} {window[best]:.3f}")
        print(f"{net} {len(worst_cell)} cells over {CELL_LIMIT_MV:.2f} mV")

    # hot spot list out
    with open(output, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"wrote {output}: {len(lines)} hot squares and cells, share {SHARE:.3f} of each limit")


if __name__ == "__main__":
    main()
