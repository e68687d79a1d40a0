"""Routed-track utilization map of a routed DEF.

Usage: python3 flow/congestion_map.py DEF PNG [--tile UM]

Each tile's figure is the highest, over Metal2 to Metal5, of the routed wire length on that layer divided by the
length of the tracks that cross the tile in the layer's direction. Macros are drawn grey. The script prints the
share of tiles in each band and the utilization of each layer over the whole die.
"""

import argparse
import re
import struct
import sys
import zlib

# Routing layers with their preferred direction and track pitch in um (the flow's make_tracks).
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}

# Colour bands: upper bound of utilization, RGB.
BANDS = [
    (0.2, (20, 20, 90)),
    (0.4, (30, 80, 170)),
    (0.6, (40, 160, 90)),
    (0.8, (230, 210, 40)),
    (0.9, (240, 130, 30)),
    (9.9, (220, 30, 30)),
]


def parse_def(path):
    """Returns the DEF units, die box, macro boxes and, per layer, routed segments as (x1, y1, x2, y2)."""
    units = None
    die = None
    macros = []
    segments = {layer: [] for layer in LAYERS}
    in_nets = False
    in_components = False
    layer = None
    last = None
    component = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                component += " " + text
                if text.endswith(";"):
                    if "RM_IHPSG13" in component:
                        macros.append(component)
                    component = ""
            elif text.startswith("NETS") and not text.startswith("NETS_"):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = tokens[index + 1] if index + 1 < len(tokens) else None
                        last = None
                        index += 2
                        continue
                    if token == "RECT":
                        # A patch: its four offsets follow in one group and add no length.
                        index += 1
                        while index < len(tokens) and tokens[index] != ")":
                            index += 1
                        index += 1
                        continue
                    if token == "(":
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        if layer is None:
                            # A connection ( instance pin ), ahead of the net's wiring.
                            index = end + 1
                            continue
                        if len(values) >= 2 and last is not None:
                            x = last[0] if values[0] == "*" else int(values[0])
                            y = last[1] if values[1] == "*" else int(values[1])
                        elif len(values) >= 2:
                            x = int(values[0])
                            y = int(values[1])
                        else:
                            raise ValueError(f"unparsed point in {path}: {text}")
                        if last is not None and layer in segments and (x, y) != last:
                            segments[layer].append((last[0], last[1], x, y))
                        last = (x, y)
                        index = end + 1
                        continue
                    if token == "-":
                        layer = None
                        last = None
                    elif token == "+":
                        last = None
                    index += 1
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    boxes = []
    for text in macros:
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            raise ValueError(f"unplaced macro in {path}: {text[:80]}")
        boxes.append((int(match.group(1)), int(match.group(2)), match.group(3), text.split()[2]))
    return units, die, boxes, segments


def add_length(grid, columns, rows, tile, x1, y1, x2, y2):
    """Adds a straight segment's length to the tiles it crosses (in DEF units)."""
    if x1 == x2:
        low, high = sorted((y1, y2))
        column = min(x1 // tile, columns - 1)
        while low < high:
            row = min(low // tile, rows - 1)
            edge = min(high, (low // tile + 1) * tile)
            grid[row][column] += edge - low
            low = edge
    elif y1 == y2:
        low, high = sorted((x1, x2))
        row = min(y1 // tile, rows - 1)
        while low < high:
            column = min(low // tile, columns - 1)
            edge = min(high, (low // tile + 1) * tile)
            grid[row][column] += edge - low
            low = edge
    else:
        raise ValueError(f"diagonal segment ({x1}, {y1}) to ({x2}, {y2})")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    parser.add_argument("--macro-size", action="append", default=[], metavar="MASTER=W,H",
                        help="macro outline in um, for the grey boxes")
    args = parser.parse_args()

    units, die, macros, segments = parse_def(args.def_file)
    tile = int(round(args.tile * units))
    columns = -(-(die[2] - die[0]) // tile)
    rows = -(-(die[3] - die[1]) // tile)
    if not any(segments.values()):
        sys.exit(f"congestion_map: no routed segment in {args.def_file}")

    usage = {}
    for layer, (direction, pitch) in LAYERS.items():
        grid = [[0] * columns for _ in range(rows)]
        for x1, y1, x2, y2 in segments[layer]:
            add_length(grid, columns, rows, tile, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
        capacity = (args.tile / pitch) * args.tile * units
        usage[layer] = [[value / capacity for value in row] for row in grid]
        total = sum(sum(row) for row in grid) / units
        print(f"congestion_map: {layer} ({direction}) {total:.0f} um routed, "
              f"{100 * total / (capacity / units * columns * rows):.1f}% of its tracks over the die")

    sizes = {}
    for item in args.macro_size:
        master, size = item.split("=")
        width, height = (float(v) for v in size.split(","))
        sizes[master] = (int(width * units), int(height * units))
    blocked = [[False] * columns for _ in range(rows)]
    for x, y, orient, master in macros:
        if master not in sizes:
            sys.exit(f"congestion_map: no --macro-size for {master}")
        width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        for row in range(max(0, (y - die[1]) // tile), min(rows, (y - die[1] + height) // tile + 1)):
            for column in range(max(0, (x - die[0]) // tile), min(columns, (x - die[0] + width) // tile + 1)):
                blocked[row][column] = True

    counts = [0] * len(BANDS)
    width = columns * args.scale
    height = rows * args.scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            value = max(usage[layer][row][column] for layer in LAYERS)
            if blocked[row][column] and value < 0.2:
                colour = (110, 110, 110)
            else:
                band = next(i for i, (bound, _) in enumerate(BANDS) if value < bound)
                counts[band] += 1
                colour = BANDS[band][1]
            for dy in range(args.scale):
                line = (rows - 1 - row) * args.scale + dy
                for dx in range(args.scale):
                    offset = (line * width + column * args.scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, pixels, width, height)
    tiles = sum(counts)
    lower = 0.0
    for (bound, _), count in zip(BANDS, counts):
        label = f"{100 * lower:.0f}% or more" if bound > 1 else f"{100 * lower:.0f}% to {100 * bound:.0f}%"
        print(f"congestion_map: tiles at {label}: {count} ({100 * count / tiles:.1f}%)")
        lower = bound
    print(f"congestion_map: {args.png}, {columns} x {rows} tiles of {args.tile:g} um")


if __name__ == "__main__":
    main()
