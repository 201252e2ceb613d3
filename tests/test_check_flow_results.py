import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/check_flow_results.py"


def make_level(folder, router=0, antenna=0, setup=0.3, hold=0.05):
    reports = folder / "reports"
    reports.mkdir(parents=True)
    (reports / "10_detail_route_summary.txt").write_text(f"router violations {router}  antenna violations {antenna}\n")
    (reports / "11_finish_summary.txt").write_text(
        "cells 10  cell area 1 um2  row area 2 um2  utilization 50.0 %\n"
        f"func setup: worst slack max {setup:.3f}  tns max 0.000\n"
        f"func hold: worst slack min {hold:.3f}  tns min 0.000\n")
    return folder


def run(pending, *levels):
    return subprocess.run([sys.executable, str(SCRIPT), str(pending), *map(str, levels)], capture_output=True,
                          text=True)


def test_clean_level_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    assert run(pending, make_level(tmp_path / "block")).returncode == 0


def test_router_violation_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    result = run(pending, make_level(tmp_path / "block", router=3))
    assert result.returncode == 1
    assert "FAIL    flow_router_block 3" in result.stdout


def test_negative_setup_fails_unless_pending(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    level = make_level(tmp_path / "block", setup=-0.12)
    assert run(pending, level).returncode == 1
    pending.write_text("flow_setup_block   -0.12 ns at the table read\n")
    assert run(pending, level).returncode == 0


def test_missing_report_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    (tmp_path / "block").mkdir()
    assert run(pending, tmp_path / "block").returncode == 1


def test_unparsed_summary_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    level = make_level(tmp_path / "block")
    (level / "reports/11_finish_summary.txt").write_text("func setup: see log\n")
    assert run(pending, level).returncode == 1
