"""Draw the static IR drop of one supply net as a PNG map.

Usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V DEF OUT_PNG [PIXEL_UM]

VOLTAGE_CSV is the sign-off run's ir/NET.voltage.csv (one row per supply pin: instance, terminal,
layer, x and y in um, voltage), and DEF gives the die. Each pixel shows the worst drop of the pins in it,
from blue (no drop) to red (the worst drop of the net); pixels without pins stay dark grey.
A pixel is 1 um unless PIXEL_UM is given.
"""
import csv
import re
import struct
import sys
import zlib

def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def die_size(path):
    with open(path) as handle:
        text = handle.read(1 << 20)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"ir_map: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    part = position - low
    return [round(a + (b - a) * part) for a, b in zip(stops[low], stops[high])]


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    path, net, supply, def_path, out = sys.argv[1:6]
    pixel_um = float(sys.argv[6]) if len(sys.argv) == 7 else 1.0
    supply = float(supply)
    width_um, height_um = die_size(def_path)
    ground = net.upper().startswith("VSS")
    columns = int(width_um / pixel_um) + 1
    lines = int(height_um / pixel_um) + 1
    worst = [[None] * columns for _ in range(lines)]

    pins = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            column, line = int(x / pixel_um), int(y / pixel_um)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"ir_map: pin at {x}, {y} um lies outside the {width_um} x {height_um} um die")
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            pins += 1
    if pins == 0:
        sys.exit(f"ir_map: no pins in {path}")

    highest = max(drop for line in worst for drop in line if drop is not None)
    peak_line, peak_column = next((line, column) for line in range(lines) for column in range(columns)
                                  if worst[line][column] == highest)
    rows = []
    for line in reversed(worst):
        row = []
        for drop in line:
            row.extend((40, 40, 40) if drop is None else colour(drop / highest if highest > 0 else 0.0))
        rows.append(row)

    # WORST POINT
    # A white cross of 7 pixels a side marks the pixel of the worst drop.
    for offset in range(-7, 8):
        for line, column in ((peak_line, peak_column + offset), (peak_line + offset, peak_column)):
            if 0 <= line < lines and 0 <= column < columns:
                rows[lines - 1 - line][3 * column:3 * column + 3] = [255, 255, 255]
    write_png(out, columns, lines, rows)
    print(f"{net}: {pins} pins, worst drop {highest * 1000:.2f} mV ({100 * highest / supply:.3f}% of "
          f"{supply} V) at {peak_column * pixel_um:.1f}, {peak_line * pixel_um:.1f} um (marked), map {columns} x {lines} pixels of {pixel_um} um in {out}")


if __name__ == "__main__":
    main()
