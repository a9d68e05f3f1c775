#!/usr/bin/env python3
# Usage: ir_map.py --csv VDD.voltage.csv --net VDD --supply 0.70 --def FILE.def --out VDD_ir.png
#                  [--report VDD_hotspots.txt] [--limit-pct 2.4]
import argparse
import math
import re
import struct
import sys
import zlib

MACRO = "fakeram7_64x256"
MACRO_SIZE = (33.25, 46.8)
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_SIZE = 20.0
PIN_ROW_DISTANCE = 6.0
CLOCK_RADIUS = 5.0
CLOCK_DENSE = 3.0  # times the count that an even spread over the die would give
HOT_FRACTION = 0.9
MAX_CLUSTERS = 8

COLUMN_NAMES = {
    "x": ("x", "x location", "x_location", "xloc", "x coordinate"),
    "y": ("y", "y location", "y_location", "yloc", "y coordinate"),
    "layer": ("layer", "layer name", "metal"),
    "voltage": ("voltage", "v", "volt", "node voltage"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_rank(name):
    match = re.fullmatch(r"[A-Za-z]+(\d+)", name)
    return int(match.group(1)) if match else 99


# DEF
def read_def(path):
    units = None
    die = None
    macros = []
    clock_buffers = []
    statement = ""
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                continue
            name, master = tokens[1], tokens[2]
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(tokens))
            if master == MACRO:
                if not placed:
                    fail(f"macro {name} is not placed in {path}")
                macros.append((name, int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif placed and re.match(r"(clkbuf|cts)", name, re.IGNORECASE):
                clock_buffers.append((int(placed.group(1)), int(placed.group(2))))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not macros:
        fail(f"no {MACRO} in the COMPONENTS of {path}")

    die = tuple(value / units for value in die)
    width, height = MACRO_SIZE
    placed_macros = []
    for name, x, y, orient in macros:
        # The LEF pins sit on the west edge, so a mirrored (FN, S) macro has them on its east edge.
        if orient in ("N", "FS"):
            pin_side = "west"
        elif orient in ("FN", "S"):
            pin_side = "east"
        else:
            fail(f"macro {name} has orientation {orient}, only N, S, FN and FS are handled")
        left, bottom = x / units, y / units
        box = (left, bottom, left + width, bottom + height)
        array = re.search(r"array(\d+)", name)
        placed_macros.append({"name": name, "box": box, "pin_side": pin_side,
                              "array": int(array.group(1)) if array else None})
    clock_points = [(x / units, y / units) for x, y in clock_buffers]
    return units, die, placed_macros, clock_points


# VOLTAGE CSV
def find_columns(header):
    names = [name.strip().lower() for name in header]
    columns = {}
    unit = None
    for index, name in enumerate(names):
        bare = re.sub(r"\s*[\(\[](um|micron|microns|dbu|v)[\)\]]\s*$", "", name)
        bare = re.sub(r"[_ ](um|dbu)$", "", bare)
        for key, choices in COLUMN_NAMES.items():
            if bare in choices and key not in columns:
                columns[key] = index
                if key in ("x", "y"):
                    if "dbu" in name:
                        unit = "DBU"
                    elif re.search(r"um|micron", name[len(bare):]):
                        unit = "um"
    missing = [key for key in COLUMN_NAMES if key not in columns]
    if missing:
        fail(f"unknown header {','.join(header)!r}: no column for {', '.join(missing)}")
    return columns, unit


def read_voltages(path, die, units):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    # A cut-off file usually ends inside its last line, whose number may still parse.
    if not text.endswith("\n"):
        fail(f"{path} does not end with a line end, so it may be truncated")
    lines = text.splitlines()
    header = lines[0].split(",")
    columns, unit = find_columns(header)

    points = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header has {len(header)}: {line!r}")
        try:
            x = float(fields[columns["x"]])
            y = float(fields[columns["y"]])
            voltage = float(fields[columns["voltage"]])
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line!r}")
        layer = fields[columns["layer"]].strip()
        if not layer or not all(math.isfinite(value) for value in (x, y, voltage)):
            fail(f"{path} line {number} is not parsed: {line!r}")
        points.append((x, y, layer, voltage))
    if not points:
        fail(f"{path} holds a header and no points")

    # Units follow the header when it names them, else whichever of um and DBU puts every point on the die.
    width, height = die[2], die[3]
    largest_x = max(abs(point[0]) for point in points)
    largest_y = max(abs(point[1]) for point in points)
    if unit is None:
        if largest_x <= width + 1 and largest_y <= height + 1:
            unit = "um"
        elif largest_x <= (width + 1) * units and largest_y <= (height + 1) * units:
            unit = "DBU"
        else:
            fail(f"points in {path} reach ({largest_x}, {largest_y}), beyond the die in um and in DBU")
    if unit == "DBU":
        points = [(x / units, y / units, layer, voltage) for x, y, layer, voltage in points]
    for x, y, layer, voltage in points:
        if not (die[0] - 1 <= x <= width + 1 and die[1] - 1 <= y <= height + 1):
            fail(f"point ({x:.3f}, {y:.3f}) um on {layer} lies outside the die")
    return points, unit


# REGIONS
def region_name(x, y, macros, clock_points, clock_threshold):
    name = None
    for macro in macros:
        left, bottom, right, top = macro["box"]
        edge = left if macro["pin_side"] == "west" else right
        across = abs(x - edge)
        along = max(bottom - y, 0.0, y - top)
        if math.hypot(across, along) <= PIN_ROW_DISTANCE:
            name = f"macro pin row of {macro['name']}"
            break
    if name is None:
        for macro in macros:
            left, bottom, right, top = macro["box"]
            if left <= x <= right and bottom <= y <= top:
                name = f"over macro {macro['name']}"
                break
    if name is None:
        name = channel_name(x, y, macros)

    nearby = sum(1 for cx, cy in clock_points if math.hypot(cx - x, cy - y) <= CLOCK_RADIUS)
    if clock_points and nearby >= clock_threshold:
        name = f"clock leaf cluster ({nearby} clock buffers within {CLOCK_RADIUS:g} um) in {name}"
    return name


def channel_name(x, y, macros):
    middle = sum((macro["box"][1] + macro["box"][3]) / 2 for macro in macros) / len(macros)
    south = [macro for macro in macros if (macro["box"][1] + macro["box"][3]) / 2 < middle]
    north = [macro for macro in macros if macro not in south]

    # Pair channel between the two macros of one array, within their height
    arrays = {}
    for macro in macros:
        arrays.setdefault(macro["array"], []).append(macro)
    for array, pair in sorted(arrays.items(), key=lambda item: str(item[0])):
        if array is None or len(pair) != 2:
            continue
        first, second = sorted(pair, key=lambda macro: macro["box"][0])
        bottom = min(first["box"][1], second["box"][1])
        top = max(first["box"][3], second["box"][3])
        if first["box"][2] < x < second["box"][0] and bottom <= y <= top:
            return f"pair channel of array {array}"

    if x < min(macro["box"][0] for macro in macros):
        return "west margin"
    if x > max(macro["box"][2] for macro in macros):
        return "east margin"
    if south and north and max(m["box"][3] for m in south) < y < min(m["box"][1] for m in north):
        return "central channel (crossbar)"
    row = north if y >= middle else south
    side = "north" if row is north else "south"
    if row and min(m["box"][1] for m in row) <= y <= max(m["box"][3] for m in row):
        return f"{side} row, between arrays"
    return f"{side} edge"


# MAP
def bin_points(points, die, is_ground, supply):
    columns = int(math.ceil(die[2] - die[0]))
    rows = int(math.ceil(die[3] - die[1]))
    bins = {}
    for x, y, layer, voltage in points:
        drop = voltage if is_ground else supply - voltage
        column = min(max(int(x - die[0]), 0), columns - 1)
        row = min(max(int(y - die[1]), 0), rows - 1)
        key = (column, row)
        rank = layer_rank(layer)
        held = bins.get(key)
        if held is None or rank < held[0] or (rank == held[0] and drop > held[1]):
            bins[key] = (rank, drop, x, y, layer)
    return bins, columns, rows


def colour(fraction):
    stops = [(0, 0, 160), (0, 160, 255), (0, 200, 80), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def draw(path, bins, columns, rows, die, macros, scale_top, limit, scale):
    margin = 10
    bar_width = 30
    map_width, map_height = columns * scale, rows * scale
    width = margin + map_width + 2 * margin + bar_width + margin
    height = margin + map_height + margin
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * width + max(x0, 0)) * 3
            end = (y * width + min(x1, width)) * 3
            if end > start:
                pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    def to_pixel(x, y):
        return margin + round((x - die[0]) * scale), margin + map_height - round((y - die[1]) * scale)

    def outline(box, rgb, thickness=2):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        fill(x0, y0, x1, y0 + thickness, rgb)
        fill(x0, y1 - thickness, x1, y1, rgb)
        fill(x0, y0, x0 + thickness, y1, rgb)
        fill(x1 - thickness, y0, x1, y1, rgb)

    # Drop
    fill(margin, margin, margin + map_width, margin + map_height, (200, 200, 200))
    for (column, row), held in bins.items():
        x0 = margin + column * scale
        y0 = margin + map_height - (row + 1) * scale
        fill(x0, y0, x0 + scale, y0 + scale, colour(held[1] / scale_top))

    # Macros and bumps
    outline(die, (0, 0, 0), 1)
    for macro in macros:
        outline(macro["box"], (0, 0, 0))
    column = 0
    while BUMP_OFFSET + BUMP_PITCH * column < die[2]:
        row = 0
        while BUMP_OFFSET + BUMP_PITCH * row < die[3]:
            x = BUMP_OFFSET + BUMP_PITCH * column
            y = BUMP_OFFSET + BUMP_PITCH * row
            half = BUMP_SIZE / 2
            rgb = (255, 255, 255) if column % 2 == 0 else (90, 90, 90)
            outline((x - half, y - half, x + half, y + half), rgb)
            row += 1
        column += 1

    # Scale bar from zero at the bottom to the top of the scale, with the limit as a black bar
    blocks = 20
    bar_left = margin + map_width + 2 * margin
    for block in range(blocks):
        top = margin + round(map_height * block / blocks)
        bottom = margin + round(map_height * (block + 1) / blocks)
        fill(bar_left, top, bar_left + bar_width, bottom, colour((blocks - block - 0.5) / blocks))
    limit_y = margin + map_height - round(map_height * min(limit / scale_top, 1.0))
    fill(bar_left - 6, limit_y - 1, bar_left + bar_width + 6, limit_y + 2, (0, 0, 0))
    write_png(path, pixels, width, height)


# HOT SPOTS
def clusters(bins):
    drops = [held[1] for held in bins.values()]
    low, high = min(drops), max(drops)
    threshold = low + HOT_FRACTION * (high - low)
    hot = {key for key, held in bins.items() if held[1] >= threshold}
    groups = []
    while hot:
        seed = hot.pop()
        members = [seed]
        stack = [seed]
        while stack:
            column, row = stack.pop()
            # Two bins of reach so that a gap of one empty bin does not split a cluster
            for dc in range(-2, 3):
                for dr in range(-2, 3):
                    neighbour = (column + dc, row + dr)
                    if neighbour in hot:
                        hot.remove(neighbour)
                        members.append(neighbour)
                        stack.append(neighbour)
        groups.append(members)
    groups.sort(key=lambda members: -max(bins[key][1] for key in members))
    return groups, threshold


def main():
    parser = argparse.ArgumentParser(description="IR drop heat map and hot spots from a voltage CSV")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    args = parser.parse_args()
    if args.supply <= 0:
        fail("--supply must be positive")

    units, die, macros, clock_points = read_def(args.def_path)
    points, unit = read_voltages(args.csv, die, units)
    is_ground = re.match(r"(VSS|GND|GROUND)", args.net, re.IGNORECASE) is not None

    # A power net reads near the supply and a ground net near zero, which catches a swapped --net.
    mean = sum(point[3] for point in points) / len(points)
    if is_ground != (mean < args.supply / 2):
        kind = "ground" if is_ground else "power"
        fail(f"{args.net} is taken as a {kind} net, but its mean voltage is {mean:.4f} V")

    layers = {}
    for x, y, layer, voltage in points:
        drop = voltage if is_ground else args.supply - voltage
        held = layers.setdefault(layer, [0, drop, x, y])
        held[0] += 1
        if drop > held[1]:
            held[1:] = [drop, x, y]
    if not any(layer_rank(layer) <= 2 for layer in layers):
        fail(f"no point of {args.csv} lies on the standard-cell rails (M1, M2); layers: {', '.join(sorted(layers))}")

    bins, columns, rows = bin_points(points, die, is_ground, args.supply)
    worst_layer = max(layers, key=lambda layer: layers[layer][1])
    worst = layers[worst_layer]
    limit = args.supply * args.limit_pct / 100
    scale_top = max(worst[1], limit)
    draw(args.out, bins, columns, rows, die, macros, scale_top, limit, args.scale)

    def figure(drop):
        return f"{drop * 1000:7.2f} mV {100 * drop / args.supply:5.2f} %"

    lines = [
        f"net {args.net} ({'ground' if is_ground else 'power'}), supply {args.supply:g} V, "
        f"{len(points)} points read in {unit}",
        f"worst drop {figure(worst[1])} at ({worst[2]:.3f}, {worst[3]:.3f}) um on {worst_layer}",
        f"limit {figure(limit)}: {'EXCEEDED' if worst[1] > limit else 'met'}",
        f"map scale 0 to {scale_top * 1000:.2f} mV, {len(bins)} bins of 1 um",
        "",
        "layer  points   worst drop",
    ]
    for layer in sorted(layers, key=layer_rank):
        count, drop, x, y = layers[layer]
        lines.append(f"{layer:<6} {count:7d}  {figure(drop)}  at ({x:.3f}, {y:.3f}) um")

    groups, threshold = clusters(bins)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    clock_threshold = max(5, math.ceil(CLOCK_DENSE * len(clock_points) * math.pi * CLOCK_RADIUS ** 2 / die_area))
    if clock_points:
        lines += ["", f"clock leaf cluster: at least {clock_threshold} clock buffers within {CLOCK_RADIUS:g} um"]
    else:
        lines += ["", "no clock buffers in the DEF, so no hot spot is named a clock leaf cluster"]
    lines += [f"hot spots: bins of the lowest layer with a drop of at least {threshold * 1000:.2f} mV",
              "rank  x (um)   y (um)   drop                bins  region"]
    for rank, members in enumerate(groups[:MAX_CLUSTERS], start=1):
        key = max(members, key=lambda member: bins[member][1])
        _, drop, x, y, layer = bins[key]
        region = region_name(x, y, macros, clock_points, clock_threshold)
        lines.append(f"{rank:4d}  {x:7.2f}  {y:7.2f}  {figure(drop)}  {len(members):5d}  {region}")
    if len(groups) > MAX_CLUSTERS:
        lines.append(f"({len(groups) - MAX_CLUSTERS} further clusters not listed)")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
