import hashlib
import json
import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "flow", "handoff_compare.py")
CASES = os.path.join(REPO, "tests", "cases", "handoff_compare")
CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def run(*arguments, env=None):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], cwd=REPO, capture_output=True, text=True,
                            env={**os.environ, **(env or {})}, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


# SETUP
# A hand-off folder with stand-in views, a layout and a sign-off report that names their hashes.

@pytest.fixture
def handoff(tmp_path):
    folder = tmp_path / "handoff"
    folder.mkdir()
    for corner in CORNERS:
        (folder / f"trf_port_{corner}.lib").write_text(f"library (trf_port_{corner}) {{}}\n")
    for mode in ("func", "shift"):
        shutil.copy(os.path.join(CASES, "standalone.sdc"), folder / f"tolosar_trf.{mode}.sdc")
    layout = tmp_path / "final.def"
    layout.write_text("DESIGN tolosar_trf ;\n")
    (folder / "manifest.txt").write_text(f"commit abc1234\n{sha256(layout)}  build/tolosar_trf/final.def\n")

    with open(os.path.join(CASES, "figures.json")) as handle:
        figures = json.load(handle)
    inputs = {"build/tolosar_trf/final.def": sha256(layout)}
    inputs.update({f"build/trf_port/trf_port_{corner}.lib": sha256(folder / f"trf_port_{corner}.lib")
                   for corner in CORNERS})
    for name in ("func_mode.sdc", "tolosar_trf.sdc", "tolosar_trf_shift.sdc"):
        inputs[f"constraints/{name}"] = sha256(os.path.join(REPO, "constraints", name))
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": "PASS", "figures": figures, "inputs": inputs}))

    slacks = {f"{mode} {corner}": {check: figures[f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"]
                                   for check in ("setup", "hold")}
              for mode in ("func", "shift") for corner in CORNERS}
    return {"folder": folder, "layout": layout, "report": report, "slacks": slacks, "tmp": tmp_path}


def compare(case, slacks=None, extra=()):
    slack_file = case["tmp"] / "slacks.json"
    slack_file.write_text(json.dumps(slacks if slacks is not None else case["slacks"]))
    timer = f"{sys.executable} {os.path.join(CASES, 'fake_timer.py')}"
    return run("--handoff", str(case["folder"]), "--signoff", str(case["report"]), "--layout", str(case["layout"]),
               "--timer", timer, "--threads", "2", "--out", str(case["tmp"] / "out"), *extra,
               env={"FAKE_SLACKS": str(slack_file)})


# STAND-ALONE SDC

def test_resolved_sdc_stands_alone():
    code, _ = run("--check-sdc", os.path.join(CASES, "standalone.sdc"))
    assert code == 0


def test_sdc_with_sign_off_procedures_is_refused():
    code, output = run("--check-sdc", os.path.join(CASES, "sourced.sdc"))
    assert code == 1
    for problem in ("sources a file", "calls a sign-off SDC procedure", "names a path on this machine"):
        assert problem in output


def test_sdc_without_the_clock_path_limit_is_refused():
    code, output = run("--check-sdc", os.path.join(CASES, "no_clock_path_limit.sdc"))
    assert code == 1
    assert "no clock-path transition limit" in output


# COMPARISON

def test_slack_within_the_limit_passes(handoff):
    slacks = handoff["slacks"]
    slacks["func fast"]["hold"] *= 1.019
    slacks["shift slow"]["setup"] *= 0.985
    code, output = compare(handoff, slacks)
    assert code == 0
    assert "HANDOFF COMPARE PASS: 12 figures" in output
    with open(handoff["tmp"] / "out" / "compare.json") as handle:
        rows = json.load(handle)["rows"]
    assert len(rows) == 12 and all(row["within"] for row in rows)


def test_slack_beyond_the_limit_fails(handoff):
    slacks = handoff["slacks"]
    slacks["func fast"]["hold"] *= 1.03
    code, output = compare(handoff, slacks)
    assert code == 1
    assert "HANDOFF COMPARE FAIL: 1 of 12 figures" in output
    failed = [line for line in output.splitlines() if line.rstrip().endswith("FAIL")]
    assert len(failed) == 1 and failed[0].split()[:3] == ["func", "fast", "hold"]


def test_session_without_slack_is_an_error(handoff):
    slacks = handoff["slacks"]
    del slacks["shift typical"]
    code, output = compare(handoff, slacks)
    assert code == 2
    assert "the shift session at typical gave no slack" in output


def test_report_of_another_layout_is_an_error(handoff):
    handoff["layout"].write_text("DESIGN tolosar_trf ; # rebuilt\n")
    code, output = compare(handoff)
    assert code == 2
    assert "not of this hand-off" in output
    assert "the hand-off was not built from" in output


def test_report_without_a_figure_is_an_error(handoff):
    report = json.loads(handoff["report"].read_text())
    del report["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"]
    handoff["report"].write_text(json.dumps(report))
    code, output = compare(handoff)
    assert code == 2
    assert "no hold_slack_shift_fast_1p32V_m40C_ns" in output


def test_sdc_that_does_not_stand_alone_is_not_timed(handoff):
    code, output = compare(handoff, extra=("--sdc", f"func={os.path.join(CASES, 'sourced.sdc')}"))
    assert code == 2
    assert "does not stand alone" in output
