#!/usr/bin/env python3
"""Power and IR drop tables of the hand-off, from the sign-off run folders of both levels and the IR map figures."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

SLICE_COPIES = 4
CLOCK_NS = 0.943
VIRUS_FIGURES = ("virus_expand_pct", "virus_l2_pct", "virus_response_pct")
POWER_KEYS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
              "bench_virus_start_ns", "bench_virus_end_ns", "ir_drop_pct")


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [key for key in POWER_KEYS if key not in figures]
    if missing:
        raise SystemExit(f"{path}: no figures {missing}")
    database = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.odb")), None)
    if database is None:
        raise SystemExit(f"{path}: no final database among the inputs")
    return {"figures": figures, "verdict": report.get("verdict"), "database": database[:12]}


def read_srams(folder, limits):
    """Liberty power of each SRAM instance, and the access figure that sign-off adds for IR."""
    path = os.path.join(folder, "power", "instances.tsv")
    with open(limits, "rb") as handle:
        access = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    srams = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in access:
                entry = srams.setdefault(row["cell"], {"count": 0, "liberty_mw": 0.0, "access_mw": access[row["cell"]]})
                entry["count"] += 1
                entry["liberty_mw"] += 1e3 * float(row["total_w"])
    unused = sorted(set(access) - set(srams))
    if unused:
        raise SystemExit(f"{path}: no instance of {unused}, which {limits} gives power")
    return srams


def read_virus(log):
    found = {}
    if log and os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
                if match and match.group(1) in VIRUS_FIGURES:
                    found[match.group(1)] = float(match.group(2))
    return found


def level_rows(slice_run, top_run, slice_srams, top_srams):
    one = slice_run["figures"]
    top = top_run["figures"]
    slice_access = sum(entry["count"] * entry["access_mw"] for entry in slice_srams.values())
    top_access = sum(entry["count"] * entry["access_mw"] for entry in top_srams.values())
    slice_liberty = sum(entry["liberty_mw"] for entry in slice_srams.values())
    top_liberty = sum(entry["liberty_mw"] for entry in top_srams.values())

    # The slice's SRAM power is its Liberty power and the access figure, and the
    # top counts each slice copy as a macro of the slice run's whole power
    checks = [("slice SRAMs", one["macro_power_mw"], slice_liberty + slice_access),
              ("top macros", top["macro_power_mw"],
               SLICE_COPIES * one["power_mw"] + top_liberty + top_access)]
    for label, reported, counted in checks:
        if abs(reported - counted) > 0.01:
            raise SystemExit(f"{label}: the run reports {reported:.3f} mW, the SRAM and slice rows add up to {counted:.3f}")

    def value(figures, key):
        return figures[key]

    rows = []
    slice_row = {"level": "dsu_slice, one copy"}
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "power_mw"):
        slice_row[key] = value(one, key)
    slice_row["access_mw"] = slice_access
    slice_row["sram_mw"] = value(one, "macro_power_mw")
    rows.append(slice_row)

    top_row = {"level": "dsu_top, own logic and hier-Z SRAMs"}
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw"):
        top_row[key] = value(top, key)
    top_row["access_mw"] = top_access
    top_row["sram_mw"] = value(top, "macro_power_mw") - SLICE_COPIES * value(one, "power_mw")
    top_row["power_mw"] = value(top, "power_mw") - SLICE_COPIES * value(one, "power_mw")
    rows.append(top_row)

    unit_row = {"level": "unit (top and four slices)"}
    for key in slice_row:
        if key != "level":
            unit_row[key] = top_row[key] + SLICE_COPIES * slice_row[key]
    if abs(unit_row["power_mw"] - value(top, "power_mw")) > 0.01:
        raise SystemExit("the unit's rows do not add up to the top run's power")
    rows.append(unit_row)
    return rows


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines.extend("| " + " | ".join(str(cell) for cell in row) + " |" for row in rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice-limits", default="signoff/dsu_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dsu_top.limits.toml")
    parser.add_argument("--slice-label", required=True, help="the run that made the slice's layout")
    parser.add_argument("--top-label", required=True, help="the run that made the top's layout")
    parser.add_argument("--workload-log", help="the workload run's log, for the virus figures")
    parser.add_argument("--ir", required=True, help="folder of the IR maps' figures")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()

    slice_run = read_run(args.slice_run)
    top_run = read_run(args.top_run)
    slice_srams = read_srams(args.slice_run, args.slice_limits)
    top_srams = read_srams(args.top_run, args.top_limits)
    rows = level_rows(slice_run, top_run, slice_srams, top_srams)
    virus = read_virus(args.workload_log)
    ir = {}
    for name in ("dsu_slice", "dsu_top", "unit"):
        for net in ("vdd", "vss"):
            path = os.path.join(args.ir, f"{name}_{net}.json")
            try:
                with open(path) as handle:
                    ir[name, net] = json.load(handle)
            except (OSError, ValueError) as error:
                raise SystemExit(f"{path}: {error}")

    figures = top_run["figures"]
    start = figures["bench_virus_start_ns"]
    end = figures["bench_virus_end_ns"]
    window = figures["workload_ns"]
    sources = (f"slice: {args.slice_label}, final database {slice_run['database']}, sign-off {slice_run['verdict']}; "
               f"top: {args.top_label}, final database {top_run['database']}, sign-off {top_run['verdict']}")

    def mw(number):
        return f"{number:.2f}"

    component_header = ["Level", "Internal", "Switching", "Leakage", "SRAM access for IR", "Total"]
    component_rows = [[row["level"], mw(row["internal_power_mw"]), mw(row["switching_power_mw"]),
                       mw(row["leakage_power_mw"]), mw(row["access_mw"]), mw(row["power_mw"])] for row in rows]
    group_header = ["Level", "Clock network", "Registers", "Logic", "SRAMs", "Total"]
    group_rows = [[row["level"], mw(row["clock_power_mw"]), mw(row["sequential_power_mw"]),
                   mw(row["combinational_power_mw"]), mw(row["sram_mw"]), mw(row["power_mw"])] for row in rows]
    sram_header = ["Level", "SRAM", "Count", "Liberty, each", "Access figure, each", "Counted, each"]
    sram_rows = []
    for level, srams in (("dsu_slice", slice_srams), ("dsu_top", top_srams)):
        for master, entry in sorted(srams.items()):
            each = entry["liberty_mw"] / entry["count"]
            sram_rows.append([level, master, entry["count"], mw(each), mw(entry["access_mw"]),
                              mw(each + entry["access_mw"])])
    virus_rows = []
    for name in VIRUS_FIGURES:
        virus_rows.append([name, f"{virus[name]:.1f}%" if name in virus else "not in the workload run's log yet"])

    def ir_row(label, name, net, run):
        figure = ir[name, net]
        return [label, net.upper(), f"{figure['worst_mv']:.2f} mV", f"{figure['worst_pct']:.3f}%",
                f"{figure['instance']} ({figure['x_um']:.1f}, {figure['y_um']:.1f})", run]

    ir_header = ["Level", "Net", "Worst drop", "Of 0.7 V", "Where (um)", "Run"]
    ir_rows = []
    for net in ("vdd", "vss"):
        ir_rows.append(ir_row("dsu_slice, own (share 0.4%)", "dsu_slice", net, args.slice_label))
        ir_rows.append(ir_row("dsu_top, bumps to slice pins and top cells (share 2.0%)", "dsu_top", net,
                              args.top_label))
        ir_rows.append(ir_row("unit, both levels added", "unit", net, f"{args.top_label} with {args.slice_label}"))
    scaled_header = ["Net", "Unit at virus power", "At 1.25 times", "Specification's limit"]
    scaled_rows = [[net.upper(), f"{ir['unit', net]['worst_pct']:.3f}%", f"{ir['unit', net]['scaled_pct']:.3f}%",
                    f"{ir['unit', net]['limit_pct']:.1f}%"] for net in ("vdd", "vss")]

    window_text = (f"The workload window is the power-virus part of the bench's test=workload run, from {start:.0f} to "
                   f"{end:.0f} ns ({window:.0f} ns, {window / CLOCK_NS:.0f} cycles at {CLOCK_NS} ns), at the typical "
                   f"corner and in mode func.")
    with open(args.rst, "w") as handle:
        handle.write(".. Generated by scripts/handoff_tables.py from the sign-off run folders (make handoff).\n\n")
        handle.write(f"Figures from {sources}. {window_text}\n\n")
        handle.write("Power at the virus workload in mW, by component:\n\n")
        handle.write(rst_table(component_header, component_rows))
        handle.write("\nThe same power by group:\n\n")
        handle.write(rst_table(group_header, group_rows))
        handle.write("\nSRAM power in mW. Each SRAM counts its Liberty power and the access figure that the "
                     "specification sets for IR analysis.\n\n")
        handle.write(rst_table(sram_header, sram_rows))
        handle.write("\nPower-virus figures of the workload run:\n\n")
        handle.write(rst_table(["Figure", "Value"], virus_rows))
        handle.write("\nStatic IR drop at the virus power:\n\n")
        handle.write(rst_table(ir_header, ir_rows))
        handle.write("\nThe unit's drop scaled to 1.25 times the virus power:\n\n")
        handle.write(rst_table(scaled_header, scaled_rows))
    with open(args.markdown, "w") as handle:
        handle.write("<!-- Generated by scripts/handoff_tables.py from the sign-off run folders (make handoff). -->\n\n")
        handle.write(f"Power at the virus workload in mW ({sources}). {window_text}\n\n")
        handle.write(markdown_table(component_header, component_rows))
        handle.write("\n")
        handle.write(markdown_table(group_header, group_rows))
        handle.write("\n")
        handle.write(markdown_table(["Figure", "Value"], virus_rows))
        handle.write("\n")
        handle.write(markdown_table(scaled_header, scaled_rows))
    print(f"unit {mw(rows[-1]['power_mw'])} mW; unit IR {scaled_rows[0][1]} VDD and {scaled_rows[1][1]} VSS at virus "
          f"power, {scaled_rows[0][2]} and {scaled_rows[1][2]} at 1.25 times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
