import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_revision.py")

LEF = """MACRO cell_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END cell_1
MACRO cell_4
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
END cell_4
MACRO sg13g2_dlygate4sd1_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_dlygate4sd1_1
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
"""

GRID = [
    "- VDD ( * VDD ) + USE POWER",
    "  + ROUTED Metal5 4000 + SHAPE STRIPE ( 0 10000 ) ( 200000 10000 )",
    "  NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6",
    "  NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 200000 3780 ) ;",
    "- VSS ( * VSS ) + USE GROUND",
    "  + ROUTED Metal5 4000 + SHAPE STRIPE ( 0 30000 ) ( 200000 30000 ) ;",
]


def cells(count):
    return {f"u{index}": ["cell_1", 480 * 10 * index, 0] for index in range(count)}


def write_def(path, components, grid=GRID, sections=("COMPONENTS", "SPECIALNETS")):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2000000 100000 ) ;",
             "ROW ROW_0 CoreSite 0 0 N DO 4000 BY 1 STEP 480 0 ;"]
    if "COMPONENTS" in sections:
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, (master, x, y) in components.items():
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
    if "SPECIALNETS" in sections:
        lines.append("SPECIALNETS 2 ;")
        lines.extend("    " + line for line in grid)
        lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, revision, *checks):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    start = tmp_path / "start.def"
    base = cells(200)
    base["filler_0"] = ["sg13g2_fill_1", 480 * 7, 0]
    write_def(start, base)
    arguments = [sys.executable, str(SCRIPT), "--start", str(start), "--revision", str(revision),
                 "--lef", str(lef)]
    for check in checks:
        arguments += ["--check", check]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def good_revision():
    revision = cells(200)
    revision["u0"] = ["cell_4", 0, 0]
    revision["u1"] = ["cell_1", 4800 + 480 * 3, 0]
    revision["eco_hold_1"] = ["sg13g2_dlygate4sd1_1", 480 * 500, 0]
    revision["eco_buffer_2"] = ["cell_4", 480 * 520, 0]
    revision["filler_9"] = ["sg13g2_fill_1", 480 * 9, 0]
    return revision


def test_a_small_revision_passes(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    status, output = run(tmp_path, tmp_path / "eco.def")
    assert status == 0, output
    assert "touched: pass, 4 of 200 instances" in output
    assert "largest move 3.0 sites" in output
    assert output.count(": pass") == 4


def test_too_many_touched_cells_fail(tmp_path):
    revision = good_revision()
    for index in range(10, 16):
        revision[f"u{index}"][0] = "cell_4"
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 1
    assert "touched: FAIL, 10 of 200 instances (5.00%)" in output


def test_too_much_hold_buffer_area_fails(tmp_path):
    revision = good_revision()
    for index in range(8):
        revision[f"eco_hold_{index + 10}"] = ["cell_4", 480 * (600 + 10 * index), 0]
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "hold_area")
    assert status == 1
    assert "hold_area: FAIL, 9 hold buffers" in output


def test_a_move_of_eleven_sites_fails(tmp_path):
    revision = good_revision()
    revision["u7"][1] += 480 * 11
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "moves")
    assert status == 1
    assert "moves: FAIL, largest move 11.0 sites (u7)" in output


def test_a_move_to_the_next_row_fails(tmp_path):
    revision = good_revision()
    revision["u7"][2] += 3780
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "moves")
    assert status == 1
    assert "moves: FAIL" in output


@pytest.mark.parametrize("change", [
    lambda grid: grid.__setitem__(1, grid[1].replace("( 0 10000 )", "( 480 10000 )")),
    lambda grid: grid.__setitem__(3, "  NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 200000 3780 )"
                                     " NEW Metal2 200 ( 10 10 ) ( 10 500 ) ;"),
    lambda grid: grid.__delitem__(2),
    lambda grid: grid.__setitem__(4, "- VDD2 ( * VSS ) + USE GROUND"),
])
def test_a_changed_grid_fails(tmp_path, change):
    grid = list(GRID)
    change(grid)
    write_def(tmp_path / "eco.def", good_revision(), grid=grid)
    status, output = run(tmp_path, tmp_path / "eco.def", "grid")
    assert status == 1
    assert "grid: FAIL" in output


def test_a_missing_section_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision(), sections=("COMPONENTS",))
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 2
    assert "no complete SPECIALNETS section" in output


def test_a_component_count_that_disagrees_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    text = (tmp_path / "eco.def").read_text().replace("COMPONENTS 203 ;", "COMPONENTS 204 ;")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 2
    assert "COMPONENTS declares 204 entries and holds 203" in output


def test_an_unreadable_component_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    text = (tmp_path / "eco.def").read_text().replace("- u5 cell_1", "u5 cell_1")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 2
    assert "unreadable component" in output


def test_a_cell_without_a_size_fails(tmp_path):
    revision = good_revision()
    revision["u3"][0] = "cell_9"
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "hold_area")
    assert status == 2
    assert "no LEF size for cell_9" in output
