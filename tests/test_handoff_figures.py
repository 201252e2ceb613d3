import hashlib
import json
import os
import subprocess
import sys
import time

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "flow", "handoff_figures.py")
sys.path.insert(0, os.path.join(REPO, "flow"))
import handoff_figures  # noqa: E402

DIE = (1000.0, 600.0)
KEEPOUT = (600.0, 200.0, 800.0, 400.0)
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


# CASE
# A small top with a pin on each side, the outline's straps and a keep-out, in DEF units of 1 nm.

def nm(value):
    return round(value * 1000)


def write_def(path, width, pitch, phase):
    signals = [("probe0_data[0]", "INPUT", "Metal3", 0.36, 300.0), ("probe0_data[1]", "INPUT", "Metal3", 0.36, 301.0),
               ("clk_src", "INPUT", "Metal3", DIE[0] - 0.36, 310.0),
               ("cross_trigger_in", "INPUT", "Metal4", 900.0, DIE[1] - 0.36),
               ("scan_in[0]", "INPUT", "Metal4", 850.0, 0.36)]
    lines = ["VERSION 5.8 ;", "DESIGN tolosar_trf ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {nm(DIE[0])} {nm(DIE[1])} ) ;", f"PINS {len(signals) + 2} ;"]
    for net, offset in (("VDD", pitch / 2), ("VSS", 0.0)):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE POWER")
        centre = phase + offset
        while centre + width / 2 < DIE[0]:
            lines += ["      + PORT", f"        + LAYER TopMetal1 ( {nm(-width / 2)} {nm(-DIE[1] / 2)} ) "
                                     f"( {nm(width / 2)} {nm(DIE[1] / 2)} )",
                      f"        + FIXED ( {nm(centre)} {nm(DIE[1] / 2)} ) N"]
            centre += pitch
        lines[-1] += " ;"
    for name, direction, layer, x, y in signals:
        half = (0.36, 0.1) if layer == "Metal3" else (0.1, 0.36)
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"        + LAYER {layer} ( {nm(-half[0])} {nm(-half[1])} ) ( {nm(half[0])} {nm(half[1])} )",
                  f"        + PLACED ( {nm(x)} {nm(y)} ) N ;"]
    lines += ["END PINS", f"BLOCKAGES {len(LAYERS) + 1} ;"]
    box = " ".join(f"( {nm(KEEPOUT[i])} {nm(KEEPOUT[i + 1])} )" for i in (0, 2))
    lines += [f"    - LAYER {layer} RECT {box} ;" for layer in LAYERS] + [f"    - PLACEMENT RECT {box} ;"]
    lines += ["END BLOCKAGES", "END DESIGN", ""]
    path.write_text("\n".join(lines))


@pytest.fixture
def case(tmp_path):
    settings = handoff_figures.outline_settings()
    layout = tmp_path / "final.def"
    write_def(layout, settings["top_strap_width"], settings["top_strap_pitch"], settings["top_strap_phase"])
    handoff = tmp_path / "handoff"
    handoff.mkdir()
    (handoff / "tolosar_trf.v").write_text("module tolosar_trf ();\nendmodule\n")
    checks = tmp_path / "checks.json"
    checks.write_text(json.dumps([{"check": f"insertion_{clock}_{corner}", "figure": "1.000 ns", "limit": "<= 5.1 ns",
                                   "result": "PASS", "detail": ""}
                                  for clock in ("clk_src", "clk_div2", "clk_div4") for corner in ("slow", "fast")]))
    manifest(handoff, layout)
    return {"layout": layout, "handoff": handoff, "checks": checks, "settings": settings, "tmp": tmp_path}


def manifest(handoff, layout):
    view = handoff / "tolosar_trf.v"
    lines = ["commit abc1234-dirty", f"{hashlib.sha256(layout.read_bytes()).hexdigest()}  build/tolosar_trf/final.def",
             f"{hashlib.sha256(view.read_bytes()).hexdigest()}  tolosar_trf.v"]
    (handoff / "manifest.txt").write_text("\n".join(lines) + "\n")


def run(case):
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(case["layout"]), "--checks", str(case["checks"]),
                             "--handoff", str(case["handoff"])], cwd=REPO, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


# FIGURES

def test_figures_of_a_good_layout(case):
    code, output = run(case)
    assert code == 0
    settings = case["settings"]
    assert f"x {settings['top_strap_phase']:.2f} + n x {settings['top_strap_pitch']:.2f}" in output
    assert "commit abc1234 with uncommitted changes" in output
    for side, interface in (("west", "probe 0"), ("east", "clocks"), ("north", "cross-trigger"), ("south", "test")):
        assert f"   * - {side}\n     - " in output and f"     - {interface}\n" in output
    assert "``probe0_data[1:0]``" in output
    assert "cells, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2" in output


def test_straps_off_the_outline_settings_fail(case):
    settings = case["settings"]
    write_def(case["layout"], settings["top_strap_width"], settings["top_strap_pitch"] + 5.0, settings["top_strap_phase"])
    manifest(case["handoff"], case["layout"])
    os.utime(case["checks"], (time.time() + 10, time.time() + 10))
    code, output = run(case)
    assert code == 1
    assert "the outline sets" in output


def test_checks_older_than_the_layout_fail(case):
    os.utime(case["checks"], (time.time() - 100, time.time() - 100))
    code, output = run(case)
    assert code == 1
    assert "older than" in output


def test_handoff_of_another_layout_fails(case):
    (case["handoff"] / "manifest.txt").write_text("commit abc1234\n" + "0" * 64 + "  build/tolosar_trf/final.def\n")
    code, output = run(case)
    assert code == 1
    assert "was not built from" in output
