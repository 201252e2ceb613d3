import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_check(tree):
    return subprocess.run(["bash", "tools/run_reset_check.sh"], cwd=tree, capture_output=True, text=True)


def copy_tree(destination):
    for folder in ("rtl", "tb", "tools"):
        shutil.copytree(ROOT / folder, destination / folder)
    (destination / "build").mkdir()


def test_reset_check_passes_on_design():
    result = run_check(ROOT)
    assert result.returncode == 0, result.stdout + result.stderr


def test_reset_check_fails_on_unknown_control_output(tmp_path):
    copy_tree(tmp_path)
    patch = ROOT / "tests/cases/reset_check_unknown_valid.patch"
    subprocess.run(["patch", "-p1", "-i", str(patch)], cwd=tmp_path, check=True, capture_output=True)
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "RESET CHECK FAIL" in result.stdout
