# Congestion picture

import csv
import struct
import sys
import zlib

source, picture = sys.argv[1], sys.argv[2]

# Read the gcells
cells = []
with open(source) as handle:
    for row in csv.DictReader(handle):
        cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not cells:
    sys.exit("congestion_map: no gcells in " + source)
pitch = min(cell[2] - cell[0] for cell in cells)
column_of = {x: index for index, x in enumerate(sorted(set(cell[0] for cell in cells)))}
row_of = {y: index for index, y in enumerate(sorted(set(cell[1] for cell in cells)))}
columns = len(column_of)
rows = len(row_of)

# Colour each gcell from blue (empty) through green and yellow to red (full)
def colour(value):
    value = max(0.0, min(value, 100.0)) / 100.0
    stops = [(0.0, (20, 20, 120)), (0.5, (40, 160, 60)), (0.8, (230, 210, 40)), (1.0, (200, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return bytes(stops[-1][1])

scale = 3
grid = [[bytes((0, 0, 0))] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in cells:
    grid[row_of[y0]][column_of[x0]] = colour(value)

# Write the PNG, north up
raw = bytearray()
for row in reversed(grid):
    line = b"".join(pixel * scale for pixel in row)
    for _ in range(scale):
        raw += b"\x00" + line

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))

# Summarize the cells that are not fully blocked
open_cells = [cell[4] for cell in cells if cell[4] < 100.0]
over = sum(1 for value in open_cells if value > 90.0)
print("congestion_map: %d gcells of %.1f um, %d not blocked, mean usage %.1f%%, %d over 90%%, wrote %s"
      % (len(cells), pitch, len(open_cells), sum(open_cells) / max(len(open_cells), 1), over, picture))
