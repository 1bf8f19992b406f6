"""The IR map script on small voltage tables and layouts."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "ir_map.py"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def geometry(tmp_path, name, design, die, macros=(), pins=(), straps=()):
    path = tmp_path / name
    path.write_text(json.dumps({"design": design, "die": die, "core": die, "macros": list(macros),
                                "supply_pins": list(pins), "local_straps": list(straps)}))
    return path


def slice_geometry(tmp_path):
    sram = {"name": "u_ram", "master": "fakeram7_64x256", "kind": "sram", "orient": "MY", "box": [0, 0, 2, 3]}
    pin = {"net": "VDD", "layer": "M6", "box": [0, 1, 10, 1.2]}
    strap = {"layer": "M5", "box": [4, 0, 5, 3]}
    return geometry(tmp_path, "slice.json", "dsu_slice", [0, 0, 10, 4], [sram], [pin], [strap])


def top_geometry(tmp_path, orient="MY"):
    copies = [{"name": "u_slice0", "master": "dsu_slice", "kind": "block", "orient": "R0", "box": [0, 0, 10, 4]},
              {"name": "u_slice1", "master": "dsu_slice", "kind": "block", "orient": orient, "box": [20, 0, 30, 4]}]
    return geometry(tmp_path, "top.json", "dsu_top", [0, 0, 30, 4], copies)


def run(tmp_path, kind, table_text, geometry_path, *extra):
    table = tmp_path / f"{kind}.VDD.voltage.csv"
    table.write_text(table_text)
    png = tmp_path / f"{kind}.png"
    summary = tmp_path / f"{kind}.json"
    result = subprocess.run([sys.executable, str(SCRIPT), kind, str(table), str(png), "--geometry", str(geometry_path),
                             "--net", "VDD", "--supply", "0.7", "--scale-pct", "0.4", "--summary", str(summary),
                             *extra], capture_output=True, text=True)
    return result, png, summary


def test_level_worst_drop_and_picture(tmp_path):
    rows = HEADER + "a,VDD,M1,1.0,1.0,0.700\nb,VDD,M1,3.0,2.0,0.6972\nc,VDD,M1,8.5,1.0,0.6990\n"
    result, png, summary = run(tmp_path, "level", rows, slice_geometry(tmp_path), "--bin-um", "0.5")
    assert result.returncode == 0, result.stderr
    assert "worst drop 2.800 mV, 0.400% at b (3.000, 2.000)" in result.stdout
    assert png.read_bytes().startswith(b"\x89PNG\r\n\x1a\n")
    assert png.stat().st_size < 200_000
    assert json.loads(summary.read_text())["instance"] == "b"


def test_unit_adds_the_top_drop_at_each_copy(tmp_path):
    slice_rows = HEADER + "near,VDD,M1,1.0,2.0,0.6990\nfar,VDD,M1,9.0,2.0,0.6980\n"
    slice_table = tmp_path / "slice.VDD.voltage.csv"
    slice_table.write_text(slice_rows)
    top_rows = HEADER + "u_slice0,VDD,M1,5.0,2.0,0.6950\nu_slice1,VDD,M1,25.0,2.0,0.6930\nspine,VDD,M1,15.0,2.0,0.6960\n"
    result, png, summary = run(tmp_path, "unit", top_rows, top_geometry(tmp_path), "--slice-table", str(slice_table),
                               "--slice-geometry", str(slice_geometry(tmp_path)), "--bin-um", "0.5")
    assert result.returncode == 0, result.stderr
    figures = json.loads(summary.read_text())
    # 7 mV at u_slice1's pins and 2 mV of the slice's own; the mirrored copy
    # puts its cell 'far' at 20 + 10 - 9 = 21 um
    assert figures["worst_mv"] == 9.0
    assert figures["instance"] == "u_slice1/far"
    assert figures["x_um"] == 21.0
    assert figures["scaled_pct"] == round(100 * 0.009 * 1.25 / 0.7, 4)
    assert figures["at_slice_pins_mv"] == {"u_slice0": 5.0, "u_slice1": 7.0}


def test_unit_without_a_copy_row_fails(tmp_path):
    slice_table = tmp_path / "slice.VDD.voltage.csv"
    slice_table.write_text(HEADER + "near,VDD,M1,1.0,2.0,0.6990\n")
    top_rows = HEADER + "u_slice0,VDD,M1,5.0,2.0,0.6950\n"
    result, png, _ = run(tmp_path, "unit", top_rows, top_geometry(tmp_path), "--slice-table", str(slice_table),
                         "--slice-geometry", str(slice_geometry(tmp_path)))
    assert result.returncode != 0
    assert "no row for block u_slice1" in result.stderr
    assert not png.exists()


def test_unit_with_an_unknown_orientation_fails(tmp_path):
    slice_table = tmp_path / "slice.VDD.voltage.csv"
    slice_table.write_text(HEADER + "near,VDD,M1,1.0,2.0,0.6990\n")
    top_rows = HEADER + "u_slice0,VDD,M1,5.0,2.0,0.6950\nu_slice1,VDD,M1,25.0,2.0,0.6930\n"
    result, _, _ = run(tmp_path, "unit", top_rows, top_geometry(tmp_path, orient="R90"), "--slice-table",
                       str(slice_table), "--slice-geometry", str(slice_geometry(tmp_path)))
    assert result.returncode != 0
    assert "orientation R90" in result.stderr


def test_unreadable_table_fails(tmp_path):
    result, png, _ = run(tmp_path, "level", "Instance,Voltage\nx,0.7\n", slice_geometry(tmp_path))
    assert result.returncode != 0
    assert not png.exists()
    bad = HEADER + "a,VDD,M1,0.0,zero,0.7\n"
    result, png, _ = run(tmp_path, "level", bad, slice_geometry(tmp_path))
    assert result.returncode != 0
    assert "unreadable row" in result.stderr


def test_layout_file_without_macros_fails(tmp_path):
    path = tmp_path / "bad.json"
    path.write_text(json.dumps({"design": "dsu_slice", "die": [0, 0, 10, 4]}))
    result, png, _ = run(tmp_path, "level", HEADER + "a,VDD,M1,1.0,1.0,0.699\n", path)
    assert result.returncode != 0
    assert "no macros" in result.stderr
