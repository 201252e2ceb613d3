import json
import os
import re
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DRIVER = os.path.join(REPO, "signoff", "checks", "run_checks.py")
CASE = os.path.join(REPO, "tests", "cases", "clock_slew")
LEVELS = ("trf_port", "tolosar_trf")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


# The small design stands for both levels: a buffered partition tree with registers, an SRAM and an
# antenna diode, and a top whose clock gates and test clock mux drive the partition's clock pins.
@pytest.fixture
def case(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    for level in LEVELS:
        shutil.copy(os.path.join(CASE, f"{level}.v"), views)
        with open(os.path.join(CASE, f"{level}.spef")) as handle:
            nominal = handle.read()
        # As the extraction writes them
        for corner, scale in (("slow", "1.12"), ("fast", "0.88")):
            (views / f"{level}_{corner}.spef").write_text(nominal.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF"))
    block = tmp_path / "build" / "trf_port"
    block.mkdir(parents=True)
    for corner in CORNERS:
        shutil.copy(os.path.join(CASE, "trf_port.lib"), block / f"trf_port_{corner}.lib")
    for name in os.listdir(CASE):
        if name.endswith((".sdc", ".toml")):
            text = open(os.path.join(CASE, name)).read()
            (tmp_path / name).write_text(text.replace("tests/cases/clock_slew", str(tmp_path)))
    return tmp_path


def check(folder):
    out = folder / "out"
    result = subprocess.run([sys.executable, DRIVER, "--only", "clock_slew", "--views", str(folder / "views"),
                             "--build", str(folder / "build"), "--config", str(folder / "tolosar_trf.toml"),
                             "--partition-config", str(folder / "trf_port.toml"), "--out", str(out),
                             "--pending", os.devnull], cwd=REPO, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    with open(out / "checks.json") as handle:
        rows = {row["check"]: row for row in json.load(handle)}
    return result.returncode, rows


def keys(level=None, corner=None, mode=None):
    return [f"clock_tree_slew_{each_level}_{each_corner}_{each_mode}"
            for each_level in LEVELS if level in (None, each_level)
            for each_corner in CORNERS if corner in (None, each_corner)
            for each_mode in MODES if mode in (None, each_mode)]


def edit(path, old, new):
    text = path.read_text()
    assert old in text, (path, old)
    path.write_text(text.replace(old, new))


# GOOD CASE

def test_small_design_passes(case):
    code, rows = check(case)
    assert code == 0
    assert sorted(rows) == sorted(keys())
    assert {row["result"] for row in rows.values()} == {"PASS"}
    # Ports, buffer, antenna diode, registers, SRAM; and at the top the gates, mux and partition's pins
    assert rows["clock_tree_slew_trf_port_slow_func"]["detail"].startswith("9 pins (3 register, 1 SRAM and 0 partition")
    assert rows["clock_tree_slew_tolosar_trf_fast_shift"]["detail"].startswith("15 pins (2 register, 0 SRAM and 2 partition")
    assert rows["clock_tree_slew_tolosar_trf_slow_func"]["limit"] == "<= 0.25 ns"
    slews = [float(rows[key]["figure"].split()[0]) for key in keys("tolosar_trf", mode="func")]
    assert slews[0] > slews[1] > slews[2]


# BAD INPUTS

def test_heavy_clock_net_fails(case):
    # The partition's clock net at the slow corner carries fifty times its capacitance. The typical
    # parasitics are taken from the slow file, so that corner fails too.
    spef = case / "views" / "trf_port_slow.spef"
    text = spef.read_text()
    net = text[text.index("*D_NET clk_tree"):]
    net = net[:net.index("*END")]
    heavy = re.sub(r"^(\d+ \S+) ([\d.]+)$", lambda match: f"{match.group(1)} {float(match.group(2)) * 50:g}",
                   net, flags=re.M)
    spef.write_text(text.replace(net, heavy))
    code, rows = check(case)
    assert code == 1
    failed = sorted(key for key, row in rows.items() if row["result"] != "PASS")
    assert failed == sorted(keys("trf_port", "slow") + keys("trf_port", "typical"))
    assert all(rows[key]["result"] == "FAIL" for key in failed)
    assert "over" in rows["clock_tree_slew_trf_port_slow_func"]["detail"]


def test_lower_limit_fails(case):
    edit(case / "tolosar_trf_shift.sdc", "-clock_path 0.25", "-clock_path 0.15")
    code, rows = check(case)
    assert code == 1
    row = rows["clock_tree_slew_tolosar_trf_slow_shift"]
    assert row["result"] == "FAIL" and row["limit"] == "<= 0.15 ns"
    assert "u_port0/clk_src" in row["detail"]
    assert rows["clock_tree_slew_tolosar_trf_fast_shift"]["result"] == "PASS"
    assert rows["clock_tree_slew_tolosar_trf_slow_func"]["result"] == "PASS"


def test_a_missing_limit_cannot_pass(case):
    edit(case / "trf_port.sdc", "set_max_transition -clock_path 0.25 [all_clocks]\n", "")
    code, rows = check(case)
    assert code == 1
    assert {rows[key]["result"] for key in keys("trf_port", mode="func")} == {"ERROR"}
    assert "no clock-path slew limit" in rows["clock_tree_slew_trf_port_slow_func"]["detail"]


def test_a_clock_pin_off_every_tree_cannot_pass(case):
    # Without its clock, the clk_div2 register is reached by no tree
    edit(case / "trf_port_shift.sdc", "create_clock -name clk_div2 -period 40.0 [get_ports clk_div2]\n", "")
    code, rows = check(case)
    assert code == 1
    row = rows["clock_tree_slew_trf_port_typical_shift"]
    assert row["result"] == "ERROR" and "r2/CLK" in row["detail"]


def test_a_tree_pin_without_a_clock_cannot_pass(case):
    # A disabled buffer stops the timer's clock, but the tree goes on behind it
    (case / "trf_port.sdc").write_text((case / "trf_port.sdc").read_text() + "set_disable_timing [get_cells clkbuf_0]\n")
    code, rows = check(case)
    assert code == 1
    assert {rows[key]["result"] for key in keys("trf_port", mode="func")} == {"ERROR"}
    assert "without a clock" in rows["clock_tree_slew_trf_port_fast_func"]["detail"]
    assert rows["clock_tree_slew_trf_port_fast_shift"]["result"] == "PASS"


def test_a_tree_net_without_parasitics_cannot_pass(case):
    spef = case / "views" / "tolosar_trf_fast.spef"
    text = spef.read_text()
    start = text.index("*D_NET clk_half")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    code, rows = check(case)
    assert code == 1
    assert {rows[key]["result"] for key in keys("tolosar_trf", "fast")} == {"ERROR"}
    assert "without parasitics" in rows["clock_tree_slew_tolosar_trf_fast_func"]["detail"]


def test_missing_views_cannot_pass(case):
    os.remove(case / "build" / "trf_port" / "trf_port_typical.lib")
    code, rows = check(case)
    assert code == 1
    assert {rows[key]["result"] for key in keys("tolosar_trf", "typical")} == {"ERROR"}


def test_a_truncated_report_cannot_pass(case, tmp_path):
    code, _ = check(case)
    assert code == 0
    reports = tmp_path / "reports"
    shutil.copytree(case / "out" / "clock_slew", reports)
    report = reports / "trf_port_fast_func.txt"
    report.write_text(report.read_text().replace("end\n", ""))
    result = subprocess.run([sys.executable, DRIVER, "--only", "clock_slew", "--reports", str(reports),
                             "--config", str(case / "tolosar_trf.toml"), "--partition-config",
                             str(case / "trf_port.toml"), "--out", str(tmp_path / "judged"), "--pending", os.devnull],
                            cwd=REPO, capture_output=True, text=True, check=False)
    rows = {row["check"]: row["result"] for row in json.load(open(tmp_path / "judged" / "checks.json"))}
    assert result.returncode == 1
    assert rows["clock_tree_slew_trf_port_fast_func"] == "ERROR"
    assert [key for key, value in rows.items() if value != "PASS"] == ["clock_tree_slew_trf_port_fast_func"]


# REAL LAYOUTS

VIEWS = os.path.join(REPO, "build", "checks", "views")


@pytest.mark.skipif(not all(os.path.exists(os.path.join(VIEWS, f"{level}_{corner}.spef"))
                            for level in LEVELS for corner in ("slow", "fast")),
                    reason="no extracted views of both levels in build/checks/views")
def test_built_trees_fail_under_a_lower_limit(tmp_path):
    # The project's constraints with the clock-path limit at 0.05 ns, which every tree exceeds
    configs = {}
    for level in LEVELS:
        with open(os.path.join(REPO, "signoff", f"{level}.toml")) as handle:
            text = handle.read()
        for sdc in sorted(set(re.findall(r'"(constraints/[^"]+\.sdc)"', text))):
            copy = tmp_path / os.path.basename(sdc)
            original = open(os.path.join(REPO, sdc)).read()
            copy.write_text(re.sub(r"(set_max_transition\s+-clock_path\s+)[\d.]+", r"\g<1>0.05", original))
            if copy.read_text() != original:
                text = text.replace(f'"{sdc}"', f'"{copy}"')
        configs[level] = tmp_path / f"{level}.toml"
        configs[level].write_text(text)
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, DRIVER, "--only", "clock_slew", "--views", VIEWS,
                             "--config", str(configs["tolosar_trf"]), "--partition-config", str(configs["trf_port"]),
                             "--out", str(out), "--pending", os.devnull],
                            cwd=REPO, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    rows = {row["check"]: row for row in json.load(open(out / "checks.json"))}
    assert result.returncode == 1
    assert sorted(rows) == sorted(keys())
    assert {row["result"] for row in rows.values()} == {"FAIL"}
    assert all(row["limit"] == "<= 0.05 ns" for row in rows.values())
