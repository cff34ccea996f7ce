"""scripts/antenna_ratios.py passes gates within the allowance and fails every other antenna marker."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "antenna_ratios"


def run(report, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "antenna_ratios.py"), str(report), *arguments],
                          capture_output=True, text=True)


def test_clean_report_passes():
    result = run(CASES / "clean.lyrdb")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 gates" in result.stdout


def test_gate_within_allowance_passes_once():
    result = run(CASES / "allowed.lyrdb")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 gates" in result.stdout
    assert "allowed   204.4" in result.stdout


def test_lower_allowance_fails_the_same_gate():
    assert run(CASES / "allowed.lyrdb", "200").returncode != 0


@pytest.mark.parametrize("report", [
    "over.lyrdb",         # worst layer over the allowance
    "via.lyrdb",          # via ratios have no allowance
    "diode_size.lyrdb",   # a diode rule
])
def test_markers_fail(report):
    result = run(CASES / report)
    assert result.returncode != 0
    assert "FAIL" in result.stdout


@pytest.mark.parametrize("report", ["no_value.lyrdb", "not_antenna.lyrdb"])
def test_unusable_report_fails(report):
    assert run(CASES / report).returncode != 0


def test_missing_or_broken_report_fails(tmp_path):
    assert run(tmp_path / "absent.lyrdb").returncode != 0
    broken = tmp_path / "broken.lyrdb"
    broken.write_text((CASES / "clean.lyrdb").read_text()[:200])
    assert run(broken).returncode != 0
