#!/usr/bin/env python3
# ============================================================================
# bump_map.py                      Bump grid and supply feed points
# ============================================================================
import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Bumps and pads
# ----------------------------------------------------------------------------
BUMP_PITCH      = 50.0
PAD_SIZE        = 16.0
FEED_LAYER      = "M9"
POINTS_PER_PAD  = 4
GROUND          = "VSS"

# Each region of the layout and the supply of its bumps
REGION_SUPPLIES = {
    "VDD_STRIP": "VDD",
    "VDD_CA":    "VDD_CA",
}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def section(lines, keyword):
    """Returns the text of a DEF section between its keyword and its END line."""
    for index, line in enumerate(lines):
        if line.startswith(keyword + " "):
            for end in range(index + 1, len(lines)):
                if lines[end].startswith("END " + keyword):
                    return " ".join(lines[index + 1:end])
    return ""


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_points(words, position, previous):
    """Reads one ( x y [extension] ) point, where * repeats a coordinate."""
    assert words[position] == "("
    end = words.index(")", position)
    values = words[position + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def skip_points(words, position):
    while position < len(words) and words[position] == "(":
        position = words.index(")", position) + 1
    return position


def read_route(words, position, shapes):
    """Reads one piece of special wiring, up to the next NEW, + or ;."""
    while words[position] == "+" and words[position + 1] in ("SHAPE", "MASK"):
        position += 3
    if words[position] == "+" and words[position + 1] in ("RECT", "POLYGON", "VIA"):
        kind = words[position + 1]
        layer = words[position + 2]
        position += 3
        while words[position] == "+" and words[position + 1] == "MASK":
            position += 3
        if words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            position += 1
        if kind != "RECT":
            return skip_points(words, position)
        low, position = read_points(words, position, None)
        high, position = read_points(words, position, None)
        shapes.append((layer, None, low, high))
        return position

    layer = words[position]
    width = int(words[position + 1])
    position += 2
    while words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
        position += 3
    last = None
    while position < len(words):
        word = words[position]
        if word == "(":
            point, position = read_points(words, position, last)
            if last is not None and width > 0:
                shapes.append((layer, width, last, point))
            last = point
        elif word in ("NEW", "+", ";"):
            break
        else:
            position += 1
    return position


def read_special_nets(text):
    """Returns the wire segments and rectangles of every special net."""
    nets = {}
    words = tokens(text)
    position = 0
    while position < len(words):
        if words[position] != "-":
            position += 1
            continue
        name = words[position + 1]
        shapes = nets.setdefault(name, [])
        position += 2
        while position < len(words) and words[position] not in ("+", ";"):
            position += 1
        while position < len(words) and words[position] == "+":
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 3 if keyword == "SHIELD" else 2
                position = read_route(words, position, shapes)
                while words[position] == "NEW":
                    position = read_route(words, position + 1, shapes)
            elif keyword in ("RECT", "POLYGON", "VIA"):
                position = read_route(words, position, shapes)
            else:
                position += 2
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
        position += 1
    return nets


def read_layout(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]

    units = None
    rows = []
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith("COMPONENTS "):
            break
    if units is None or not rows:
        raise Failure(f"{path} has no units or no rows")

    # The core is the extent of the rows, and a row is as tall as the smallest
    # step between rows.
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(x for x, _, _, _ in rows),
            heights[0],
            max(x + count * step for x, _, count, step in rows),
            heights[-1] + row_height)

    text = section(lines, "REGIONS")
    regions = {}
    for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", text):
        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        regions[match.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]

    text = section(lines, "SPECIALNETS")
    nets = read_special_nets(text)
    scale = 1.0 / units
    return {
        "core": tuple(value * scale for value in core),
        "regions": {name: [tuple(v * scale for v in box) for box in boxes] for name, boxes in regions.items()},
        "nets": {name: [(layer, width * scale if width else None,
                         tuple(v * scale for v in start), tuple(v * scale for v in end))
                        for layer, width, start, end in shapes]
                 for name, shapes in nets.items()},
    }


# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
def axis(low, high):
    """Centres of the bumps along one side of the core, centred on the core."""
    count = int(math.floor((high - low - PAD_SIZE) / BUMP_PITCH)) + 1
    first = (low + high) / 2 - (count - 1) * BUMP_PITCH / 2
    return [first + i * BUMP_PITCH for i in range(count)]


def inside(box, pad):
    return box[0] <= pad[0] and box[1] <= pad[1] and pad[2] <= box[2] and pad[3] <= box[3]


def bump_grid(layout):
    x0, y0, x1, y1 = layout["core"]
    columns = axis(x0, x1)
    rows = axis(y0, y1)
    bumps = []
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            half = PAD_SIZE / 2
            pad = (x - half, y - half, x + half, y + half)
            region = None
            for name, boxes in layout["regions"].items():
                if name in REGION_SUPPLIES and any(inside(box, pad) for box in boxes):
                    region = name
            # The strip's west end holds the energy and seed macros, so the
            # supply takes the south-west bump and alternates with ground
            # from there along every row and column.
            supply = None
            if region is not None:
                supply = REGION_SUPPLIES[region] if (row + column) % 2 == 0 else GROUND
            bumps.append({"row": row, "column": column, "x": x, "y": y, "pad": pad,
                          "region": region, "net": supply, "straps": [], "points": []})
    return columns, rows, bumps


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def straps(shapes):
    """Straps on the feed layer as (vertical, centre line, low end, high end),
    with the pieces of one strap that touch or overlap joined."""
    pieces = {}
    for layer, width, start, end in shapes:
        if layer != FEED_LAYER:
            continue
        if width is None:
            (xa, ya), (xb, yb) = start, end
            vertical = (yb - ya) >= (xb - xa)
            line = (xa + xb) / 2 if vertical else (ya + yb) / 2
            low, high = (ya, yb) if vertical else (xa, xb)
        elif start[0] == end[0]:
            vertical, line = True, start[0]
            low, high = sorted((start[1], end[1]))
        elif start[1] == end[1]:
            vertical, line = False, start[1]
            low, high = sorted((start[0], end[0]))
        else:
            continue
        pieces.setdefault((vertical, round(line, 3)), []).append((low, high))

    joined = []
    for (vertical, line), spans in sorted(pieces.items()):
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start > high:
                joined.append((vertical, line, low, high))
                low = start
            high = max(high, end)
        joined.append((vertical, line, low, high))
    return joined


def feed_points(bump, net_straps):
    """Spreads points evenly along each strap of the bump's net under its pad."""
    x0, y0, x1, y1 = bump["pad"]
    for vertical, line, low, high in net_straps:
        across = (x0, x1) if vertical else (y0, y1)
        along = (y0, y1) if vertical else (x0, x1)
        if not across[0] <= line <= across[1]:
            continue
        start, end = max(low, along[0]), min(high, along[1])
        if end <= start:
            continue
        step = (end - start) / POINTS_PER_PAD
        positions = [round(start + (k + 0.5) * step, 3) for k in range(POINTS_PER_PAD)]
        bump["straps"].append(line)
        bump["points"].append([(line, position) if vertical else (position, line) for position in positions])


def point_count(bumps, net):
    return sum(len(points) for bump in bumps if bump["net"] == net for points in bump["points"])


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_sources(path, bumps, supplies):
    lines = [
        "# Generated by scripts/bump_map.py from the placed or routed DEF.",
        "# Do not edit. make power-sources writes it again, and",
        "# make check-power-sources fails when it differs from the layout.",
        "",
        "[power]",
    ]
    for net in supplies:
        lines.append(f"sources.{net} = [")
        for bump in bumps:
            if bump["net"] != net:
                continue
            for points in bump["points"]:
                text = ", ".join(f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
                lines.append(f"    {text},")
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_map(path, layout, columns, rows, bumps, supplies):
    x0, y0, x1, y1 = layout["core"]
    width = 8
    lines = [
        f"Bumps at {BUMP_PITCH:g} um pitch with {PAD_SIZE:g} um pads, centred on the core",
        f"Core ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, north at the top",
        "",
        f"{'y | x (um)':>10}" + "".join(f"{x:>{width}.1f}" for x in columns),
    ]
    for row in reversed(range(len(rows))):
        cells = [bump for bump in bumps if bump["row"] == row]
        lines.append(f"{rows[row]:>10.1f}" + "".join(f"{(bump['net'] or '-'):>{width}}" for bump in cells))
    lines += ["", f"{'Net':<8} {'Bumps':>5} {'Points':>6}"]
    for net in supplies:
        count = sum(1 for bump in bumps if bump["net"] == net)
        lines.append(f"{net:<8} {count:>5} {point_count(bumps, net):>6}")
    lines += ["", f"{'Row':>3} {'Col':>3} {'x (um)':>9} {'y (um)':>9}  {'Net':<8} {'Region':<10} {FEED_LAYER} straps under the pad (x or y, um)"]
    for bump in bumps:
        found = " ".join(f"{line:.3f}" for line in bump["straps"]) or "none"
        lines.append(f"{bump['row']:>3} {bump['column']:>3} {bump['x']:>9.3f} {bump['y']:>9.3f}  "
                     f"{(bump['net'] or '-'):<8} {(bump['region'] or '-'):<10} {found}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bump grid and feed points of the supplies")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--output", required=True, help="TOML file of the feed points")
    parser.add_argument("--map", required=True, help="text map of the bumps")
    options = parser.parse_args()

    layout = read_layout(options.def_file)
    supplies = list(REGION_SUPPLIES.values()) + [GROUND]
    missing = [name for name in REGION_SUPPLIES if name not in layout["regions"]]
    if missing:
        raise Failure(f"no region {', '.join(missing)} in {options.def_file}")

    columns, rows, bumps = bump_grid(layout)
    strap_table = {net: straps(layout["nets"].get(net, [])) for net in supplies}
    for bump in bumps:
        if bump["net"] is not None:
            feed_points(bump, strap_table[bump["net"]])
    write_map(options.map, layout, columns, rows, bumps, supplies)

    faults = []
    for bump in bumps:
        place = f"bump at ({bump['x']:.3f}, {bump['y']:.3f})"
        if bump["net"] is None:
            faults.append(f"{place} lies over no single supply region")
        elif not bump["points"]:
            faults.append(f"{place} has no {bump['net']} strap on {FEED_LAYER} under its pad")
    for net in supplies:
        if not any(bump["net"] == net and bump["points"] for bump in bumps):
            faults.append(f"{net} has no bump")
    if faults:
        raise Failure("\n".join(faults))

    write_sources(options.output, bumps, supplies)
    for net in supplies:
        count = sum(1 for bump in bumps if bump["net"] == net)
        print(f"{net:<8} {count:>3} bumps {point_count(bumps, net):>4} feed points")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"bump_map: {error}", file=sys.stderr)
        sys.exit(1)
