#!/usr/bin/env python3
"""Holds a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

DUMP = r"""
read_db @ODB@
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {b} { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
# A net's source through buffers: the driving instance and its output net
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return [list - [$net getName]]
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list [$inst getName] [$net getName]]
        }
        set net [$input getNet]
    }
    return [list - [$net getName]]
}
set out [open @OUT@ w]
puts $out [join [list die {*}[box [$block getDieArea]]] \t]
puts $out [join [list core {*}[box [$block getCoreArea]]] \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [join [box [$iterm getBBox]] " "]
            }
        }
    }
    set nets {}
    foreach pin {SE SI} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lassign [source_of [$iterm getNet]] driver net
            lappend nets [expr {$pin eq "SE" ? $net : $driver}]
        } else {
            lappend nets -
        }
    }
    set group [$inst getGroup]
    set group [expr {$group eq "NULL" ? "-" : [$group getName]}]
    puts $out [join [list inst [$inst getName] [$master getName] [$master isBlock] [join [box [$inst getBBox]] " "] \
        [$inst getOrient] [$inst getPlacementStatus] {*}$nets $group [join [lsort -unique $pins] ";"]] \t]
}
foreach region [$block getRegions] {
    foreach shape [$region getBoundaries] {
        puts $out [join [list region [$region getName] [join [box $shape] " "]] \t]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $out [join [list port [$bterm getName] [$bterm getSigType] [[$shape getTechLayer] getName] [join [box $shape] " "]] \t]
        }
    }
}
set layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set layers supply_layer [[$shape getTechLayer] getName] 1 }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia]} { dict set layers signal_layer [[$shape getTechLayer] getName] 1 }
        }
    }
}
dict for {kind found} $layers {
    foreach layer [dict keys $found] { puts $out "$kind\t$layer" }
}
close $out
"""


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump(odb):
    layout = {"instances": [], "ports": [], "supply_layers": [], "signal_layers": [], "regions": {}}
    with tempfile.TemporaryDirectory() as folder:
        out_path = os.path.join(folder, "layout.tsv")
        tcl_path = os.path.join(folder, "dump.tcl")
        with open(tcl_path, "w") as handle:
            handle.write(DUMP.replace("@ODB@", odb).replace("@OUT@", out_path))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl_path],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(out_path):
            sys.exit(f"openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(out_path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]

    def numbers(text):
        return [float(value) for value in text.split()]

    for fields in lines:
        kind = fields[0]
        if kind in ("die", "core"):
            layout[kind] = [float(value) for value in fields[1:5]]
        elif kind == "inst":
            name, master, block, box, orient, status, se, si, group = fields[1:10]
            pins = [numbers(pin) for pin in fields[10].split(";") if pin] if len(fields) > 10 else []
            layout["instances"].append({"name": name, "master": master, "block": block == "1",
                                        "box": numbers(box), "orient": orient, "status": status,
                                        "se": se, "si": si, "group": group, "pins": pins})
        elif kind == "region":
            layout["regions"][fields[1]] = numbers(fields[2])
        elif kind == "port":
            layout["ports"].append({"name": fields[1], "use": fields[2], "layer": fields[3],
                                    "box": numbers(fields[4])})
        elif kind in ("supply_layer", "signal_layer"):
            layout[kind + "s"].append(fields[1])
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the slice flow's settings.tcl")
    parser.add_argument("--platform", required=True, help="the flow's platform.tcl")
    parser.add_argument("--synth-stat", required=True, help="synthesis stat.json")
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="report scan chains that are not stitched yet without failing")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings.update(read_settings(args.platform))
    layout = dump(args.odb)
    failures = []

    def check(name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    die = layout["die"]
    core = layout["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = float(settings["slice_aspect"])
    frozen = (float(settings["slice_die_width"]), float(settings["slice_die_height"]))
    check("outline", height > width and abs(height / width - aspect) <= 0.01 * aspect
          and abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005,
          f"{width:.3f} x {height:.3f} um, {height / width:.3f}:1 against {aspect}:1, long side vertical, "
          f"frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # Starting utilization from synthesis
    with open(args.synth_stat) as handle:
        text = handle.read()
    # Yosys logs its Liberty reads ahead of the JSON
    stat = json.loads(text[text.index("\n{") + 1:] if not text.startswith("{") else text)
    top = stat["design"] if "design" in stat else stat
    synthesized = float(top["area"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = 100.0 * float(settings["slice_utilization"])
    starting = 100.0 * synthesized / core_area
    # The frozen outline was set for the target; later RTL may fill it further, but
    # an outline larger than the target needs (a lower utilization) costs die area
    check("starting utilization", starting >= target - 1.0,
          f"{starting:.1f}% (cells and SRAMs at synthesis over the core of the frozen outline), "
          f"target {target:.0f}% at the first synthesis, at least {target - 1.0:.0f}% now")

    instances = layout["instances"]
    macros = [inst for inst in instances if inst["block"]]
    cells = [inst for inst in instances if not inst["block"]]
    placed_area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in instances)
    print(f"      placed utilization {100.0 * placed_area / core_area:.1f}% ({len(cells)} cells)")

    unplaced = [i["name"] for i in instances if i["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Keep-outs
    halo = float(settings["slice_macro_halo"])
    grown = [[m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo] for m in macros]
    intruders = [c["name"] for c in cells for keepout in grown if overlaps(c["box"], keepout)]
    check("keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of an SRAM {intruders[:3]}")

    # Macro orientation: signal pins on the side that faces the logic (right)
    wrong = []
    for macro in macros:
        centre = (macro["box"][0] + macro["box"][2]) / 2
        if not macro["pins"] or any((pin[0] + pin[2]) / 2 < centre for pin in macro["pins"]):
            wrong.append(f"{macro['name']} ({macro['master']}, {macro['orient']})")
    check("macro orientation", bool(macros) and not wrong, f"{len(macros)} SRAMs, pins away from the logic: {wrong}")

    column = [m for m in macros if m["master"] in ("fakeram7_64x256", "fakeram7_128x64")]
    outer = [m["name"] for m in column if abs(m["box"][0] - core[0]) > 0.1]
    check("SRAM column", len(column) == 3 and not outer,
          f"{len(column)} tile-buffer SRAMs, off the outer edge: {outer}")

    # Ports
    ports = [p for p in layout["ports"] if p["use"] not in ("POWER", "GROUND")]
    off_edge = [p["name"] for p in ports if abs(p["box"][2] - die[2]) > 0.001]
    bad_layer = [p["name"] for p in ports if p["layer"] not in ("M4", "M6")]
    check("port side", bool(ports) and not off_edge, f"{len(ports)} port shapes, off the spine edge: {off_edge[:5]}")
    check("port layers", not bad_layer, f"off M4 and M6: {bad_layer[:5]}")
    clock = [p for p in ports if p["name"] == "clk"]
    middle = (die[1] + die[3]) / 2
    check("clock pin", len(clock) == 1 and abs((clock[0]["box"][1] + clock[0]["box"][3]) / 2 - middle) <= 1.0,
          f"clk at the middle of the port edge ({middle:.2f} um)")
    supply = [p for p in layout["ports"] if p["use"] in ("POWER", "GROUND")]
    check("supply pins", bool(supply) and all(p["layer"] == "M6" for p in supply),
          f"{len(supply)} supply pin shapes, layers {sorted({p['layer'] for p in supply})}")

    # Routing layers
    top_layer = LAYERS.index(settings["platform_max_signal_layer"])
    high = [layer for layer in layout["signal_layers"] + layout["supply_layers"] if LAYERS.index(layer) > top_layer]
    high += [p["name"] for p in layout["ports"] if LAYERS.index(p["layer"]) > top_layer]
    check("routing layers", not high, f"above {settings['platform_max_signal_layer']}: {high[:5]}")

    # Scan
    plain = [c["name"] for c in cells if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    scan = [c for c in cells if c["master"].startswith("SDF")]
    check("scan flops", bool(scan) and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan {plain[:3]}")
    se_nets = {c["se"] for c in scan}
    check("scan enable", se_nets == {"scan_en"}, f"SE nets {sorted(se_nets)[:3]}")
    # The SE source is traced back through buffers to a port net, the SI source
    # to the driving instance, which is the flop itself until stitching
    unstitched = [c["name"] for c in scan if c["si"] == c["name"]]
    detail = f"{len(unstitched)} of {len(scan)} scan flops not stitched"
    if unstitched and args.allow_unstitched:
        print(f"note  scan chains: {detail} (allowed by --allow-unstitched)")
    else:
        check("scan chains", not unstitched, detail)

    # Fences: every cell of the fenced logic stands inside its fence
    for region, path in (("tile_buffer", settings["slice_tile_buffer_path"]), ("lanes", settings["slice_lane_path"])):
        box = layout["regions"].get(region)
        members = [c for c in cells if c["name"].replace("\\", "").startswith(path + ".")]
        outside = [c["name"] for c in members if box is None
                   or not (box[0] <= (c["box"][0] + c["box"][2]) / 2 <= box[2] and box[1] <= (c["box"][1] + c["box"][3]) / 2 <= box[3])]
        check(f"{region} fence", box is not None and bool(members) and not outside,
              f"{len(members) - len(outside)} of {len(members)} cells of {path} inside {box}")

    # Chains: each starts at a port, and together they hold every scan flop in balance
    if not unstitched:
        following = {c["si"]: c["name"] for c in scan if c["si"] != "-"}
        lengths = []
        for head in [c["name"] for c in scan if c["si"] == "-"]:
            length, name = 1, head
            while name in following and length <= len(scan):
                name = following[name]
                length += 1
            lengths.append(length)
        scan_ports = [p for p in ports if p["name"].startswith("scan_in[")]
        check("scan chain count", len(lengths) == len(scan_ports) and sum(lengths) == len(scan),
              f"{len(lengths)} chains from {len(scan_ports)} scan_in ports, {sum(lengths)} of {len(scan)} flops")
        check("scan chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1, f"lengths {sorted(lengths)}")

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
