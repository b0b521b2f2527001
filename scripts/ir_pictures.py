#!/usr/bin/env python3
# ============================================================================
# ir_pictures.py                   IR drop maps and table, needs matplotlib
# ============================================================================
"""Draws the static drop of each supply net and the bump map of a sign-off
run's IR output, and writes the IR table of doc/integration.rst."""

import argparse
import json
import os
import re
import sys
import tomllib

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_map

NETS        = ["VDD", "VDD_CA", "VSS"]
BIN_UM      = 2.0
FIGURE_SIZE = (4.4, 3.2)
DPI         = 100
NET_COLOURS = {"VDD": "tab:red", "VDD_CA": "tab:orange", "VSS": "tab:blue"}
REGION_TEXT = {"VDD_STRIP": "VDD strip", "VDD_CA": "VDD_CA fence"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "ir" not in checks or checks["ir"].get("status") in (None, "skipped"):
        raise Failure(f"{path} holds no result of the ir check")
    return report


def read_net(folder, net):
    """Supply voltage, sources, power and every pin voltage of one net."""
    stem = os.path.join(folder, "ir", net)
    with open(stem + ".tcl") as handle:
        script = handle.read()
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', script)
    if not volts:
        raise Failure(f"{stem}.tcl gives no supply voltage")
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)
    if not sources:
        raise Failure(f"{stem}.tcl gives no source")

    with open(stem + ".log") as handle:
        log = handle.read()
    power = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W", log, re.M)
    worst = re.search(r"^Worstcase IR drop:\s*([0-9.]+e[+-]\d+) V", log, re.M)
    if not power or not worst:
        raise Failure(f"{stem}.log has no IR report")

    names = []
    rows = []
    with open(stem + ".voltage.csv") as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{stem}.voltage.csv has the header {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise Failure(f"{stem}.voltage.csv: line not understood: {line.strip()}")
            names.append(fields[0])
            rows.append((float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        raise Failure(f"{stem}.voltage.csv holds no voltage")
    table = numpy.array(rows)
    supply = float(volts.group(1))
    drop = table[:, 2] if net == "VSS" else supply - table[:, 2]
    return {
        "volts": supply,
        "sources": [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in sources],
        "power": f"{float(power.group(1)) * 1000.0:.3g} mW",
        "log_worst": worst.group(1),
        "x": table[:, 0], "y": table[:, 1], "drop_mv": drop * 1000.0, "names": names,
    }


def power_window(report, folder, modes_file):
    """Run, window, mode and corner of the power that the drop was taken at.

    A run with the power check judged names them in its report. A run of the
    ir check alone leaves them in the command of its activity run and in the
    Liberty files of its power script.
    """
    check = report["checks"].get("power") or {}
    text = " ".join(item.get("text", "") for item in check.get("items", []) if item.get("name") == "total")
    notes = " ".join(check.get("notes", []))
    total = re.search(r"([0-9.]+) mW on the run (\S+), mode (\w+), corner (\w+)", text)
    window = re.search(r"counted from (\d+) to (\d+) ns", notes)
    if total and window:
        return {"run": total.group(2), "mode": total.group(3), "corner": total.group(4),
                "from_ns": int(window.group(1)), "to_ns": int(window.group(2))}

    with open(os.path.join(folder, "activity", "run.log.cmd")) as handle:
        command = handle.read()
    with open(os.path.join(folder, "power", "power.tcl")) as handle:
        script = handle.read()
    test = re.search(r"\+(test=\S+)", command)
    start = re.search(r"\+so_from_ns=([0-9.]+)", command)
    end = re.search(r"\+so_to_ns=([0-9.]+)", command)
    corners = set(re.findall(r"_(SS|TT|FF)_nldm", script))
    if not test or not start or not end or len(corners) != 1:
        raise Failure(f"{folder} names no workload, window or single corner of its power")
    with open(modes_file, "rb") as handle:
        configuration = tomllib.load(handle)
    mode = configuration.get("power", {}).get("mode") or configuration["mode"][0]["name"]
    return {"run": test.group(1), "mode": mode, "corner": corners.pop(),
            "from_ns": int(float(start.group(1))), "to_ns": int(float(end.group(1)))}


def agrees(value_mv, text, scale):
    """Whether a value agrees with a rounded figure, in the figure's unit."""
    mantissa = text.split("e")[0]
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(text.split("e")[1]) if "e" in text else 0
    step = 0.5 * 10.0 ** (exponent - digits)
    return abs(value_mv / scale - float(text)) <= step + 0.002 / scale


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_macros(path, lef_dir):
    """Outlines of the macros in the DEF, sized by their LEF views."""
    sizes = {}
    macros = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"^\s*- (\S+) (fakeram\w+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                with open(os.path.join(lef_dir, master + ".lef")) as lef:
                    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read())
                if not size:
                    raise Failure(f"no SIZE in the LEF of {master}")
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
    if not macros:
        raise Failure(f"{path} places no macro")
    return macros


def read_masters(path, names):
    """Master of each named instance of the DEF."""
    wanted = set(names)
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*- (\S+) (\S+) ", line)
            if match and match.group(1).replace("\\", "") in wanted:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def region_at(layout, x, y):
    for name, boxes in layout["regions"].items():
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
            return REGION_TEXT.get(name, name)
    return "outside the fences"


def die_of(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return tuple(float(value) / units for value in match.groups())
    raise Failure(f"{path} has no die area")


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
def frame(axes, die, layout, macros):
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=0.8, color="black"))
    for boxes in layout["regions"].values():
        for box in boxes:
            axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                     fill=False, lw=0.5, ls="--", color="dimgray"))
    for _, _, x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, fill=False, lw=0.5, color="gray"))
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=7)
    axes.set_ylabel("y (um)", fontsize=7)
    axes.tick_params(labelsize=6)


def drop_picture(path, net, data, die, layout, macros, worst):
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    row = numpy.clip(((data["y"] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    column = numpy.clip(((data["x"] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, data["drop_mv"])
    grid = numpy.where(numpy.isfinite(flat), flat, numpy.nan).reshape(rows, columns)

    figure, axes = plt.subplots(figsize=FIGURE_SIZE, dpi=DPI)
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[0] + columns * BIN_UM, die[1], die[1] + rows * BIN_UM),
                        cmap="viridis", vmin=0, interpolation="nearest")
    frame(axes, die, layout, macros)
    centres = [((x0 + x1) / 2, (y0 + y1) / 2) for _, x0, y0, x1, y1 in data["sources"]]
    axes.scatter([centre[0] for centre in centres], [centre[1] for centre in centres],
                 s=1.5, c="white", marker="s", linewidths=0)
    axes.plot([worst[0]], [worst[1]], marker="x", color="red", markersize=6, mew=1.2)
    axes.set_title(f"{net} static drop (mV), worst {worst[2]:.2f} mV", fontsize=8)
    bar = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.02)
    bar.ax.tick_params(labelsize=6)
    figure.tight_layout()
    figure.savefig(path, dpi=DPI)
    plt.close(figure)


def bump_picture(path, die, layout, macros, bumps):
    figure, axes = plt.subplots(figsize=FIGURE_SIZE, dpi=DPI)
    frame(axes, die, layout, macros)
    for bump in bumps:
        if bump["net"] is None:
            continue
        x0, y0, x1, y1 = bump["pad"]
        colour = NET_COLOURS[bump["net"]]
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, color=colour, alpha=0.35, lw=0))
        axes.text(bump["x"], bump["y"] + 9.5, bump["net"], ha="center", va="bottom", fontsize=5, color=colour)
        for points in bump["points"]:
            axes.scatter([point[0] for point in points], [point[1] for point in points],
                         s=1.5, c=colour, marker="s", linewidths=0)
    axes.set_title("Bumps (50 um pitch) and M9 feed points", fontsize=8)
    figure.tight_layout()
    figure.savefig(path, dpi=DPI)
    plt.close(figure)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, label, rows, window, total):
    header = ["Rail", "Worst drop", "Limit", "Place (x, y um)", "Cell there", "Rail power", "Bumps", "Feed points"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/ir_pictures.py from the IR output of {label}",
        ".. (the run folder's ir/, activity/, power/ and report.json).",
        ".. Do not edit: make ir-pictures writes it again.",
        "",
    ]
    lines += [
        f"The drop of {label} was computed at the power of the bench run "
        f"``{window['run'].split('=', 1)[-1]}`` from {window['from_ns']:,} to {window['to_ns']:,} ns, "
        f"the full-refine window, in mode {window['mode']} at {window['corner']}. The block then "
        f"draws {total} in all, which returns through VSS. The results are given in the following table.",
        "",
    ]
    lines += [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="output folder of the sign-off run with ir/ and report.json")
    parser.add_argument("--label", required=True, help="name of the run in the table")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that was run")
    parser.add_argument("--limits", default="signoff/trf.limits.toml")
    parser.add_argument("--configuration", default="signoff/trf.toml", help="sign-off configuration, for its modes")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--pictures", required=True, help="folder of the pictures")
    parser.add_argument("--table", required=True, help="reStructuredText table")
    options = parser.parse_args()

    report = read_report(options.run)
    items = {item["name"]: item for item in report["checks"]["ir"].get("items", [])}
    with open(options.limits, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]

    layout = bump_map.read_layout(options.def_file)
    die = die_of(options.def_file)
    macros = read_macros(options.def_file, options.lef_dir)
    columns, rows, bumps = bump_map.bump_grid(layout)
    strap_table = {net: bump_map.straps(layout["nets"].get(net, [])) for net in NETS}
    for bump in bumps:
        if bump["net"] is not None:
            bump_map.feed_points(bump, strap_table[bump["net"]])

    os.makedirs(options.pictures, exist_ok=True)
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    table = []
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise Failure(f"the ir check of {options.run} has no item drop/{net}")
        data = read_net(options.run, net)
        # Pins of filler and tap cells share the worst node with the cell
        # that the check names, which is taken where it is one of them.
        named = re.search(r"mV at (\S+) \(", item["text"])
        peak = numpy.flatnonzero(data["drop_mv"] >= data["drop_mv"].max() - 1e-6)
        choices = [node for node in peak if named and data["names"][node] == named.group(1)] or \
                  [node for node in peak if not re.match(r"(FILLER|TAP|PHY_|DECAP)", data["names"][node])] or \
                  list(peak)
        index = int(choices[0])
        worst = (data["x"][index], data["y"][index], data["drop_mv"][index])
        if not agrees(worst[2], data["log_worst"], 1000.0):
            raise Failure(f"{net}: worst drop {worst[2]:.3f} mV of the voltages against {data['log_worst']} V "
                          f"of the solver's report")
        reported = re.search(r"([0-9.]+) mV", item["text"])
        if not reported or not agrees(worst[2], reported.group(1), 1.0):
            raise Failure(f"{net}: the check reports '{item['text']}', the voltages give {worst[2]:.3f} mV")

        # Feed points of the run against the bumps over this DEF
        points = sum(len(group) for bump in bumps if bump["net"] == net for group in bump["points"])
        count = sum(1 for bump in bumps if bump["net"] == net)
        if points != len(data["sources"]):
            raise Failure(f"{net}: the run fed {len(data['sources'])} points, the bumps over "
                          f"{options.def_file} give {points}")

        name = data["names"][index]
        master = read_masters(options.def_file, [name]).get(name, "")
        percent = 100.0 * worst[2] / 1000.0 / data["volts"]
        limit_mv = limit_pct / 100.0 * data["volts"] * 1000.0
        cell = f"``{name}`` ({master}), {region_at(layout, worst[0], worst[1])}" if master else \
            f"``{name}``, {region_at(layout, worst[0], worst[1])}"
        table.append([net, f"{worst[2]:.2f} mV, {percent:.2f}%", f"{limit_mv:.1f} mV, {limit_pct:g}%",
                      f"{worst[0]:.1f}, {worst[1]:.1f}", cell, data["power"], str(count), str(points)])
        drop_picture(os.path.join(options.pictures, f"ir_{net.lower()}.png"), net, data, die, layout, macros, worst)
        print(f"{net:<7} {worst[2]:6.2f} mV {percent:5.2f}% at ({worst[0]:.1f}, {worst[1]:.1f}) {name} "
              f"{data['power']}, {count} bumps, {points} feed points")

    bump_picture(os.path.join(options.pictures, "bumps.png"), die, layout, macros, bumps)
    total = next(row[5] for row in table if row[0] == "VSS")
    window = power_window(report, options.run, options.configuration)
    write_table(options.table, options.label, table, window, total)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"ir_pictures: {error}", file=sys.stderr)
        sys.exit(1)
