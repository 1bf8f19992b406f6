#!/usr/bin/env python3
"""Static IR drop maps of a level or of the whole unit, from the voltage tables of sign-off IR runs."""

import argparse
import csv
import json
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Circle, Rectangle  # noqa: E402

WANTED = ("Instance", "X location", "Y location", "Voltage")


def read_table(path, supply, ground):
    """Rows of (instance, x, y, drop in V)."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not set(WANTED) <= set(reader.fieldnames):
            raise SystemExit(f"{path}: no columns {list(WANTED)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}:{line}: unreadable row {row}")
            points.append((row["Instance"].replace("\\", ""), x, y, voltage if ground else supply - voltage))
    if not points:
        raise SystemExit(f"{path}: no rows")
    return points


def read_geometry(path):
    try:
        with open(path) as handle:
            geometry = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"{path}: {error}")
    for key in ("design", "die", "macros", "supply_pins", "local_straps"):
        if key not in geometry:
            raise SystemExit(f"{path}: no {key}")
    return geometry


def read_bumps(path):
    bumps = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for line, row in enumerate(reader, start=2):
            try:
                bumps.append((row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"{path}:{line}: unreadable bump {row}")
    if not bumps:
        raise SystemExit(f"{path}: no bumps")
    return bumps


def placed(point, box, orient, width):
    """A point of a block in the parent's coordinates."""
    x, y = point
    if orient == "R0":
        return box[0] + x, box[1] + y
    if orient == "MY":
        return box[0] + width - x, box[1] + y
    raise SystemExit(f"block orientation {orient} is not handled")


def binned(points, die, bin_um):
    width = int((die[2] - die[0]) / bin_um) + 1
    height = int((die[3] - die[1]) / bin_um) + 1
    if width * height > 4_000_000:
        raise SystemExit(f"{width} x {height} bins: choose a larger bin")
    grid = numpy.full((height, width), numpy.nan)
    for _, x, y, drop in points:
        column = min(width - 1, max(0, int((x - die[0]) / bin_um)))
        row = min(height - 1, max(0, int((y - die[1]) / bin_um)))
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def draw(args, geometry, points, title, worst, blocks=(), bumps=()):
    supply_mv = args.supply * 1e3
    scale_mv = args.scale_pct * supply_mv / 100.0
    die = geometry["die"]
    grid = binned(points, die, args.bin_um) * 1e3

    figure, axes = plt.subplots(figsize=(5.6, 5.0), dpi=args.dpi)
    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#d8d8d8")
    colours.set_over("#ff00ff")
    image = axes.imshow(grid, origin="lower", cmap=colours, vmin=0.0, vmax=scale_mv, interpolation="nearest",
                        extent=(die[0], die[0] + grid.shape[1] * args.bin_um, die[1],
                                die[1] + grid.shape[0] * args.bin_um))
    for name, box, drop in blocks:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor=colours(drop * 1e3 / scale_mv),
                                 edgecolor="0.3", linewidth=0.8))
        axes.text((box[0] + box[2]) / 2, box[1] + 0.3 * (box[3] - box[1]),
                  f"{name}\n{drop * 1e3:.2f} mV at its pins", ha="center", va="center", fontsize=6)
    for macro in geometry["macros"]:
        box = macro["box"]
        if macro["kind"] == "sram":
            axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="black",
                                     linewidth=0.9))
        elif not blocks:
            axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="0.3",
                                     linewidth=0.6, linestyle=":"))
    for strap in geometry["local_straps"]:
        box = strap["box"]
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="white",
                                 linewidth=0.9, linestyle="--"))
    for net, x, y, pad in bumps:
        axes.add_patch(Circle((x, y), pad / 2, fill=False, linewidth=0.8,
                              edgecolor="black" if net == args.net else "0.55",
                              linestyle="-" if net == args.net else ":"))
    pins = [pin for pin in geometry["supply_pins"] if pin["net"] == args.net] if not bumps else []
    for pin in pins:
        y = (pin["box"][1] + pin["box"][3]) / 2
        for edge, step in ((die[0], -1), (die[2], 1)):
            axes.plot([edge, edge + step * 2.5], [y, y], color="black", linewidth=0.6, clip_on=False)

    x, y, drop, name = worst
    axes.plot([x], [y], marker="x", color="black", markersize=9, markeredgewidth=2.2)
    axes.plot([x], [y], marker="x", color="white", markersize=7, markeredgewidth=1.0)
    axes.set_xlim(die[0] - 3, die[2] + 3)
    axes.set_ylim(die[1] - 3, die[3] + 3)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    axes.set_title(title.replace("\\n", "\n"), fontsize=8)

    legend = [f"x worst {drop * 1e3:.2f} mV ({100 * drop / args.supply:.3f}%) at {name} ({x:.1f}, {y:.1f})",
              "black boxes SRAMs, white dashed boxes local M5/M6 straps"]
    if bumps:
        legend.append(f"circles {args.net} bumps (solid) and the other rail's (dotted), 16 um pads")
    elif pins:
        legend.append(f"ticks at the sides {args.net} supply pins (M6 straps across the slice)")
    legend.append("grey: no supply pin of a cell in the bin")
    figure.text(0.02, 0.01, "\n".join(legend), fontsize=6.2, va="bottom")

    bar = figure.colorbar(image, ax=axes, extend="max", fraction=0.045, pad=0.09)
    bar.set_label(f"{args.net} drop (mV), magenta over the scale", fontsize=7)
    bar.ax.tick_params(labelsize=6.5)
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: 100 * mv / supply_mv,
                                                       lambda pct: pct * supply_mv / 100))
    percent.set_ylabel(f"% of {args.supply:g} V", fontsize=7)
    percent.tick_params(labelsize=6.5)
    figure.subplots_adjust(left=0.1, right=0.93, top=0.93, bottom=0.2)
    figure.savefig(args.png, dpi=args.dpi)
    plt.close(figure)
    shrink(args.png)


def shrink(path):
    """The map as a palette image, a third of the size of full colour."""
    try:
        from PIL import Image
    except ImportError:
        return
    with Image.open(path) as picture:
        small = picture.convert("RGB").quantize(colors=255, dither=0)
    small.save(path, optimize=True)


def worst_of(points):
    name, x, y, drop = max(points, key=lambda point: point[3])
    return x, y, drop, name


def level_map(args):
    points = read_table(args.table, args.supply, args.ground)
    geometry = read_geometry(args.geometry)
    bumps = read_bumps(args.bumps) if args.bumps else ()
    blocks = []
    block_names = {macro["name"] for macro in geometry["macros"] if macro["kind"] == "block"}
    if block_names:
        # A block's cells are not in this table: the solver gives each block one
        # node joined to all its supply pins, drawn here over its outline
        at_block = {name: drop for name, _, _, drop in points if name in block_names}
        for macro in geometry["macros"]:
            if macro["kind"] == "block":
                if macro["name"] not in at_block:
                    raise SystemExit(f"{args.table}: no row for block {macro['name']}")
                blocks.append((macro["name"], macro["box"], at_block[macro["name"]]))
        points = [point for point in points if point[0] not in block_names]
    worst = worst_of(points + [(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, drop)
                               for name, box, drop in blocks])
    draw(args, geometry, points, args.title, worst, blocks, bumps)
    x, y, drop, name = worst
    print(f"{args.table}: {args.net} worst drop {drop * 1e3:.3f} mV, {100 * drop / args.supply:.3f}% "
          f"at {name} ({x:.3f}, {y:.3f}); scale top {args.scale_pct}%")
    return {"net": args.net, "worst_mv": round(drop * 1e3, 3), "worst_pct": round(100 * drop / args.supply, 4),
            "instance": name, "x_um": x, "y_um": y}


def unit_map(args):
    # The levels' drops add: each slice's own drop on top of the top's drop at its pins
    top_points = read_table(args.table, args.supply, args.ground)
    slice_points = read_table(args.slice_table, args.supply, args.ground)
    geometry = read_geometry(args.geometry)
    slice_geometry = read_geometry(args.slice_geometry)
    bumps = read_bumps(args.bumps) if args.bumps else ()
    width = slice_geometry["die"][2] - slice_geometry["die"][0]
    copies = [macro for macro in geometry["macros"] if macro["master"] == slice_geometry["design"]]
    if not copies:
        raise SystemExit(f"{args.geometry}: no instance of {slice_geometry['design']}")
    at_copy = {name: drop for name, _, _, drop in top_points}
    points = [point for point in top_points if point[0] not in {copy["name"] for copy in copies}]
    per_copy = []
    for copy in copies:
        if copy["name"] not in at_copy:
            raise SystemExit(f"{args.table}: no row for block {copy['name']}")
        top_drop = at_copy[copy["name"]]
        for name, x, y, drop in slice_points:
            ux, uy = placed((x, y), copy["box"], copy["orient"], width)
            points.append((f"{copy['name']}/{name}", ux, uy, top_drop + drop))
        per_copy.append((copy["name"], top_drop))
    srams = [dict(macro, box=[*placed(macro["box"][:2], copy["box"], copy["orient"], width),
                              *placed(macro["box"][2:], copy["box"], copy["orient"], width)])
             for copy in copies for macro in slice_geometry["macros"]]
    for sram in srams:
        box = sram["box"]
        sram["box"] = [min(box[0], box[2]), box[1], max(box[0], box[2]), box[3]]
    straps = [dict(strap, box=[min(a[0], b[0]), a[1], max(a[0], b[0]), b[1]])
              for copy in copies for strap in slice_geometry["local_straps"]
              for a, b in [(placed(strap["box"][:2], copy["box"], copy["orient"], width),
                            placed(strap["box"][2:], copy["box"], copy["orient"], width))]]
    merged = dict(geometry, macros=[macro for macro in geometry["macros"] if macro["kind"] == "sram"] + srams,
                  local_straps=geometry["local_straps"] + straps)
    worst = worst_of(points)
    draw(args, merged, points, args.title, worst, (), bumps)
    x, y, drop, name = worst
    scaled = drop * args.load_scale
    print(f"unit {args.net}: worst drop {drop * 1e3:.3f} mV, {100 * drop / args.supply:.3f}% at {name} "
          f"({x:.3f}, {y:.3f}); at {args.load_scale} times the load {100 * scaled / args.supply:.3f}% "
          f"against {args.limit_pct}%")
    for copy_name, top_drop in per_copy:
        print(f"    {copy_name}: top's drop at its pins {top_drop * 1e3:.3f} mV ({100 * top_drop / args.supply:.3f}%)")
    return {"net": args.net, "worst_mv": round(drop * 1e3, 3), "worst_pct": round(100 * drop / args.supply, 4),
            "instance": name, "x_um": x, "y_um": y, "load_scale": args.load_scale,
            "scaled_pct": round(100 * scaled / args.supply, 4), "limit_pct": args.limit_pct,
            "at_slice_pins_mv": {copy_name: round(top_drop * 1e3, 3) for copy_name, top_drop in per_copy}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["level", "unit"])
    parser.add_argument("table", help="NET.voltage.csv of the level's (or the top's) sign-off IR run")
    parser.add_argument("png", help="map to write")
    parser.add_argument("--geometry", required=True, help="layout file of the level (or the top)")
    parser.add_argument("--slice-table", help="unit: the slice's NET.voltage.csv")
    parser.add_argument("--slice-geometry", help="unit: the slice's layout file")
    parser.add_argument("--bumps", help="bump sites, a CSV of net, x_um, y_um and pad_um")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is ground: the drop is the voltage itself")
    parser.add_argument("--scale-pct", type=float, required=True, help="drop at the top of the scale, in % of supply")
    parser.add_argument("--load-scale", type=float, default=1.25, help="unit: load factor of the requirement")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="unit: the limit at that load")
    parser.add_argument("--bin-um", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--dpi", type=int, default=110)
    parser.add_argument("--title", default="", help="title over the map; \\n starts a second line")
    parser.add_argument("--summary", help="JSON file for the figures")
    args = parser.parse_args()

    if args.kind == "unit" and not (args.slice_table and args.slice_geometry):
        parser.error("a unit map needs --slice-table and --slice-geometry")
    figures = unit_map(args) if args.kind == "unit" else level_map(args)
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
