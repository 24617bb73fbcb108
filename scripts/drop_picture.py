import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("out")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=1.5, help="drop in percent at the top of the scale")
parser.add_argument("--width", type=float, default=436.32)
parser.add_argument("--height", type=float, default=218.16)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
arguments = parser.parse_args()

width = int(arguments.width * arguments.scale) + 1
panel = int(arguments.height * arguments.scale) + 1
gap = 8
height = 2 * panel + gap


# blue to red over the scale, magenta beyond
def colour(percent):
    level = percent / arguments.limit
    if level > 1:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 255)), (0.55, (0, 200, 0)), (0.8, (255, 220, 0)), (1.0, (255, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


pixels = [bytearray(b"\x28" * 3 * width) for _ in range(height)]
for row in range(panel, panel + gap):
    pixels[row][:] = b"\x00" * 3 * width

summary = []
for index, net in enumerate(("VDD", "VSS")):
    path = f"{arguments.ir}/{net}.voltage.csv"
    worst = {}
    lumped = []
    nodes = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"{path}: no column {field}")
        for record in reader:
            voltage = float(record["Voltage"])
            drop = arguments.supply - voltage if net == "VDD" else voltage
            percent = drop / arguments.supply * 100
            x = float(record["X location"])
            y = float(record["Y location"])
            nodes += 1
            # a hardened lane is one node, where sign-off lumps its whole current
            if record["Instance"].startswith("u_lane"):
                lumped.append((x, y, percent))
                continue
            column = min(width - 1, int(x * arguments.scale))
            row = index * (panel + gap) + min(panel - 1, int((arguments.height - y) * arguments.scale))
            if percent > worst.get((row, column), -1.0):
                worst[(row, column)] = percent
    if nodes == 0:
        raise SystemExit(f"{path}: no node")
    for (row, column), percent in worst.items():
        pixels[row][3 * column:3 * column + 3] = bytes(colour(percent))
    # the lumped lane nodes as white crosses
    for x, y, percent in lumped:
        column = int(x * arguments.scale)
        row = index * (panel + gap) + int((arguments.height - y) * arguments.scale)
        for offset in range(-6, 7):
            for r, c in ((row + offset, column), (row, column + offset)):
                if 0 <= c < width and index * (panel + gap) <= r < index * (panel + gap) + panel:
                    pixels[r][3 * c:3 * c + 3] = b"\xff\xff\xff"
    top = max(worst.values())
    summary.append(f"{net}: {nodes} nodes, worst {top:.2f}% outside the {len(lumped)} lumped lane nodes")

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("; ".join(summary))
