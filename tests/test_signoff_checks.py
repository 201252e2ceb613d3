import filecmp
import json
import os
import subprocess
import sys
import tempfile

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DRIVER = os.path.join(REPO, "signoff", "checks", "run_checks.py")
CASES = os.path.join(REPO, "tests", "cases", "signoff_checks")
LAYOUTS = os.path.join(CASES, "layouts")


def run(*arguments, env=None):
    with tempfile.TemporaryDirectory() as out:
        result = subprocess.run([sys.executable, DRIVER, "--out", out, *arguments], cwd=REPO, capture_output=True,
                                text=True, env={**os.environ, **(env or {})}, check=False)
        print(result.stdout + result.stderr)
        with open(os.path.join(out, "checks.json")) as handle:
            rows = {row["check"]: row["result"] for row in json.load(handle)}
    return result.returncode, rows


def judge_reports(case, pending=os.devnull):
    return run("--only", "timing", "--reports", os.path.join(CASES, case), "--pending", pending)


def check_layouts(partition="partition.def", top="top.def"):
    return run("--only", "layout", "--lef", os.path.join(LAYOUTS, "cells.lef"), "--partition-def",
               os.path.join(LAYOUTS, partition), "--top-def", os.path.join(LAYOUTS, top), "--pending", os.devnull)


# CASES

def test_cases_match_their_generator():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(CASES, "make_cases.py"), folder], check=True)
        for path, _, files in os.walk(folder):
            kept = os.path.join(CASES, os.path.relpath(path, folder))
            match, mismatch, errors = filecmp.cmpfiles(path, kept, files, shallow=False)
            assert not mismatch and not errors, (kept, mismatch, errors)


# TIMING REPORTS

def test_good_reports_pass():
    code, rows = judge_reports("reports_good")
    assert code == 0
    assert set(rows.values()) == {"PASS"}
    assert len(rows) == 68


@pytest.mark.parametrize("case, check", [
    ("reports_skew", "skew_clk_src_u_port2_slow"),
    ("reports_crossing", "crossing_u_port3_across_fast"),
    ("reports_insertion", "insertion_clk_div4_slow"),
    ("reports_boundary", "insertion_top_clk_div2_slow"),
    ("reports_share", "insertion_partition_clk_src_slow"),
    ("reports_lone", "crossing_top_fast"),
    ("reports_setup", "flat_setup_slow_func"),
    ("reports_hold", "flat_hold_fast_shift"),
    ("reports_parasitics", "flat_parasitics_slow_shift"),
])
def test_a_miss_fails(case, check):
    code, rows = judge_reports(case)
    assert code == 1
    assert rows[check] == "FAIL"
    assert [key for key, result in rows.items() if result != "PASS"] == [check]


@pytest.mark.parametrize("case, session", [
    ("reports_unparsed", "flat_func_fast"),
    ("reports_truncated", "flat_shift_slow"),
    ("reports_missing", "flat_shift_fast"),
])
def test_a_bad_report_cannot_pass(case, session):
    code, rows = judge_reports(case)
    assert code == 1
    assert rows[session] == "ERROR"


def test_a_pending_miss_passes():
    code, rows = judge_reports("reports_setup", os.path.join(CASES, "pending"))
    assert code == 0
    assert rows["flat_setup_slow_func"] == "PENDING"


def test_pending_never_covers_a_report_that_cannot_be_read():
    with tempfile.NamedTemporaryFile("w", suffix="pending") as pending:
        pending.write("flat_*  every flat figure\n")
        pending.flush()
        code, rows = judge_reports("reports_truncated", pending.name)
    assert code == 1
    assert rows["flat_shift_slow"] == "ERROR"


# LAYOUTS

def test_good_layouts_pass():
    code, rows = check_layouts()
    assert code == 0
    assert rows["keepout_trf_port"] == rows["keepout_tolosar_trf"] == "PASS"
    assert rows["channels_trf_port"] == rows["channels_tolosar_trf"] == rows["utilization_trf_port"] == "PASS"


@pytest.mark.parametrize("partition, top, check", [
    ("partition_stray.def", "top.def", "keepout_trf_port"),
    ("partition.def", "top_through.def", "keepout_tolosar_trf"),
    ("partition_channel.def", "top.def", "channels_trf_port"),
    ("partition_sparse.def", "top.def", "utilization_trf_port"),
])
def test_a_bad_layout_fails(partition, top, check):
    code, rows = check_layouts(partition, top)
    assert code == 1
    assert rows[check] == "FAIL"


def test_a_missing_layout_cannot_pass():
    code, rows = check_layouts("no_such.def")
    assert code == 1
    assert rows["layout_trf_port"] == "ERROR"


# TOOL RUNS AND STEPS

@pytest.mark.parametrize("behaviour, check, says", [
    ("hang", "extract_trf_port", "timed out"),
    ("fail", "extract_tolosar_trf", "exit 139"),
    ("quiet", "flat_func_slow", "no report"),
])
def test_a_tool_that_fails_cannot_pass(behaviour, check, says):
    code, rows = run("--only", "timing", "--build", os.path.join(CASES, "levels"), "--timeout", "3",
                     "--shell", f"bash {os.path.join(CASES, 'fake_shell.sh')}", env={"FAKE_SHELL": behaviour})
    assert code == 1
    assert rows[check] == "ERROR"


def test_a_failed_step_fails():
    code, rows = run("--only", "steps", "--step", "reset_check=exit 3", "--step", "scan_shift=true")
    assert code == 1
    assert rows == {"reset_check": "FAIL", "scan_shift": "PASS"}


# REAL LAYOUTS

BUILT = [os.path.join(REPO, "build", level, "final.def") for level in ("trf_port", "tolosar_trf")]


@pytest.mark.skipif(not all(os.path.exists(path) for path in BUILT), reason="no final layout of both levels in build/")
def test_built_layouts_are_checked():
    # Figures may miss here; every check must still run and give one.
    code, rows = run("--only", "timing,clock_slew,layout")
    assert "ERROR" not in rows.values()
    assert len([key for key in rows if key.startswith("flat_setup_")]) == 4
    assert len([key for key in rows if key.startswith("crossing_")]) == 18
    assert len([key for key in rows if key.startswith("clock_tree_slew_")]) == 12
    assert code == (1 if "FAIL" in rows.values() else 0)
