import os
import re
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "signoff", "checks", "antenna_strict.py")
MAKE_CASE = os.path.join(REPO, "tests", "cases", "antenna_strict", "make_case.py")
KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "antenna.drc")

# The victim's two gates have 0.2418 um2, and 0.3 um of Metal2 width, so 400 um of wire gives a
# ratio of about 497 and 169 um about 210.
LONG = 400.0
MARGIN = 169.0
SHORT = 10.0


def make_case(folder, length, driver=False):
    gds, def_file = folder / "case.gds", folder / "case.def"
    python = os.environ.get("PYTHON_EXE", sys.executable)
    subprocess.run([python, MAKE_CASE, str(gds), str(def_file), "--length", str(length)] + (["--driver"] if driver else []),
                   check=True)
    return gds, def_file


def check(folder, gds, *arguments, def_file=None):
    command = [sys.executable, CHECK, "--gds", str(gds), "--top", "antenna_case", "--out", str(folder / "out"),
               "--threads", "1"] + (["--def", f"antenna_case={def_file}"] if def_file else []) + list(arguments)
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


# DECK RUNS

def test_long_wire_on_a_gate_fails(tmp_path):
    gds, def_file = make_case(tmp_path, LONG)
    code, text = check(tmp_path, gds, def_file=def_file)
    assert code == 1
    assert re.search(r"^Ant\.b_Metal2\s+2\s+2$", text, re.M)
    assert re.search(r"^FAIL\s+ratio 49\d\.\d in antenna_case, net long_wire", text, re.M)
    assert "gates at (0.715, 0.960), (0.715, 2.635)" in text
    assert "antenna_strict: FAIL: 12 items" in text


def test_short_wire_passes(tmp_path):
    gds, def_file = make_case(tmp_path, SHORT)
    code, text = check(tmp_path, gds, def_file=def_file)
    assert code == 0
    assert "antenna_strict: PASS: 0 items" in text


def test_a_ratio_up_to_220_stands(tmp_path):
    gds, def_file = make_case(tmp_path, MARGIN)
    code, text = check(tmp_path, gds, def_file=def_file)
    assert code == 0
    assert re.search(r"^stands\s+ratio 21\d\.\d", text, re.M)
    code, text = check(tmp_path, gds, "--allow", "200")
    assert code == 1


def test_a_driver_joined_on_metal3_does_not_protect(tmp_path):
    gds, def_file = make_case(tmp_path, LONG, driver=True)
    code, text = check(tmp_path, gds, def_file=def_file)
    assert code == 1
    assert re.search(r"^FAIL\s+ratio 49\d\.\d in antenna_case, net long_wire", text, re.M)

    # The kit's own deck counts the driver as a diode and passes the same layout
    report = tmp_path / "kit.lyrdb"
    subprocess.run(["klayout", "-b", "-r", KIT_DECK, "-rd", f"input={gds}", "-rd", "topcell=antenna_case",
                    "-rd", f"report={report}", "-rd", "threads=1"], check=True, capture_output=True)
    assert "<item>" not in report.read_text()


# RUNS THAT CANNOT PASS

def test_a_failed_klayout_run_cannot_pass(tmp_path):
    gds, _ = make_case(tmp_path, SHORT)
    code, text = check(tmp_path, gds, "--top", "no_such_cell")
    assert code == 1
    assert "ERROR: klayout exit" in text


def test_a_missing_gds_cannot_pass(tmp_path):
    code, text = check(tmp_path, tmp_path / "none.gds")
    assert code == 1
    assert "ERROR: no GDS" in text


@pytest.mark.parametrize("damage", ["truncate", "category", "ratio"])
def test_a_damaged_report_cannot_pass(tmp_path, damage):
    gds, _ = make_case(tmp_path, LONG)
    check(tmp_path, gds)
    text = (tmp_path / "out" / "antenna_strict.lyrdb").read_text()
    if damage == "truncate":
        text = text[:len(text) // 2]
    elif damage == "category":
        text = text.replace("<name>Ant.i</name>", "<name>Ant.x</name>")
    else:
        text = text.replace("[#sum_m1_m2]", "[#other]")
    report = tmp_path / "damaged.lyrdb"
    report.write_text(text)
    code, output = check(tmp_path, gds, "--report", str(report))
    assert code == 1
    assert "antenna_strict: ERROR" in output


def test_a_deck_the_edits_do_not_fit_cannot_pass(tmp_path):
    deck = tmp_path / "antenna.drc"
    text = open(KIT_DECK).read()
    deck.write_text(text.replace("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0"))
    gds, _ = make_case(tmp_path, SHORT)
    code, text = check(tmp_path, gds, "--kit-deck", str(deck))
    assert code == 1
    assert "where the edit expects once" in text
