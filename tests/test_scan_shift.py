import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SMALL = ROOT / "tests/cases/scan_shift_small"
BREAK = ROOT / "tests/cases/scan_shift_break.py"
LEVELS = ("trf_port", "tolosar_trf")

# The real netlists are written from the layout databases, so these tests need a layout in build/.
have_layout = all(list((ROOT / "build" / level).glob("[0-9]*_*.odb")) and
                  (ROOT / "build" / level / "reports/6_scan_chains.txt").is_file() for level in LEVELS)
needs_layout = pytest.mark.skipif(not have_layout, reason="no layout of both levels in build/")

# Failed chains in the simulation summary for each defect
FAILED_CHAINS = {"tie": 1, "swap": 2}


def run_check(*arguments):
    result = subprocess.run(["bash", "tools/run_scan_shift.sh", *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result


def break_netlist(source, target, defect):
    subprocess.run([sys.executable, str(BREAK), "trf_port", str(source), str(target), "--defect", defect],
                   cwd=ROOT, check=True)


def test_small_case_matches_its_generator(tmp_path):
    subprocess.run([sys.executable, str(SMALL / "make_case.py"), str(tmp_path)], check=True)
    for name in ("trf_port.v", "trf_port.chains.txt"):
        assert (tmp_path / name).read_text() == (SMALL / name).read_text()


def test_small_case_passes(tmp_path):
    result = run_check("--netlists", SMALL, "--out", tmp_path, "trf_port")
    assert result.returncode == 0
    assert "SCAN SHIFT PASS: 4 chains" in result.stdout


@pytest.mark.parametrize("defect", sorted(FAILED_CHAINS))
def test_small_case_with_defect_fails(tmp_path, defect):
    break_netlist(SMALL, tmp_path / "broken", defect)
    result = run_check("--netlists", tmp_path / "broken", "--out", tmp_path / "run", "trf_port")
    assert result.returncode == 1
    assert f"SCAN SHIFT FAIL: {FAILED_CHAINS[defect]} of 4 chains" in result.stdout
    assert "SCAN SHIFT FAIL: trf_port" in result.stdout


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "empty").mkdir()
    result = run_check("--netlists", tmp_path / "empty", "--out", tmp_path / "run", "trf_port")
    assert result.returncode == 1
    assert "SCAN SHIFT FAIL: trf_port" in result.stdout


@needs_layout
def test_real_netlists_pass(tmp_path):
    result = run_check("--out", tmp_path)
    assert result.returncode == 0
    assert "SCAN SHIFT PASS: 4 chains" in result.stdout
    assert "SCAN SHIFT PASS: 19 chains" in result.stdout


@needs_layout
@pytest.mark.parametrize("defect", sorted(FAILED_CHAINS))
def test_real_partition_with_defect_fails(tmp_path, defect):
    result = run_check("--out", tmp_path / "real", "trf_port")
    assert result.returncode == 0
    source = tmp_path / "real/trf_port"
    break_netlist(source, tmp_path / "broken", defect)
    result = run_check("--netlists", tmp_path / "broken", "--out", tmp_path / "run", "trf_port")
    assert result.returncode == 1
    assert f"SCAN SHIFT FAIL: {FAILED_CHAINS[defect]} of 4 chains" in result.stdout


@needs_layout
def test_real_top_with_broken_partition_fails(tmp_path):
    result = run_check("--out", tmp_path / "real", "tolosar_trf")
    assert result.returncode == 0
    source = tmp_path / "real/tolosar_trf"
    break_netlist(source, tmp_path / "broken", "tie")
    for name in ("tolosar_trf.v", "tolosar_trf.chains.txt"):
        (tmp_path / "broken" / name).write_text((source / name).read_text())
    result = run_check("--netlists", tmp_path / "broken", "--out", tmp_path / "run", "tolosar_trf")
    assert result.returncode == 1
    assert "SCAN SHIFT FAIL: 4 of 19 chains" in result.stdout
