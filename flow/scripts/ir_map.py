#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop map of one rail
# ============================================================================
import argparse
import array
import math
import os
import struct
import sys
import zlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Low to high drop
RAMP = [
    (0.00, (0, 0, 140)),
    (0.20, (0, 60, 255)),
    (0.40, (0, 220, 255)),
    (0.60, (80, 230, 60)),
    (0.80, (255, 220, 0)),
    (1.00, (220, 0, 0)),
]
EMPTY  = (216, 216, 216)
PAPER  = (255, 255, 255)
MARKER = (0, 0, 0)
HALO   = (255, 255, 255)

BAR_GAP    = 4
BAR_HEIGHT = 12
CROSS_ARM  = 6
FILL_UM    = 1.5


def fail(message):
    print(f"ir_map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def write_png(path, width, height, pixels, notes):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    stride = 3 * width
    raw = b"".join(b"\x00" + pixels[row * stride:(row + 1) * stride] for row in range(height))
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                    for key, value in notes)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(text)
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Static IR drop map of one rail")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("csv")
parser.add_argument("png")
options = parser.parse_args()

if options.width < 16:
    fail(f"width {options.width} px is too small")
if not os.path.isdir(os.path.dirname(options.png) or "."):
    fail(f"no folder for {options.png}")

# ----------------------------------------------------------------------------
# Voltage file
# ----------------------------------------------------------------------------

xs = array.array("d")
ys = array.array("d")
drops = array.array("d")
worst = None

try:
    handle = open(options.csv, encoding="ascii")
except OSError as error:
    fail(f"cannot read {options.csv}: {error.strerror}")

with handle:
    header = handle.readline().rstrip("\r\n")
    if header == "":
        fail(f"{options.csv} is empty")
    if header != HEADER:
        fail(f"{options.csv} line 1 is not the voltage header: '{header}'")

    # Split from the right, so that a comma in an instance name stays in it
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\r\n").rsplit(",", 5)
        try:
            if len(fields) != 6 or fields[0] == "":
                raise ValueError
            x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise ValueError
        except ValueError:
            fail(f"{options.csv} line {number} is not a pin voltage: '{line.rstrip()}'")
        if fields[1] != options.net:
            fail(f"{options.csv} line {number} is terminal {fields[1]} on a {options.net} map")

        drop = options.supply - voltage if options.net == "VDD" else voltage
        xs.append(x)
        ys.append(y)
        drops.append(drop)
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0], x, y)

if not drops:
    fail(f"{options.csv} holds no pins")

# ----------------------------------------------------------------------------
# Binning
# ----------------------------------------------------------------------------

# The map spans the pins, so the core margin is left out
x_low, x_high = min(xs), max(xs)
y_low, y_high = min(ys), max(ys)
span = max(x_high - x_low, 1e-3)
width = options.width
pixel_um = span / width
map_height = max(1, math.ceil((y_high - y_low) / pixel_um))

worst_in_pixel = [None] * (width * map_height)
for x, y, drop in zip(xs, ys, drops):
    column = min(int((x - x_low) / pixel_um), width - 1)
    row = map_height - 1 - min(int((y - y_low) / pixel_um), map_height - 1)
    index = row * width + column
    if worst_in_pixel[index] is None or drop > worst_in_pixel[index]:
        worst_in_pixel[index] = drop

# A pixel with no pin takes the worst pin within FILL_UM, so that sparse
# rows do not show as speckle. Macros and tiles stay grey.
reach = round(FILL_UM / pixel_um)
if reach > 0:
    across = [None] * len(worst_in_pixel)
    for row in range(map_height):
        base = row * width
        for column in range(width):
            first, last = max(0, column - reach), min(width, column + reach + 1)
            window = worst_in_pixel[base + first:base + last]
            near = [value for value in window if value is not None]
            across[base + column] = max(near) if near else None
    for index, value in enumerate(worst_in_pixel):
        if value is not None:
            continue
        row, column = divmod(index, width)
        near = [across[other * width + column]
                for other in range(max(0, row - reach), min(map_height, row + reach + 1))
                if across[other * width + column] is not None]
        if near:
            worst_in_pixel[index] = max(near)

drop_low, drop_high = min(drops), max(drops)
drop_range = drop_high - drop_low

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

height = map_height + BAR_GAP + BAR_HEIGHT
pixels = bytearray(bytes(PAPER) * (width * height))

for index, drop in enumerate(worst_in_pixel):
    rgb = EMPTY if drop is None else colour((drop - drop_low) / drop_range if drop_range else 1.0)
    pixels[3 * index:3 * index + 3] = bytes(rgb)

for column in range(width):
    rgb = bytes(colour(column / (width - 1)))
    for row in range(map_height + BAR_GAP, height):
        offset = 3 * (row * width + column)
        pixels[offset:offset + 3] = rgb

# Worst pin
worst_drop, worst_instance, worst_x, worst_y = worst
worst_column = min(int((worst_x - x_low) / pixel_um), width - 1)
worst_row = map_height - 1 - min(int((worst_y - y_low) / pixel_um), map_height - 1)
for rgb, side in ((HALO, 1), (MARKER, 0)):
    for step in range(-CROSS_ARM - side, CROSS_ARM + side + 1):
        for offset in range(-side, side + 1):
            for column, row in ((worst_column + step, worst_row + offset),
                                (worst_column + offset, worst_row + step)):
                if 0 <= column < width and 0 <= row < map_height:
                    index = 3 * (row * width + column)
                    pixels[index:index + 3] = bytes(rgb)

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

formula = f"{options.supply:.2f} V - voltage" if options.net == "VDD" else "voltage"
scale = (f"{1e3 * drop_low:.2f} mV (left end of the bar) to "
         f"{1e3 * drop_high:.2f} mV (right end), {100 * drop_high / options.supply:.2f}% of "
         f"{options.supply:.2f} V")
lines = [
    f"picture     {os.path.basename(options.png)}, written by flow/scripts/ir_map.py",
    f"source      {shown(options.csv)}",
    f"net         {options.net}, drop = {formula}",
    f"pins        {len(drops)}",
    f"extent      x {x_low:.3f} to {x_high:.3f} um, y {y_low:.3f} to {y_high:.3f} um",
    f"pixels      {width} x {map_height} of {pixel_um:.3f} um, each the worst pin inside it",
    f"scale       {scale}",
    f"worst       {1e3 * worst_drop:.2f} mV at {worst_instance} ({worst_x:.3f}, {worst_y:.3f}),"
    " black cross on white",
    f"grey        no pin within {FILL_UM} um (macros, tiles, margins)",
]

write_png(options.png, width, height, bytes(pixels),
          [("Software", "flow/scripts/ir_map.py"),
           ("Comment", f"{options.net} drop from {shown(options.csv)}, {scale}")])
sidecar = os.path.splitext(options.png)[0] + ".txt"
with open(sidecar, "w", encoding="ascii") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
