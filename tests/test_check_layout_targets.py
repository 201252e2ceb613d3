import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "flow", "check_layout_targets.py")
CASE = os.path.join(REPO, "tests", "cases", "layout_bad")


def run_check(level, def_file):
    return subprocess.run([sys.executable, CHECK, level, def_file], capture_output=True, text=True, check=False)


def test_bad_case_matches_its_generator():
    with tempfile.TemporaryDirectory() as folder:
        fresh = os.path.join(folder, "trf_port.def")
        subprocess.run([sys.executable, os.path.join(CASE, "make_case.py"), fresh], check=True)
        with open(fresh) as new, open(os.path.join(CASE, "trf_port.def")) as kept:
            assert new.read() == kept.read()


def test_bad_partition_fails():
    result = run_check("trf_port", os.path.join(CASE, "trf_port.def"))
    print(result.stdout)
    assert result.returncode == 1
    for name in ("band height", "keep-out placement blockage", "keep-out routing blockage", "keep-out free of rows",
                 "keep-out free of cells", "pin sides", "macro orientation", "scan chains", "chip layer left free"):
        assert f"FAIL  {name}:" in result.stdout


def test_missing_layout_cannot_pass():
    result = run_check("trf_port", os.path.join(CASE, "no_such.def"))
    assert result.returncode == 2
