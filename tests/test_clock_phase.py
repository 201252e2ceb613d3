import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/clock_phase"
VIEWS = ROOT / "build/checks/views"


def run_check(tree, out, *arguments):
    result = subprocess.run(["bash", "tools/run_clock_phase.sh", "--out", str(out), *map(str, arguments)], cwd=tree,
                            capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result


def faulty_tree(destination, patch):
    for folder in ("rtl", "tb", "tools"):
        shutil.copytree(ROOT / folder, destination / folder)
    shutil.copy(ROOT / "design.json", destination)
    subprocess.run(["patch", "-p1", "-i", str(CASES / patch)], cwd=destination, check=True, capture_output=True)
    return destination


def final_netlists():
    missing = [name for name in ("tolosar_trf.v", "trf_port.v") if not (VIEWS / name).is_file()]
    assert not missing, f"no final netlists in {VIEWS}: {missing}; run the project's checks first"
    return VIEWS


def test_passes_on_rtl(tmp_path):
    result = run_check(ROOT, tmp_path)
    assert result.returncode == 0
    assert "clock phase check on 19 phase outputs and clock pins" in result.stdout
    assert "CLOCK PHASE PASS: phase" in result.stdout


def test_fails_on_top_divider_started_on_other_phase(tmp_path):
    tree = faulty_tree(tmp_path / "tree", "top_other_phase.patch")
    result = run_check(tree, tmp_path / "out")
    assert result.returncode != 0
    assert "clock phase: half-rate edges differ" in result.stdout


def test_fails_on_top_gate_with_inverted_enable_stage(tmp_path):
    tree = faulty_tree(tmp_path / "tree", "top_half_rate_inverted.patch")
    result = run_check(tree, tmp_path / "out")
    assert result.returncode != 0
    assert "clock phase: u_group_top clk_div2 rose" in result.stdout


def test_phase_outputs_alone_fail_on_port_divider_started_on_other_phase(tmp_path):
    tree = faulty_tree(tmp_path / "tree", "port2_other_phase.patch")
    result = run_check(tree, tmp_path / "out", "--ports")
    assert result.returncode != 0
    assert "clock phase: half-rate edges differ" in result.stdout


def test_passes_on_final_netlists(tmp_path):
    result = run_check(ROOT, tmp_path, "--netlists", final_netlists())
    assert result.returncode == 0
    assert "clock phase check on 19 phase outputs and clock pins" in result.stdout


def test_fails_on_final_netlist_with_top_gate_enable_inverted(tmp_path):
    netlists = tmp_path / "netlists"
    subprocess.run([sys.executable, str(CASES / "invert_gate_enable.py"), str(final_netlists()), str(netlists)],
                   check=True)
    result = run_check(ROOT, tmp_path / "out", "--netlists", netlists)
    assert result.returncode != 0
    assert "clock phase: u_group_top clk_div2 rose" in result.stdout
