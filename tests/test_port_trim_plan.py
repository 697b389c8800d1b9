# ===========================================================================
# test_port_trim_plan.py : the port trim plan on small hand-written tables
# ===========================================================================
# Each case writes the tables of three corners, as flow/port_trim.tcl writes
# them, runs flow/port_trim_plan.py on them and reads its plan or its
# failure.

import pathlib
import subprocess
import sys

import pytest

PLAN = pathlib.Path(__file__).resolve().parent.parent / "flow" / "port_trim_plan.py"

# Offsets (low, high) and slew by corner and size of a leaf buffer "leaf_a"
# with two port registers, late at SS, under a parent "root_a", and of an
# early leaf "leaf_b" that is within the start offset.
SIZES = {
    "slow":    {"BUFx6f": (10.0, 11.5, 40.0), "BUFx12f": (5.5, 7.0, 30.0), "BUFx4f": (17.0, 18.0, 56.0)},
    "typical": {"BUFx6f": (8.0, 9.0, 29.0), "BUFx12f": (5.0, 6.0, 21.0), "BUFx4f": (13.0, 14.0, 40.0)},
    "fast":    {"BUFx6f": (7.0, 8.0, 24.0), "BUFx12f": (5.2, 6.2, 18.0), "BUFx4f": (11.0, 12.0, 32.0)},
}
CELL = "_ASAP7_75t_SL"


def write_tables(folder, drop_leaf_b_at=None, mean_line=True):
    paths = {}
    for corner, sizes in SIZES.items():
        lines = [f"mean {corner} 200.00"] if mean_line else []
        lines.append("parent leaf_a root_a")
        for size, (low, high, slew) in sizes.items():
            lines.append(f"size leaf_a BUFx6f{CELL} {size}{CELL} {low:.2f} {high:.2f} {slew:.2f} 2")
        if corner != drop_leaf_b_at:
            lines.append(f"size leaf_b BUFx6f{CELL} BUFx6f{CELL} -3.00 -2.00 30.00 4")
        lines.append(f"size root_a BUFx12f{CELL} BUFx12f{CELL} {sizes['BUFx6f'][0]:.2f} {sizes['BUFx6f'][1]:.2f} 20.00 2")
        path = folder / f"{corner}.txt"
        path.write_text("\n".join(lines) + "\n")
        paths[corner] = path
    return paths


def run_plan(folder, paths, start="8"):
    plan = folder / "plan.tcl"
    result = subprocess.run([sys.executable, str(PLAN), start, "1", "48", str(plan)]
                            + [f"{corner}={path}" for corner, path in paths.items()],
                            capture_output=True, text=True)
    return result, plan


def test_late_leaf_takes_the_faster_size(tmp_path):
    result, plan = run_plan(tmp_path, write_tables(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    text = plan.read_text()
    assert f"{{leaf_a}} BUFx12f{CELL}" in text
    assert "leaf_b}" not in text.split("set port_trim")[1]
    # The parent is left alone once the leaf below it is resized.
    assert "{root_a}" not in text
    assert "worst port register offset 11.5 ps now, 7.0 ps planned" in result.stdout


def test_nothing_changes_under_the_start(tmp_path):
    result, plan = run_plan(tmp_path, write_tables(tmp_path), start="12")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 resized" in result.stdout
    assert "BUFx12f" not in plan.read_text().split("set port_trim")[1]


def test_a_driver_missing_at_one_corner_fails(tmp_path):
    result, plan = run_plan(tmp_path, write_tables(tmp_path, drop_leaf_b_at="fast"))
    assert result.returncode == 1
    assert "FAIL the fast table lacks driver leaf_b" in result.stdout
    assert not plan.exists()


def test_a_table_without_its_mean_fails(tmp_path):
    result, plan = run_plan(tmp_path, write_tables(tmp_path, mean_line=False))
    assert result.returncode == 1
    assert "has no mean line" in result.stdout
    assert not plan.exists()


def test_an_unread_line_fails(tmp_path):
    paths = write_tables(tmp_path)
    with open(paths["slow"], "a") as table:
        table.write("size leaf_c BUFx6f\n")
    result, plan = run_plan(tmp_path, paths)
    assert result.returncode == 1
    assert "slow.txt line 8 is not understood" in result.stdout
    assert not plan.exists()


def test_a_second_pass_keeps_the_first_plan(tmp_path):
    first = tmp_path / "first.tcl"
    first.write_text("# a first plan\nset port_trim {\n    {leaf_z} BUFx5" + CELL + "\n}\n"
                     "set port_hoist {\n    {leaf_y} {{reg[1]$_DFF_P_/CLK} {reg[2]$_DFF_P_/CLK}}\n}\n")
    paths = write_tables(tmp_path)
    plan = tmp_path / "plan.tcl"
    result = subprocess.run([sys.executable, str(PLAN), "--after", str(first), "8", "1", "48", str(plan)]
                            + [f"{corner}={path}" for corner, path in paths.items()],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    text = plan.read_text()
    assert f"{{leaf_z}} BUFx5{CELL}" in text
    assert f"{{leaf_a}} BUFx12f{CELL}" in text
    assert "{leaf_y} {{reg[1]$_DFF_P_/CLK} {reg[2]$_DFF_P_/CLK}}" in text
    assert "2 sizes and 1 hoists in all" in result.stdout


def test_a_first_plan_that_cannot_be_read_fails(tmp_path):
    first = tmp_path / "first.tcl"
    first.write_text("set port_trim {\n    leaf_z\n}\n")
    paths = write_tables(tmp_path)
    result = subprocess.run([sys.executable, str(PLAN), "--after", str(first), "8", "1", "48", str(tmp_path / "plan.tcl")]
                            + [f"{corner}={path}" for corner, path in paths.items()],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "first.tcl line 2 is not understood" in result.stdout
