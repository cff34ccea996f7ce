"""scripts/check_view_corners.py passes views of their own corners and fails the known faults."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "view_corners"


def run(fast):
    views = [CASES / "slow.lib", CASES / "typ.lib", CASES / fast]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_view_corners.py"), *map(str, views)],
                          capture_output=True, text=True)


def test_views_of_their_own_corners_pass():
    result = run("fast.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


@pytest.mark.parametrize("fast, finding", [
    ("fast_slow_delays.lib", "not strictly ordered"),   # written with the slow corner loaded too
    ("fast_wrong_corner.lib", "not the fast corner's"),  # a slow view under the fast name
])
def test_faulty_fast_view_fails(fast, finding):
    result = run(fast)
    assert result.returncode != 0
    assert finding in result.stdout


def test_unreadable_table_fails(tmp_path):
    broken = tmp_path / "fast.lib"
    broken.write_text((CASES / "fast.lib").read_text().replace("0.95", "0.95 x"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_view_corners.py"),
                             str(CASES / "slow.lib"), str(CASES / "typ.lib"), str(broken)],
                            capture_output=True, text=True)
    assert result.returncode != 0
