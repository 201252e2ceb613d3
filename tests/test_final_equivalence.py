import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BREAK = ROOT / "tests/cases/final_equivalence_break.py"
NETLIST = "build/handoff/trf_port.v"

# The netlist is written from the partition's final layout as it stands; the layout is not rebuilt here.
have_layout = (ROOT / "build/trf_port/final.odb").is_file()
needs_layout = pytest.mark.skipif(not have_layout, reason="no final layout of trf_port in build/")
KEEP_LAYOUT = ["-o", "build/trf_port/final.odb"]


def make(*arguments):
    result = subprocess.run(["make", *KEEP_LAYOUT, *map(str, arguments)], cwd=ROOT, capture_output=True,
                            text=True, check=False)
    print(result.stdout + result.stderr)
    return result


def run_check(netlist, folder):
    return make(f"EQUIVALENCE_NETLIST_trf_port={netlist}", f"EQUIVALENCE_DIR_trf_port={folder}",
                f"{folder}/passed")


@pytest.fixture(scope="module")
def netlist():
    if not have_layout:
        pytest.skip("no final layout of trf_port in build/")
    assert make(NETLIST).returncode == 0
    return ROOT / NETLIST


@needs_layout
def test_routed_netlist_passes(netlist, tmp_path):
    result = run_check(netlist, tmp_path / "run")
    assert result.returncode == 0
    assert "FINAL EQUIVALENCE PASS: trf_port" in result.stdout


@needs_layout
def test_routed_netlist_with_one_gate_changed_fails(netlist, tmp_path):
    broken = tmp_path / "broken.v"
    subprocess.run([sys.executable, str(BREAK), str(netlist), str(broken)], cwd=ROOT, check=True)
    result = run_check(broken, tmp_path / "run")
    assert result.returncode != 0
    assert "FINAL EQUIVALENCE FAIL: trf_port differs from the RTL" in result.stdout
