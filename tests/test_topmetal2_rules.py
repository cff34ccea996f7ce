"""scripts/topmetal2_rules.py fails wide TopMetal2 lines closer than the kit's TM2.bR allows."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "topmetal2"))
import lines  # noqa: E402


def run(gds, top="lines"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "topmetal2_rules.py"), str(gds), top],
                          capture_output=True, text=True)


def test_two_wide_lines_4_um_apart_fail(tmp_path):
    result = run(lines.write(tmp_path / "close.gds", 4.0))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL TM2.bR at (50.00, 12.00) space 4.000 um" in result.stdout
    assert "FAIL: 1 markers" in result.stdout


def test_narrow_line_beside_a_wide_one_fails(tmp_path):
    result = run(lines.write(tmp_path / "mixed.gds", 3.0, width=(10.0, 2.0)))
    assert result.returncode == 1, result.stdout + result.stderr


def test_5_um_apart_passes(tmp_path):
    result = run(lines.write(tmp_path / "apart.gds", 5.0))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: no marker" in result.stdout


def test_run_of_50_um_passes(tmp_path):
    assert run(lines.write(tmp_path / "short.gds", 4.0, run=50.0)).returncode == 0


def test_lines_of_5_um_pass(tmp_path):
    assert run(lines.write(tmp_path / "narrow.gds", 4.0, width=(5.0, 5.0))).returncode == 0


def test_missing_gds_cannot_pass(tmp_path):
    result = run(tmp_path / "none.gds")
    assert result.returncode == 2
    assert "is missing" in result.stdout


def test_wrong_top_cell_cannot_pass(tmp_path):
    result = run(lines.write(tmp_path / "close.gds", 4.0), top="other")
    assert result.returncode == 2
    assert "has no cell other" in result.stdout


def test_no_topmetal2_cannot_pass(tmp_path):
    result = run(lines.write(tmp_path / "empty.gds", 4.0, layer=(126, 0)))
    assert result.returncode == 2


def test_box_list_of_the_old_ring_fails(tmp_path):
    boxes = tmp_path / "ring.txt"
    # two 10 um lines 4 um apart where the core ring's bottom lines of TopMetal2 lie
    boxes.write_text("340.000 332.880 3040.000 342.880\n354.000 346.880 3026.000 356.880\n")
    result = run(boxes, top="frieze_corr")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL TM2.bR at (1690.00, 344.88) space 4.000 um" in result.stdout


def test_box_list_with_a_bad_line_cannot_pass(tmp_path):
    boxes = tmp_path / "bad.txt"
    boxes.write_text("340.000 332.880 3040.000 342.880\n354.000 346.880 3026.000\n")
    result = run(boxes, top="frieze_corr")
    assert result.returncode == 2
    assert "bad.txt:2 is not a box" in result.stdout
