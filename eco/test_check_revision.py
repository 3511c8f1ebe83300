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
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_tielo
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
    found = {f"u{index}": ["cell_1", 480 * 10 * index, 0] for index in range(count)}
    found["spare_0_tielo"] = ["sg13g2_tielo", 480 * 3000, 0, "FIXED"]
    found["spare_0_nand_0"] = ["cell_1", 480 * 3004, 0, "FIXED"]
    found["spare_0_inverter_0"] = ["cell_1", 480 * 3008, 0, "FIXED"]
    found["spare_0_flop_0"] = ["cell_4", 480 * 3012, 0, "FIXED"]
    return found


# an island's tie net, and two nets of the logic, one of them with its pins on two lines
# and the scan input of a spare flip-flop
def nets():
    return {
        "spare_0_low": [("spare_0_tielo", "L_LO"), ("spare_0_nand_0", "A"), ("spare_0_nand_0", "B"),
                        ("spare_0_inverter_0", "A")],
        "n_0": [("u0", "X"), ("u1", "A")],
        "n_1": [("u1", "X"), ("u2", "A"), ("spare_0_flop_0", "SCD"), ("u3", "A"), ("PIN", "out")],
    }


def write_def(path, components, grid=GRID, sections=("COMPONENTS", "SPECIALNETS", "NETS"), wiring=None):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2000000 100000 ) ;",
             "ROW ROW_0 CoreSite 0 0 N DO 4000 BY 1 STEP 480 0 ;"]
    if "COMPONENTS" in sections:
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, (master, x, y, *status) in components.items():
            lines.append(f"    - {name} {master} + {status[0] if status else 'PLACED'} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
    if "SPECIALNETS" in sections:
        lines.append("SPECIALNETS 2 ;")
        lines.extend("    " + line for line in grid)
        lines.append("END SPECIALNETS")
    if "NETS" in sections:
        wiring = nets() if wiring is None else wiring
        lines.append(f"NETS {len(wiring)} ;")
        for name, pins in wiring.items():
            text = [f"( {cell} {pin} )" for cell, pin in pins]
            lines.append(f"    - {name} {' '.join(text[:2])}")
            if text[2:]:
                lines.append(f"      {' '.join(text[2:])}")
            lines.append("      + USE SIGNAL")
            lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )")
            lines.append("      NEW Metal1 ( 1000 2000 ) Via1_YX ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, revision, *checks, options=()):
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
    arguments += options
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
    assert "touched: pass, 4 of 204 instances" in output
    assert "largest move 3.0 sites" in output
    assert ("spares: pass, 4 spare instances and the 5 connections of their pins unchanged, "
            "1 nets of spares alone and 1 shared with the logic") in output
    assert output.count(": pass") == 5


def test_too_many_touched_cells_fail(tmp_path):
    revision = good_revision()
    for index in range(10, 16):
        revision[f"u{index}"][0] = "cell_4"
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 1
    assert "touched: FAIL, 10 of 204 instances (4.90%)" in output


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
    text = (tmp_path / "eco.def").read_text().replace("COMPONENTS 207 ;", "COMPONENTS 208 ;")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 2
    assert "COMPONENTS declares 208 entries and holds 207" in output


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


def test_a_spare_that_drives_a_load_fails(tmp_path):
    wiring = nets()
    wiring["spare_net_1"] = [("spare_0_inverter_0", "Y"), ("u7", "A")]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 1
    assert "spares: FAIL, 1 of 4 spare instances changed: 1 used" in output
    assert "spare_0_inverter_0 Y joined net spare_net_1" in output


def test_a_pin_taken_off_a_spare_tie_fails(tmp_path):
    wiring = nets()
    wiring["spare_0_low"] = wiring["spare_0_low"][:-1]
    wiring["n_2"] = [("u9", "X"), ("spare_0_inverter_0", "A")]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 1
    assert "3 of 4 spare instances changed: 3 used" in output
    assert "lost spare_0_inverter_0/A" in output


def test_a_new_load_on_a_spare_tie_fails(tmp_path):
    wiring = nets()
    wiring["spare_0_low"].append(("eco_buffer_2", "A"))
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 1
    assert "gained eco_buffer_2/A" in output


@pytest.mark.parametrize("change, kind", [
    (lambda cells: cells["spare_0_nand_0"].__setitem__(1, 480 * 3005), "1 moved"),
    (lambda cells: cells["spare_0_nand_0"].__setitem__(3, "PLACED"), "1 moved"),
    (lambda cells: cells["spare_0_nand_0"].__setitem__(0, "cell_4"), "1 resized"),
    (lambda cells: cells.pop("spare_0_nand_0"), "1 removed"),
    (lambda cells: cells.__setitem__("spare_1_inverter_0", ["cell_1", 480 * 3100, 0, "FIXED"]), "1 added"),
])
def test_a_changed_spare_fails(tmp_path, change, kind):
    revision = good_revision()
    change(revision)
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 1
    assert "spares: FAIL, 1 of 4 spare instances changed" in output
    assert kind in output


def test_a_start_without_spares_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    status, output = run(tmp_path, tmp_path / "eco.def", "spares", options=["--spare", "island_"])
    assert status == 1
    assert "spares: FAIL, no spare instances (names island_) in the start" in output


def test_a_missing_net_section_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision(), sections=("COMPONENTS", "SPECIALNETS"))
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 2
    assert "no complete NETS section" in output


def test_a_net_count_that_disagrees_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    text = (tmp_path / "eco.def").read_text().replace("NETS 3 ;", "NETS 4 ;")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 2
    assert "NETS declares 4 entries and holds 3" in output


def test_unreadable_pins_of_a_net_fail(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    text = (tmp_path / "eco.def").read_text().replace("( u0 X )", "u0 X )")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 2
    assert "unreadable pins of net n_0" in output


def test_a_repair_of_a_net_shared_with_a_spare_passes(tmp_path):
    wiring = nets()
    wiring["n_1"] = [("u1", "X"), ("spare_0_flop_0", "SCD"), ("eco_buffer_2", "A")]
    wiring["eco_buffer_net_2"] = [("eco_buffer_2", "X"), ("u2", "A"), ("u3", "A"), ("PIN", "out")]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 0, output
    assert "spares: pass, 4 spare instances" in output


def test_a_spare_pin_moved_behind_a_repair_buffer_fails(tmp_path):
    wiring = nets()
    wiring["n_1"] = [("u1", "X"), ("eco_buffer_2", "A")]
    wiring["eco_buffer_net_2"] = [("eco_buffer_2", "X"), ("u2", "A"), ("spare_0_flop_0", "SCD"), ("u3", "A"),
                                  ("PIN", "out")]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 1
    assert "spares: FAIL, 1 of 4 spare instances changed: 1 used" in output
    assert "spare_0_flop_0 SCD on net eco_buffer_net_2 (was n_1)" in output
