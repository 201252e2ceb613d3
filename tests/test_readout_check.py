import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.check_readout import check_log  # noqa: E402

SCRIPT = ROOT / "tools" / "run_model_check.sh"
LOG = ROOT / "build" / "model" / "model_check.log"
RUN_LIMIT_SECONDS = 3900


def test_model_check_run():
    missing = [str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "tolosar_trf_tb.sv",
                                                         ROOT / "rtl" / "tolosar_trf.sv", SCRIPT)
               if not path.exists()]
    if missing:
        pytest.fail(f"the model_check run cannot start: {', '.join(missing)} missing")

    if LOG.exists():
        LOG.unlink()
    result = subprocess.run(["bash", str(SCRIPT), str(LOG)], cwd=ROOT, capture_output=True, text=True,
                            timeout=RUN_LIMIT_SECONDS)
    if not LOG.exists():
        pytest.fail(f"the model_check run wrote no log (exit {result.returncode}):\n{result.stderr[-3000:]}")

    report = check_log(LOG.read_text())
    assert report.passed, f"readout check of {LOG}:\n" + "\n".join(report.errors[:30])
    assert result.returncode == 0, f"the model_check run failed (exit {result.returncode}):\n{result.stderr[-3000:]}"
