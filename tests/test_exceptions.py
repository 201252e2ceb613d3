import hashlib
import json
import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "signoff", "checks", "exceptions.py")
CASES = os.path.join(REPO, "tests", "cases", "exceptions")
CORNER = "slow_1p08V_125C"
SDC = {"func": "constraints/trf_port.sdc", "shift": "constraints/trf_port_shift.sdc"}


def judge(case):
    result = subprocess.run([sys.executable, SCRIPT, "--root", case, os.path.join(case, "out")],
                            capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def facts(case, mode, name="sta.tsv"):
    return os.path.join(case, "out", "trf_port", "timing", mode, CORNER, name)


def insert_rows(path, rows):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines[-1:-1] = rows
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def add_exception(case, mode, written, row):
    """Appends written lines to the mode's SDC and the matching call and row to its report, as sign-off
    would have read them."""
    sdc = os.path.join(case, SDC[mode])
    with open(sdc, "a") as handle:
        handle.write("\n" + "\n".join(written) + "\n")
    with open(sdc, "rb") as handle:
        data = handle.read()
    first = next(at for at, text in enumerate(written) if not text.startswith("#"))
    line = data.count(b"\n") - len(written) + first + 1
    command = written[first].split()[0]
    insert_rows(facts(case, mode), [f"call\t{command}\t/work/so_clone/{SDC[mode]}:{line}\t\t", f"sdc\t{row}"])
    report_path = os.path.join(case, "out", "trf_port", "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    report["inputs"][SDC[mode]] = hashlib.sha256(data).hexdigest()
    with open(report_path, "w") as handle:
        json.dump(report, handle, indent=2)


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(os.path.join(CASES, "good"), folder)
    return str(folder)


# KEPT CASES

def test_good_case_passes():
    code, output = judge(os.path.join(CASES, "good"))
    assert code == 0
    assert "exceptions: PASS, 4 exceptions in 2 modes" in output
    assert output.startswith("Rule: ")


def test_related_false_path_fails():
    code, output = judge(os.path.join(CASES, "related_false_path"))
    assert code == 1
    assert "FAIL: constraints/trf_port.sdc:70: false path among related clocks (related: clk_src to clk_div2)" in output
    assert output.count("FAIL: ") == 1


def test_related_case_is_the_good_one_with_one_false_path():
    added = {}
    for mode in ("func", "shift"):
        with open(facts(os.path.join(CASES, "good"), mode)) as handle:
            good = handle.read().splitlines()
        with open(facts(os.path.join(CASES, "related_false_path"), mode)) as handle:
            bad = handle.read().splitlines()
        added[mode] = sorted(set(bad) - set(good))
        assert set(good) <= set(bad)
    assert added == {"func": ["call\tset_false_path\t/work/so_clone/constraints/trf_port.sdc:70\t\t",
                              "sdc\tset_false_path\t-from\tclocks:clk_src\t-to\tclocks:clk_div2"],
                     "shift": []}


# CLASSES OF EXCEPTION

@pytest.mark.parametrize("written, row, verdict", [
    (["# The port is timed on clk_src, so this removes a clk_src check",
      "set_false_path -from [get_ports cfg_valid]"],
     "set_false_path\t-from\tports:cfg_valid", "related: clk_src to clk_div2, clk_src to clk_src"),
    (["# The trace words are held for two cycles of the faster clock",
      "set_multicycle_path 2 -setup -from [get_clocks clk_src] \\",
      "    -to [get_pins {u_trace_buffer.high_word[31]$_DFFE_PP_/D}]"],
     "set_multicycle_path\t-setup\t-from\tclocks:clk_src\t-to\tpins:u_trace_buffer.high_word[31]$_DFFE_PP_/D\t2",
     "related: clk_src to clk_div2"),
    (["# Both clocks are taken as asynchronous to each other",
      "set_clock_groups -asynchronous -group [get_clocks clk_src] -group [get_clocks clk_div2]"],
     "set_clock_groups\t-name\tgroup1\t-asynchronous\t-group\tclocks:clk_src\t-group\tclocks:clk_div2",
     "related: clk_div2 and clk_src"),
])
def test_exception_among_related_clocks_fails(case, written, row, verdict):
    add_exception(case, "func", written, row)
    code, output = judge(case)
    assert code == 1
    assert f"among related clocks ({verdict})" in output


def test_false_path_from_unclocked_port_passes(case):
    add_exception(case, "func", ["# The reset pin has no clock, and its release is synchronized",
                                 "set_false_path -setup -from [get_ports rst_n] -to [get_clocks clk_div2]"],
                  "set_false_path\t-setup\t-from\tports:rst_n\t-to\tclocks:clk_div2")
    code, output = judge(case)
    assert code == 0, output
    assert "unclocked start: rst_n" in output


def test_max_delay_without_reason_fails(case):
    add_exception(case, "shift", ["set_max_delay 40.0 -from [get_clocks clk_div2] -to [get_clocks clk_src]"],
                  "set_max_delay\t-from\tclocks:clk_div2\t-to\tclocks:clk_src\t40.000000")
    code, output = judge(case)
    assert code == 1
    assert "max delay has no written reason" in output
    assert output.count("FAIL: ") == 1


# REPORTS THAT CANNOT BE READ

def test_missing_facts_fail(case):
    os.remove(facts(case, "shift"))
    code, output = judge(case)
    assert code == 1
    assert "ERROR: trf_port.toml: no report" in output


def test_missing_report_fails(case):
    os.remove(os.path.join(case, "out", "trf_port", "report.json"))
    code, output = judge(case)
    assert code == 1
    assert "no sign-off report" in output


def test_unparsed_line_fails(case):
    insert_rows(facts(case, "func"), ["set_false_path -from clk_src"])
    code, output = judge(case)
    assert code == 1
    assert "unparsed line" in output


def test_unknown_option_fails(case):
    insert_rows(facts(case, "func"), ["sdc\tset_false_path\t-from_somewhere\tclocks:clk_src"])
    code, output = judge(case)
    assert code == 1
    assert "is not understood" in output


def test_truncated_report_fails(case):
    with open(facts(case, "func")) as handle:
        lines = handle.read().splitlines()
    with open(facts(case, "func"), "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")
    code, output = judge(case)
    assert code == 1
    assert "ends early" in output


def test_row_without_written_line_fails(case):
    insert_rows(facts(case, "func"), ["sdc\tset_false_path\t-from\tclocks:clk_src\t-to\tclocks:clk_div2"])
    code, output = judge(case)
    assert code == 1
    assert "comes from no written exception" in output


def test_changed_constraints_fail(case):
    with open(os.path.join(case, SDC["func"]), "a") as handle:
        handle.write("\n")
    code, output = judge(case)
    assert code == 1
    assert "matches the one sign-off read" in output
