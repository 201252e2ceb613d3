import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "flow", "measure_units.py")
CASE = os.path.join(REPO, "tests", "cases", "measure_units")


# CASE
# Ingress, word queue, one trace-buffer SRAM and the drain in a row, with a clock buffer on each clock.
# The freeze path has one match output with its buffer, the freeze port, freeze_in and two readers.

@pytest.fixture
def case(tmp_path):
    shutil.copytree(os.path.join(CASE, "signoff"), tmp_path / "signoff")
    shutil.copytree(os.path.join(CASE, "tables"), tmp_path / "tables")
    return tmp_path


def run(case):
    return subprocess.run([sys.executable, SCRIPT, str(case / "signoff"), str(case / "tables")],
                          capture_output=True, text=True)


def rows(path):
    lines = path.read_text().splitlines()
    assert lines[-1] == f"# END {len(lines) - 2}"
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:-1]]


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


# PASSING CASE

def test_case_measures(case):
    result = run(case)
    assert result.returncode == 0, result.stderr
    units = {row["unit"]: row for row in rows(case / "tables" / "units.tsv")}
    assert float(units["ingress"]["clock_tree_mw"]) == pytest.approx(0.003)
    assert float(units["partition's own"]["clock_tree_mw"]) == pytest.approx(0.002)
    assert float(units["word queue"]["register_clock_pins_mw"]) == pytest.approx(0.0025)
    assert float(units["word queue"]["other_internal_mw"]) == pytest.approx(0.0011)
    assert float(units["drain"]["other_internal_mw"]) == pytest.approx(0.0012)
    assert float(units["trace-buffer SRAMs"]["SRAMs_mw"]) == pytest.approx(0.051159)
    assert sum(float(row["total_mw"]) for row in units.values()) == pytest.approx(0.0680136, rel=1e-5)
    assert float(units["word queue"]["wire_um"]) == pytest.approx(12.5)
    pairs = {(row["driver"], row["load"]): float(row["wire_um"]) for row in rows(case / "tables" / "pairs.tsv")}
    assert pairs[("west pins", "ingress")] == pytest.approx(100.0)
    assert pairs[("ingress", "word queue")] == pytest.approx(1500.0)
    assert pairs[("word queue", "trace-buffer SRAMs")] == pytest.approx(25.0)
    assert pairs[("packer", "word queue")] == 0.0
    assert "Clock wire: 4 nets, 0.150 mm" in result.stdout
    freeze = {(row["launch"], row["end"]): row for row in rows(case / "tables" / "freeze.tsv")}
    match = freeze[("u_comparators.match[0]$_DFF_PP0_/CLK", "match[0]")]
    assert float(match["wire_um"]) == pytest.approx(100.0)
    assert match["buffers"] == "1"
    assert float(match["delay_ns"]) == pytest.approx(0.45)
    entry = freeze[("freeze", "freeze_in$_DFF_PP0_/D")]
    assert float(entry["wire_um"]) == pytest.approx(30.0)
    assert float(entry["delay_ns"]) == pytest.approx(0.12)
    control = freeze[("freeze_in$_DFF_PP0_/CLK", "u_trace_buffer.freeze_control$_DFF_PP0_/D")]
    assert float(control["wire_um"]) == pytest.approx(215.0)
    assert control["other_cells"] == "1"
    assert float(control["delay_ns"]) == pytest.approx(0.6)
    assert "sum of 2 readers, each net once" in result.stdout


# FAILING CASES

def cut_short(case):
    path = case / "tables" / "nets.tsv"
    path.write_text("\n".join(path.read_text().splitlines()[:-3]) + "\n")


def unparsed_line(case):
    edit(case / "tables" / "cells.tsv", "\t2.0e-6\t", "\t2.0e-6 W\t")


def missing_file(case):
    (case / "tables" / "pins.tsv").unlink()


def row_lost(case):
    edit(case / "tables" / "registers.tsv", "u_trace_buffer.data$_DFF_PP0_\tCLK\t2.0e-6\n", "")


def unknown_master(case):
    edit(case / "tables" / "cells.tsv", "_100_\tsg13g2_inv_1\t1", "_100_\tsg13g2_inv_1\t0")


def freeze_cut_short(case):
    path = case / "tables" / "freeze_paths.tsv"
    path.write_text("\n".join(path.read_text().splitlines()[:-2]) + "\n")


def freeze_control_lost(case):
    path = case / "tables" / "freeze_paths.tsv"
    lines = [line for line in path.read_text().splitlines() if "freeze_control" not in line]
    path.write_text("\n".join(lines[:-1] + ["# END 3"]) + "\n")


def total_differs(case):
    edit(case / "signoff" / "power" / "instances.tsv", "5.1159e-05", "5.2159e-05")


@pytest.mark.parametrize("damage, message", [
    (cut_short, "no END line"),
    (unparsed_line, "cannot parse"),
    (missing_file, "pins.tsv is missing"),
    (row_lost, "END line says 7"),
    (unknown_master, "no Liberty file holds"),
    (total_differs, "add up to"),
    (freeze_cut_short, "freeze_paths.tsv has no END line"),
    (freeze_control_lost, "0 paths from freeze_in to freeze_control"),
])
def test_case_fails(case, damage, message):
    damage(case)
    result = run(case)
    assert result.returncode != 0
    assert message in result.stderr
    assert not (case / "tables" / "units.tsv").exists()
