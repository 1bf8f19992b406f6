#!/usr/bin/env python3
"""Small layout picture of the unit or of one slice, drawn from the final DEFs."""

import argparse
import io
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.collections import PolyCollection
from matplotlib.patches import Patch, Rectangle
from PIL import Image

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
ROTATED = {"E", "W", "FE", "FW"}

CLOCK = re.compile(r"(clkbuf|clkload|clkdelay|clktrunk|clkpad|delaybuf)")
REPAIR = re.compile(r"(place|hold|wire|rebuffer|load_slew|split|clone|input|output|port_buffer_)\d+$")

# Label, instance name pattern and colour of each group, in legend order.
# Synthesis keeps the larger modules apart and flattens the rest into the
# level, so the last group holds the level's own logic and those modules.
SLICE_GROUPS = [
    ("u_fill.u_decompressor lanes", r"u_fill\.u_decompressor\.g_lane\[", "#d62728"),
    ("u_fill.u_decompressor, shared", r"u_fill\.u_decompressor\.", "#ff9896"),
    ("u_fill, other", r"u_fill\.", "#ff7f0e"),
    ("u_tile_buffer", r"u_tile_buffer\.", "#1f77b4"),
    ("u_metadata", r"u_metadata\.", "#2ca02c"),
    ("u_queue", r"u_queue\.", "#9467bd"),
    ("u_tracker", r"u_tracker\.", "#8c564b"),
    ("u_response", r"u_response\.", "#17becf"),
    ("u_writeback", r"u_writeback\.", "#bcbd22"),
    ("dsu_slice, flattened modules", r"", "#e377c2"),
]
TOP_GROUPS = [
    ("u_crossbar", r"(clone_\d+_)?u_crossbar\.", "#1f77b4"),
    ("u_return", r"u_return\.", "#d62728"),
    ("u_l2_arbiter", r"u_l2_arbiter\.", "#2ca02c"),
    ("u_hierz", r"u_hierz\.", "#9467bd"),
    ("u_table", r"u_table\.", "#ff7f0e"),
    ("dsu_top, flattened modules", r"", "#e377c2"),
]
CLOCK_COLOUR = "#000000"
REPAIR_COLOUR = "#7f7f7f"
SLICE_CELL_COLOUR = "#d0d0d0"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                break
        if units is None or die is None:
            raise SystemExit(f"{path}: no UNITS or DIEAREA ahead of COMPONENTS")
        components = []
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.search(statement)
            if match is None:
                raise SystemExit(f"{path}: unplaced or unreadable component: {statement.strip()}")
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            statement = ""
        else:
            raise SystemExit(f"{path}: no END COMPONENTS")
    return [value / units for value in die], components


def box(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise SystemExit(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(boxes, die, place, orient):
    """Boxes of a block, moved to an instance placed at place with orient."""
    boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
    width = die[2] - die[0]
    height = die[3] - die[1]
    x0 = boxes[:, 0] - die[0]
    x1 = boxes[:, 2] - die[0]
    y0 = boxes[:, 1] - die[1]
    y1 = boxes[:, 3] - die[1]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise SystemExit(f"block orientation {orient} is not drawn")
    return np.stack([x0 + place[0], y0 + place[1], x1 + place[0], y1 + place[1]], axis=1)


def classify(name, groups):
    if CLOCK.match(name):
        return "clock tree"
    if REPAIR.match(name):
        return "timing repair buffers"
    for label, pattern, _ in groups:
        if re.match(pattern, name):
            return label


def split_level(components, sizes, groups):
    """Cells of one level by group, and its macros."""
    cells = {}
    macros = []
    for component in components:
        name, master, *_ = component
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram") or master == "dsu_slice":
            macros.append(component)
            continue
        cells.setdefault(classify(name, groups), []).append(box(component, sizes))
    return cells, macros


def draw_cells(axes, boxes, colour):
    boxes = np.asarray(boxes).reshape(-1, 4)
    corners = np.stack([boxes[:, [0, 1]], boxes[:, [2, 1]], boxes[:, [2, 3]], boxes[:, [0, 3]]], axis=1)
    axes.add_collection(PolyCollection(corners, facecolors=colour, edgecolors="none", linewidths=0))


def draw_macro(axes, outline, label, fontsize, edge="#000000", line=0.8):
    x0, y0, x1, y1 = outline
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#ffffff", edgecolor=edge, linewidth=line))
    (left, bottom), (right, top) = axes.transData.transform([(x0, y0), (x1, y1)])
    text = axes.text((x0 + x1) / 2, (y0 + y1) / 2, label, ha="center", va="center", fontsize=fontsize,
                     linespacing=1.1)
    renderer = axes.figure.canvas.get_renderer()
    extent = text.get_window_extent(renderer)
    if extent.width > 0.9 * (right - left) and top - bottom > right - left:
        text.set_rotation(90)
        extent = text.get_window_extent(renderer)
    shrink = min(1.0, 0.9 * (right - left) / extent.width, 0.9 * (top - bottom) / extent.height)
    text.set_fontsize(fontsize * shrink)


def words_bits(master):
    return re.search(r"\d+x\d+$", master).group(0)


def sram_name(name):
    parts = [part for part in name.split(".") if part not in ("u_ram", "u_sram")]
    return parts[-1]


def scale_bar(axes, die, length):
    y = die[1] - 0.035 * (die[3] - die[1])
    axes.plot([die[0], die[0] + length], [y, y], color="#000000", linewidth=3, solid_capstyle="butt")
    axes.text(die[0] + length + 0.02 * (die[2] - die[0]), y, f"{length:g} um", va="center", fontsize=8)


def legend_entries(groups, cells):
    entries = []
    for label, _, colour in groups + [("timing repair buffers", None, REPAIR_COLOUR),
                                      ("clock tree", None, CLOCK_COLOUR)]:
        if label in cells:
            entries.append(Patch(facecolor=colour, edgecolor="none", label=f"{label} ({len(cells[label]):,})"))
    return entries


def save(figure, path):
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=100)
    image = Image.open(buffer).convert("RGB").quantize(colors=256, method=Image.Quantize.MEDIANCUT)
    image.save(path, optimize=True)
    print(f"{path}: {image.size[0]} x {image.size[1]} px")


def colours(groups):
    table = {label: colour for label, _, colour in groups}
    table.update({"timing repair buffers": REPAIR_COLOUR, "clock tree": CLOCK_COLOUR})
    return table


def figure_for(die, width_px, layout_fraction):
    """Figure with the layout on the left and room for the legend on the right."""
    margin = 0.01 * (die[2] - die[0])
    below = 0.07 * (die[3] - die[1])
    x_span = die[2] - die[0] + 2 * margin
    y_span = die[3] - die[1] + margin + below
    axes_width = width_px * layout_fraction
    axes_height = axes_width * y_span / x_span
    title = 30
    height_px = round(axes_height + title)
    figure = plt.figure(figsize=(width_px / 100, height_px / 100))
    axes = figure.add_axes([0, 0, layout_fraction, axes_height / height_px])
    axes.set_aspect("equal")
    axes.set_axis_off()
    axes.set_xlim(die[0] - margin, die[2] + margin)
    axes.set_ylim(die[1] - below, die[3] + margin)
    return figure, axes


def title(figure, text):
    figure.text(0.01, 1 - 6 / (figure.get_figheight() * 100), text, va="top", fontsize=10)


def legend(figure, left, heading, entries):
    top = 1 - 30 / (figure.get_figheight() * 100)
    figure.legend(handles=entries, loc="upper left", bbox_to_anchor=(left, top), fontsize=7.5, frameon=False,
                  title=heading, title_fontsize=8, alignment="left")
    figure.text(left + 0.01, 0.03, "Fill, decap and tap cells are not\ndrawn. Groups follow instance names.",
                fontsize=7, va="bottom")


def unit_picture(args, sizes):
    top_die, top_components = read_def(args.top_def)
    slice_die, slice_components = read_def(args.slice_def)
    top_cells, top_macros = split_level(top_components, sizes, TOP_GROUPS)
    slice_cells, slice_macros = split_level(slice_components, sizes, SLICE_GROUPS)
    slice_boxes = np.concatenate([np.asarray(boxes) for boxes in slice_cells.values()])
    slices = sorted(component for component in top_macros if component[1] == "dsu_slice")
    srams = [component for component in top_macros if component[1] != "dsu_slice"]

    figure, axes = figure_for(top_die, args.width, 0.7)
    for name, _, x, y, orient in slices:
        draw_cells(axes, transform(slice_boxes, slice_die, (x, y), orient), SLICE_CELL_COLOUR)
        for macro in slice_macros:
            outline = transform(box(macro, sizes), slice_die, (x, y), orient)[0]
            draw_macro(axes, outline, sram_name(macro[0]), 5.5, edge="#404040", line=0.6)
    table = colours(TOP_GROUPS)
    for label, boxes in top_cells.items():
        draw_cells(axes, boxes, table[label])
    for name, _, x, y, orient in slices:
        outline = transform(slice_die, slice_die, (x, y), orient)[0]
        axes.add_patch(Rectangle(outline[:2], outline[2] - outline[0], outline[3] - outline[1], fill=False,
                                 edgecolor="#000000", linewidth=1.2))
        axes.text((outline[0] + outline[2]) / 2, outline[1] + 0.3 * (outline[3] - outline[1]),
                  f"{name} ({orient})", ha="center", va="center", fontsize=9,
                  bbox=dict(facecolor="#ffffff", edgecolor="none", pad=1.5))
    for macro in srams:
        draw_macro(axes, box(macro, sizes), f"{sram_name(macro[0])}\n{words_bits(macro[1])}", 6.5)
    axes.add_patch(Rectangle(top_die[:2], top_die[2] - top_die[0], top_die[3] - top_die[1], fill=False,
                             edgecolor="#000000", linewidth=1.5))
    scale_bar(axes, top_die, 50)

    title(figure, f"dsu_top, {top_die[2] - top_die[0]:.1f} x {top_die[3] - top_die[1]:.1f} um, final DEFs")
    entries = [Patch(facecolor="#ffffff", edgecolor="#000000", label="SRAM"),
               Patch(facecolor=SLICE_CELL_COLOUR, edgecolor="none",
                     label=f"dsu_slice cells ({len(slice_boxes):,} a copy)")]
    entries += legend_entries(TOP_GROUPS, top_cells)
    legend(figure, 0.7, "Top cells by module", entries)
    save(figure, args.png)
    for label, boxes in top_cells.items():
        print(f"  {label}: {len(boxes)}")


def slice_picture(args, sizes):
    die, components = read_def(args.slice_def)
    cells, macros = split_level(components, sizes, SLICE_GROUPS)

    figure, axes = figure_for(die, args.width, 0.6)
    table = colours(SLICE_GROUPS)
    for label, boxes in cells.items():
        draw_cells(axes, boxes, table[label])
    for macro in macros:
        draw_macro(axes, box(macro, sizes), f"{sram_name(macro[0])}\n{words_bits(macro[1])}", 7)
    axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="#000000",
                             linewidth=1.5))
    scale_bar(axes, die, 20)

    title(figure, f"dsu_slice, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, final DEF")
    entries = [Patch(facecolor="#ffffff", edgecolor="#000000", label="SRAM (words x bits)")]
    entries += legend_entries(SLICE_GROUPS, cells)
    legend(figure, 0.6, "Cells by module", entries)
    save(figure, args.png)
    for label, boxes in cells.items():
        print(f"  {label}: {len(boxes)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["unit", "slice"])
    parser.add_argument("png")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs, for cell and SRAM sizes")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.level == "unit":
        if args.top_def is None:
            parser.error("the unit picture needs --top-def")
        unit_picture(args, sizes)
    else:
        slice_picture(args, sizes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
