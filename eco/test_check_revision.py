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
MACRO sg13g2_buf_8
  CLASS CORE ;
  SIZE 6.24 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_8
MACRO sg13g2_inv_4
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_4
MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END sg13g2_slgcp_1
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
    for index, master in zip(range(190, 194), ["sg13g2_buf_8", "sg13g2_slgcp_1", "sg13g2_inv_4", "sg13g2_buf_8"]):
        found[f"u{index}"][0] = master
    found["spare_0_tielo"] = ["sg13g2_tielo", 480 * 3000, 0, "FIXED"]
    found["spare_0_nand_0"] = ["cell_1", 480 * 3004, 0, "FIXED"]
    found["spare_0_inverter_0"] = ["cell_1", 480 * 3008, 0, "FIXED"]
    found["spare_0_flop_0"] = ["cell_4", 480 * 3012, 0, "FIXED"]
    return found


# an island's tie net, two nets of the logic, one of them with its pins on two lines
# and the scan input of a spare flip-flop, and the two clock trees; gated_clock_n is
# not marked USE CLOCK and test_clock, driven by a cell of the logic, is
def nets():
    return {
        "spare_0_low": [("spare_0_tielo", "L_LO"), ("spare_0_nand_0", "A"), ("spare_0_nand_0", "B"),
                        ("spare_0_inverter_0", "A")],
        "n_0": [("u0", "X"), ("u1", "A")],
        "n_1": [("u1", "X"), ("u2", "A"), ("spare_0_flop_0", "SCD"), ("u3", "A"), ("PIN", "out")],
        "clk": [("PIN", "clk"), ("u190", "A")],
        "clock_root": [("u190", "X"), ("u191", "CLK"), ("u20", "CLK"), ("u21", "CLK")],
        "clock_enable": [("u4", "X"), ("u191", "GATE")],
        "gated_clock": [("u191", "GCLK"), ("u192", "A")],
        "gated_clock_n": [("u192", "Y"), ("u22", "CLK"), ("u23", "CLK")],
        "ring_clk": [("PIN", "ring_clk"), ("u193", "A")],
        "ring_clock": [("u193", "X"), ("u24", "CLK")],
        "test_clock": [("u194", "X"), ("u25", "CLK")],
    }


SIGNAL_ROUTE = ("SIGNAL", ["+ ROUTED Metal2 ( 1000 2000 ) ( * 3000 )", "NEW Metal1 ( 1000 2000 ) Via1_YX"])

ROUTES = {
    "clk": ("CLOCK", ["+ ROUTED Metal3 TAPER ( 0 2000 ) ( 91200 * )", "NEW Metal2 ( 91200 2000 ) Via2_YX",
                      "NEW Metal1 ( 91200 2000 ) Via1_XY"]),
    "clock_root": ("CLOCK", ["+ ROUTED Metal3 ( 91200 2000 ) ( 100000 * )",
                             "NEW Metal2 ( 100000 2000 ) ( * 6000 100 )",
                             "NEW Metal2 ( 100000 2000 ) Via2_YX",
                             "NEW Metal1 TAPER ( 100000 6000 ) Via1_XY",
                             "NEW Metal2 ( 100000 6000 ) RECT ( -100 45 100 565 )"]),
    "gated_clock": ("CLOCK", ["+ ROUTED Metal2 ( 91680 3000 ) ( * 8000 ) ( 92160 * )",
                              "NEW Metal1 ( 92160 8000 ) Via1_XY",
                              "NEW Metal2 ( 92160 8000 ) VIRTUAL ( 92640 8000 ) ( * 9000 )"]),
    "gated_clock_n": ("SIGNAL", ["+ ROUTED Metal2 ( 92160 1000 ) ( 105600 * )"]),
    "ring_clk": ("CLOCK", ["+ ROUTED Metal4 ( 0 5000 ) ( 92640 * )"]),
    "ring_clock": ("CLOCK", ["+ ROUTED Metal2 ( 92640 5000 ) ( 115200 * )"]),
    "test_clock": ("CLOCK", ["+ ROUTED Metal2 ( 93120 7000 ) ( 120000 * )"]),
}


def write_def(path, components, grid=GRID, sections=("COMPONENTS", "SPECIALNETS", "NETS"), wiring=None,
              routes=None):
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
        routes = {**ROUTES, **(routes or {})}
        lines.append(f"NETS {len(wiring)} ;")
        for name, pins in wiring.items():
            text = [f"( {cell} {pin} )" for cell, pin in pins]
            lines.append(f"    - {name} {' '.join(text[:2])}")
            if text[2:]:
                lines.append(f"      {' '.join(text[2:])}")
            use, route = routes.get(name, SIGNAL_ROUTE)
            lines.append(f"      + USE {use}")
            lines.extend(f"      {line}" for line in route)
            lines[-1] += " ;"
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, revision, *checks, options=(), start=None):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    if start is None:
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
    assert ("clock_wiring: pass, 7 clock nets, 17 shapes and 17 pins unchanged (6 traced from clk and ring_clk "
            "through 4 cells to 5 sinks, 6 marked USE CLOCK, 7 in their union)") in output
    assert "traced only: 1 (gated_clock_n), marked only: 1 (test_clock)" in output
    assert "spare_wiring: pass, 1 nets of spares alone, 2 shapes unchanged" in output
    assert output.count(": pass") == 7


def test_too_many_touched_cells_fail(tmp_path):
    revision = good_revision()
    for index in range(10, 16):
        revision[f"u{index}"][0] = "cell_4"
    write_def(tmp_path / "eco.def", revision)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 1
    assert "touched: FAIL, 10 of 204 instances (4.90%)" in output


def test_a_rewired_spare_counts_as_touched(tmp_path):
    wiring = nets()
    wiring["spare_0_low"].remove(("spare_0_nand_0", "A"))
    wiring["n_0"].append(("spare_0_nand_0", "A"))
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 0, output
    assert "touched: pass, 5 of 204 instances (2.45%): 2 added, 1 resized, 1 moved, 0 removed, 1 only rewired" \
        in output


def test_loads_moved_behind_a_new_buffer_count_as_touched(tmp_path):
    wiring = nets()
    wiring["n_1"] = [("u1", "X"), ("eco_buffer_2", "A"), ("spare_0_flop_0", "SCD"), ("PIN", "out")]
    wiring["n_1_split"] = [("eco_buffer_2", "X"), ("u2", "A"), ("u3", "A")]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 0, output
    assert "touched: pass, 6 of 204 instances (2.94%)" in output
    assert "2 only rewired" in output


def test_too_many_rewired_cells_fail(tmp_path):
    wiring = nets()
    # the good revision alone touches 4 of 204; four loads moved onto a new net make 8
    wiring["n_2"] = [(f"u{index}", "A") for index in range(30, 34)]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "touched")
    assert status == 1, output
    assert "touched: FAIL, 8 of 204 instances (3.92%)" in output
    assert "4 only rewired" in output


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
    text = (tmp_path / "eco.def").read_text().replace("NETS 11 ;", "NETS 12 ;")
    (tmp_path / "eco.def").write_text(text)
    status, output = run(tmp_path, tmp_path / "eco.def", "spares")
    assert status == 2
    assert "NETS declares 12 entries and holds 11" in output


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


def changed_routes(net, old, new):
    use, lines = ROUTES[net]
    text = "\n".join(lines)
    assert old in text
    return {net: (use, text.replace(old, new).split("\n"))}


def test_unchanged_clock_wiring_written_in_another_order_passes(tmp_path):
    routes = {
        "clock_root": ("CLOCK", ["+ ROUTED Metal2 ( 100000 6000 ) RECT ( -100 45 100 565 )",
                                 "NEW Metal1 TAPER ( 100000 6000 ) Via1_XY",
                                 "NEW Metal2 ( 100000 6000 100 ) ( * 2000 )",
                                 "NEW Metal1 ( 100000 2000 ) Via2_YX",
                                 "NEW Metal3 ( 100000 2000 ) ( 91200 * )"]),
        "gated_clock": ("CLOCK", ["+ ROUTED Metal2 ( 92160 8000 ) VIRTUAL ( 92640 8000 ) ( * 9000 )",
                                  "NEW Metal2 ( 92160 8000 ) ( 91680 * )",
                                  "NEW Metal1 ( 92160 8000 ) Via1_XY",
                                  "NEW Metal2 ( 91680 8000 ) ( * 3000 )"]),
    }
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 0, output
    assert "clock_wiring: pass, 7 clock nets, 17 shapes and 17 pins unchanged" in output


@pytest.mark.parametrize("net, old, new, shapes", [
    ("clock_root", "( 100000 2000 ) ( * 6000 100 )", "( 100480 2000 ) ( * 6000 100 )", 1),
    ("clock_root", "( * 6000 100 )", "( * 6000 )", 1),
    ("clock_root", "Metal3 ( 91200 2000 )", "Metal5 ( 91200 2000 )", 1),
    ("clock_root", "RECT ( -100 45 100 565 )", "RECT ( -100 45 100 600 )", 1),
    ("clock_root", "NEW Metal1 TAPER", "NEW Metal1", 1),
    ("clk", "Metal3 TAPER", "Metal3", 1),
    ("gated_clock", "( 91680 3000 ) ( * 8000 )", "( 91680 3480 ) ( * 8000 )", 1),
    ("gated_clock", "VIRTUAL ( 92640 8000 )", "VIRTUAL ( 92640 8480 )", 2),
    ("gated_clock_n", "( 105600 * )", "( 106080 * )", 1),
    ("test_clock", "( 93120 7000 )", "( 93120 7480 )", 1),
])
def test_a_moved_clock_wire_fails(tmp_path, net, old, new, shapes):
    write_def(tmp_path / "eco.def", good_revision(), routes=changed_routes(net, old, new))
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "clock_wiring: FAIL, 1 of 7 clock nets changed" in output
    assert f"  {net}: {shapes} shapes only in the start, {shapes} only in the revision" in output


def test_an_added_clock_via_fails(tmp_path):
    routes = changed_routes("clock_root", "NEW Metal2 ( 100000 2000 ) Via2_YX",
                            "NEW Metal2 ( 100000 2000 ) Via2_YX\nNEW Metal3 ( 100000 2000 ) Via3_XY")
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "clock_root: 0 shapes only in the start, 1 only in the revision (of 5 and 6)" in output


def test_a_removed_clock_via_fails(tmp_path):
    routes = changed_routes("clk", "\nNEW Metal1 ( 91200 2000 ) Via1_XY", "")
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "clk: 1 shapes only in the start, 0 only in the revision (of 3 and 2)" in output


def test_a_clock_sink_moved_to_another_net_fails(tmp_path):
    wiring = nets()
    wiring["clock_root"].remove(("u21", "CLK"))
    wiring["gated_clock_n"].append(("u21", "CLK"))
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "clock_wiring: FAIL, 2 of 7 clock nets changed" in output
    assert "clock_root: pins lost u21/CLK, gained none" in output
    assert "gated_clock_n: pins lost none, gained u21/CLK" in output


def test_a_buffer_added_to_a_clock_net_fails(tmp_path):
    revision = good_revision()
    revision["eco_buffer_3"] = ["sg13g2_buf_8", 480 * 540, 0]
    wiring = nets()
    wiring["ring_clock"] = [("u193", "X"), ("eco_buffer_3", "A")]
    wiring["eco_buffer_net_3"] = [("eco_buffer_3", "X"), ("u24", "CLK")]
    write_def(tmp_path / "eco.def", revision, wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "eco_buffer_net_3: a clock net only in the revision" in output
    assert "ring_clock: pins lost u24/CLK, gained eco_buffer_3/A" in output


def test_a_signal_wiring_change_leaves_the_clock_wiring_check_passing(tmp_path):
    routes = {"n_0": ("SIGNAL", ["+ ROUTED Metal2 ( 1000 2000 ) ( * 3480 )", "NEW Metal1 ( 1000 2000 ) Via1_YX",
                                 "NEW Metal2 ( 1000 3480 ) Via2_YX"]),
              "clock_enable": ("SIGNAL", ["+ ROUTED Metal3 ( 1000 2000 ) ( 5000 * )"])}
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 0, output
    assert "clock_wiring: pass" in output


def test_a_missing_clock_net_fails(tmp_path):
    wiring = nets()
    wiring["ring_clock_1"] = wiring.pop("ring_clock")
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring, routes={"ring_clock_1": ROUTES["ring_clock"]})
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "ring_clock: missing in the revision" in output
    assert "ring_clock_1: a clock net only in the revision" in output


def test_a_clock_wiring_status_change_fails(tmp_path):
    routes = changed_routes("ring_clk", "+ ROUTED", "+ FIXED")
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "ring_clk: same shapes, ROUTED now FIXED" in output


def test_a_changed_clock_rule_fails(tmp_path):
    routes = changed_routes("clk", "+ ROUTED", "+ NONDEFAULTRULE CTS_NDR_0\n+ ROUTED")
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 1
    assert "clk: properties lost none, gained NONDEFAULTRULE CTS_NDR_0" in output


def test_many_changed_clock_nets_are_listed_twenty_at_most(tmp_path):
    start_nets, revision_nets, routes = nets(), nets(), {}
    for index in range(30):
        start_nets[f"clock_leaf_{index}"] = [("u190", "X"), (f"u{30 + index}", "CLK")]
        revision_nets[f"clock_leaf_{index}"] = [("u190", "X"), (f"u{30 + index}", "CLK")]
        routes[f"clock_leaf_{index}"] = ("CLOCK", [f"+ ROUTED Metal2 ( 91200 {index * 480} ) ( 96000 * )"])
    write_def(tmp_path / "start.def", cells(200), wiring=start_nets, routes=routes)
    routes = {name: ("CLOCK", [line.replace("96000", "96480") for line in lines]) for name, (_, lines) in routes.items()}
    write_def(tmp_path / "eco.def", cells(200), wiring=revision_nets, routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring", start=tmp_path / "start.def")
    assert status == 1
    assert "clock_wiring: FAIL, 30 of 37 clock nets changed" in output
    assert output.count("shapes only in the start") == 20
    assert "  and 10 more" in output


def test_unreadable_clock_wiring_fails(tmp_path):
    routes = changed_routes("clock_root", "( * 6000 100 )", "( * )")
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring")
    assert status == 2
    assert "unreadable point in net clock_root" in output


def test_a_start_without_a_clock_port_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision())
    status, output = run(tmp_path, tmp_path / "eco.def", "clock_wiring", options=["--clock-port", "scan_clk"])
    assert status == 1
    assert "clock_wiring: FAIL, no net on port scan_clk in the start" in output


def spare_routes(old, new):
    use, lines = SIGNAL_ROUTE
    text = "\n".join(lines)
    assert old in text
    return {"spare_0_low": (use, text.replace(old, new).split("\n"))}


def test_a_moved_tie_wire_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision(), routes=spare_routes("( * 3000 )", "( * 3480 )"))
    status, output = run(tmp_path, tmp_path / "eco.def", "spare_wiring")
    assert status == 1
    assert "spare_wiring: FAIL, 1 of 1 nets of spares alone changed" in output
    assert "  spare_0_low: 1 shapes only in the start, 1 only in the revision (of 2 and 2)" in output


def test_an_added_tie_via_fails(tmp_path):
    write_def(tmp_path / "eco.def", good_revision(),
              routes=spare_routes("Via1_YX", "Via1_YX\nNEW Metal2 ( 1000 3000 ) Via2_YX"))
    status, output = run(tmp_path, tmp_path / "eco.def", "spare_wiring")
    assert status == 1
    assert "spare_0_low: 0 shapes only in the start, 1 only in the revision (of 2 and 3)" in output


def test_a_rerouted_net_shared_with_a_spare_leaves_the_tie_check_passing(tmp_path):
    routes = {"n_1": ("SIGNAL", ["+ ROUTED Metal3 ( 1000 2000 ) ( * 3000 )"])}
    write_def(tmp_path / "eco.def", good_revision(), routes=routes)
    status, output = run(tmp_path, tmp_path / "eco.def", "spare_wiring")
    assert status == 0, output
    assert "spare_wiring: pass, 1 nets of spares alone, 2 shapes unchanged" in output


def test_a_missing_tie_net_fails(tmp_path):
    wiring = nets()
    del wiring["spare_0_low"]
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spare_wiring")
    assert status == 1
    assert "spare_0_low: missing in the revision" in output


def test_a_start_without_tie_nets_fails(tmp_path):
    wiring = nets()
    del wiring["spare_0_low"]
    write_def(tmp_path / "start.def", cells(200), wiring=wiring)
    write_def(tmp_path / "eco.def", good_revision(), wiring=wiring)
    status, output = run(tmp_path, tmp_path / "eco.def", "spare_wiring", start=tmp_path / "start.def")
    assert status == 1
    assert "spare_wiring: FAIL, no net of spares alone" in output
