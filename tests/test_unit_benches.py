import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / "tests/cases/timestamp_unit/middle_full_bit12.patch"


def run_bench(out, *rtl):
    result = subprocess.run(["bash", "tools/run_timestamp_unit.sh", "--out", str(out), *map(str, rtl)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300, check=False)
    print(result.stdout + result.stderr)
    return result


def test_passes_on_rtl(tmp_path):
    result = run_bench(tmp_path)
    assert result.returncode == 0
    assert "TIMESTAMP UNIT PASS" in result.stdout


def test_fails_on_middle_full_compare_with_bit_12_inverted(tmp_path):
    copy = tmp_path / "timestamp.sv"
    shutil.copy(ROOT / "rtl/timestamp.sv", copy)
    subprocess.run(["patch", str(copy), str(PATCH)], check=True, capture_output=True)
    assert "~count_middle[12]" in copy.read_text()
    result = run_bench(tmp_path / "out", copy)
    assert result.returncode != 0
    assert "timestamp mismatch in middle carry from 0000fffefff0" in result.stdout
    assert "TIMESTAMP UNIT FAIL" in result.stdout
