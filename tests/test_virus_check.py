"""The power-virus check on workload logs that meet and miss the targets."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "virus_check.py"
CASES = ROOT / "tests" / "cases"


def run(log, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(log), *extra], capture_output=True, text=True)


def pending(tmp_path, rows):
    path = tmp_path / "pending"
    path.write_text(rows)
    return str(path)


def test_met_log_passes():
    result = run(CASES / "virus_workload_met.txt")
    assert result.returncode == 0, result.stdout
    assert "virus check: PASS" in result.stdout


def test_low_figures_fail():
    result = run(CASES / "virus_workload_low.txt")
    assert result.returncode == 1
    assert "virus_l2_pct" in result.stdout and "MISSED" in result.stdout
    assert "virus check: FAIL, 2 of 5 figures missed" in result.stdout


def test_missing_figure_line_fails(tmp_path):
    log = tmp_path / "workload.log"
    lines = (CASES / "virus_workload_met.txt").read_text().splitlines(keepends=True)
    log.write_text("".join(line for line in lines if "virus_response_pct" not in line))
    result = run(log, "--pending", pending(tmp_path, "virus_check  listed\n"))
    assert result.returncode == 1
    assert "no figure line for virus_response_pct" in result.stdout


def test_unreadable_figure_and_failed_run_fail(tmp_path):
    text = (CASES / "virus_workload_met.txt").read_text()
    log = tmp_path / "workload.log"
    log.write_text(text.replace("virus_l2_pct 91", "virus_l2_pct 91.5"))
    assert run(log).returncode == 1
    log.write_text(text.replace("BENCH PASS", "BENCH FAIL: 1 mismatches in test workload"))
    result = run(log)
    assert result.returncode == 1
    assert "did not end with BENCH PASS" in result.stdout
    assert run(tmp_path / "absent.log").returncode == 1


def test_listed_miss_stays_open(tmp_path):
    rows = "dsu_top:slack  other item\nvirus_check  L2 port below 90%\n"
    result = run(CASES / "virus_workload_low.txt", "--pending", pending(tmp_path, rows))
    assert result.returncode == 0, result.stdout
    assert "virus check: OPEN, 2 of 5 figures missed" in result.stdout


def test_listed_row_without_miss_fails(tmp_path):
    result = run(CASES / "virus_workload_met.txt", "--pending", pending(tmp_path, "virus_check  L2 port below 90%\n"))
    assert result.returncode == 1
    assert "must leave" in result.stdout
