import copy
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_metal_fix.py")

LEF = """LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
LAYER Via4
  TYPE CUT ;
END Via4
LAYER Metal4
  TYPE ROUTING ;
END Metal4
LAYER Metal5
  TYPE ROUTING ;
END Metal5
LAYER TopVia1
  TYPE CUT ;
END TopVia1
LAYER TopMetal1
  TYPE ROUTING ;
END TopMetal1
LAYER TopVia2
  TYPE CUT ;
END TopVia2
LAYER TopMetal2
  TYPE ROUTING ;
END TopMetal2
Via Via1_YX DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_YX
Via Via4_YX DEFAULT
  LAYER Metal4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via4 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal5 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via4_YX
MACRO cell_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END cell_1
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
"""

COMPONENTS = {
    "u0": ["cell_1", 0, 0],
    "u1": ["cell_1", 4800, 0],
    "u2": ["cell_1", 9600, 0],
    "fill_0": ["sg13g2_fill_1", 14400, 0],
    "spare_0_tielo": ["sg13g2_tielo", 19200, 0, "FIXED"],
    "spare_0_nand_0": ["cell_1", 24000, 0, "FIXED"],
}

GRID = [
    "- VDD ( * VDD ) + USE POWER",
    "  + ROUTED Metal5 4000 + SHAPE STRIPE ( 0 10000 ) ( 200000 10000 )",
    "  NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6",
    "  NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 200000 3780 ) ;",
    "- VSS ( * VSS ) + USE GROUND",
    "  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 0 30000 ) ( 200000 30000 ) ;",
]

# a net on Metal5, a net whose pins stay, and the spare's tie
NETS = {
    "n_0": {"pins": [("u0", "Y"), ("u1", "A")],
            "wiring": ["+ ROUTED Metal2 ( 1000 2000 ) ( 5800 * )", "NEW Metal1 ( 1000 2000 ) Via1_YX",
                       "NEW Metal4 ( 1000 2000 ) ( 1000 9000 ) Via4_YX", "NEW Metal5 ( 1000 9000 ) ( 3000 * )"]},
    "n_1": {"pins": [("u1", "Y"), ("u2", "A"), ("PIN", "out")],
            "wiring": ["+ ROUTED Metal2 ( 5800 2000 ) ( 10600 * )", "NEW Metal2 ( 10600 2000 ) RECT ( -100 0 100 200 )"]},
    "n_2": {"pins": [("u0", "A"), ("u2", "Y")],
            "wiring": ["+ ROUTED Metal2 ( 1200 1500 ) ( 10800 * )"]},
    "spare_0_low": {"pins": [("spare_0_tielo", "L_LO"), ("spare_0_nand_0", "A"), ("spare_0_nand_0", "B")],
                    "wiring": ["+ ROUTED Metal2 ( 19500 2000 ) ( 24500 * )"]},
}

PINS = ["- out + NET n_1 + DIRECTION OUTPUT + USE SIGNAL",
        "  + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 10600 0 ) N ;"]

VIAS = ["- via5_6 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + ROWCOL 1 4 ;"]


def write_def(path, components=COMPONENTS, grid=GRID, nets=NETS, skip=()):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 40000 ) ;"]
    if "VIAS" not in skip:
        lines += [f"VIAS {len(VIAS)} ;"] + ["    " + line for line in VIAS] + ["END VIAS"]
    if "COMPONENTS" not in skip:
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, (master, x, y, *status) in components.items():
            lines.append(f"    - {name} {master} + {status[0] if status else 'PLACED'} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
    lines += ["PINS 1 ;"] + ["    " + line for line in PINS] + ["END PINS"]
    lines += ["SPECIALNETS 2 ;"] + ["    " + line for line in grid] + ["END SPECIALNETS"]
    if "NETS" not in skip:
        lines.append(f"NETS {len(nets)} ;")
        for name, net in nets.items():
            pins = " ".join(f"( {cell} {pin} )" for cell, pin in net["pins"])
            lines.append(f"    - {name} {pins} + USE SIGNAL")
            wiring = net["wiring"]
            for index, line in enumerate(wiring):
                lines.append("      " + line + (" ;" if index == len(wiring) - 1 else ""))
            if not wiring:
                lines[-1] += " ;"
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return path


def revised_nets():
    """The spare's input A leaves its tie for n_2, which is routed again on Metal2 and Metal1."""
    nets = copy.deepcopy(NETS)
    nets["spare_0_low"]["pins"] = [("spare_0_tielo", "L_LO"), ("spare_0_nand_0", "B")]
    nets["spare_0_low"]["wiring"] = ["+ ROUTED Metal2 ( 19500 2100 ) ( 24700 * )"]
    nets["n_2"]["pins"].append(("spare_0_nand_0", "A"))
    nets["n_2"]["wiring"] = ["+ ROUTED Metal2 ( 1200 1500 ) ( 24300 * )", "NEW Metal1 ( 24300 1500 ) Via1_YX"]
    nets["n_3"] = {"pins": [("spare_0_nand_0", "Y"), ("u1", "B")],
                   "wiring": ["+ ROUTED Metal2 ( 24600 2600 ) ( 5200 * )"]}
    return nets


def run(tmp_path, start, revision, *extra):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(start), "--revision", str(revision),
                             "--lef", str(lef), "--report", str(tmp_path / "report.txt"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def lines_of(output):
    return {line.split(":")[0]: line for line in output.splitlines()}


@pytest.fixture
def start(tmp_path):
    return write_def(tmp_path / "start.def")


def test_spare_rewired_passes(tmp_path, start):
    revision = write_def(tmp_path / "revision.def", nets=revised_nets())
    status, output = run(tmp_path, start, revision)
    assert status == 0, output
    checks = lines_of(output)
    assert "1 of them spares (spare_0_nand_0), 1 other instances (u1)" in checks["connections"]
    assert "3 nets gained or lost pins (1 new), 2 nets rerouted" in checks["wiring"]
    assert "Metal5" not in checks["masks"].split("target")[0]
    report = (tmp_path / "report.txt").read_text()
    assert "spare_0_nand_0/A: spare_0_low -> n_2" in report


def test_unchanged_layout_uses_no_spare(tmp_path, start):
    status, output = run(tmp_path, start, start)
    checks = lines_of(output)
    assert status == 1
    assert checks["connections"].startswith("connections: FAIL")
    assert checks["cells"].startswith("cells: pass")
    assert checks["masks"].startswith("masks: pass")


def test_moved_cell_fails(tmp_path, start):
    components = dict(COMPONENTS, u1=["cell_1", 5280, 0])
    revision = write_def(tmp_path / "revision.def", components=components, nets=revised_nets())
    status, output = run(tmp_path, start, revision)
    assert status == 1
    assert lines_of(output)["cells"].startswith("cells: FAIL, 6 cells in the start, fill included: 0 added, "
                                                "0 removed, 0 resized, 1 moved")


def test_removed_fill_and_added_cell_fail(tmp_path, start):
    components = {name: value for name, value in COMPONENTS.items() if name != "fill_0"}
    components["eco_buffer_1"] = ["cell_1", 14400, 0]
    revision = write_def(tmp_path / "revision.def", components=components, nets=revised_nets())
    status, output = run(tmp_path, start, revision)
    assert status == 1
    assert "1 added, 1 removed" in lines_of(output)["cells"]


def test_resized_spare_fails(tmp_path, start):
    components = dict(COMPONENTS, spare_0_nand_0=["sg13g2_tielo", 24000, 0, "FIXED"])
    revision = write_def(tmp_path / "revision.def", components=components, nets=revised_nets())
    status, output = run(tmp_path, start, revision, "--check", "cells")
    assert status == 1
    assert "1 resized" in output


def test_held_net_rerouted_fails(tmp_path, start):
    nets = revised_nets()
    nets["n_1"]["wiring"] = ["+ ROUTED Metal2 ( 5800 2100 ) ( 10600 * )",
                             "NEW Metal2 ( 10600 2100 ) RECT ( -100 0 100 200 )"]
    revision = write_def(tmp_path / "revision.def", nets=nets)
    status, output = run(tmp_path, start, revision)
    assert status == 1
    assert lines_of(output)["wiring"].startswith("wiring: FAIL")
    assert "(n_1)" in lines_of(output)["wiring"]


def test_changed_net_without_wiring_fails(tmp_path, start):
    nets = revised_nets()
    nets["n_3"]["wiring"] = []
    revision = write_def(tmp_path / "revision.def", nets=nets)
    status, output = run(tmp_path, start, revision, "--check", "wiring")
    assert status == 1
    assert "1 changed nets without wiring (n_3)" in output


def test_changed_net_off_metal5_fails(tmp_path, start):
    nets = revised_nets()
    nets["n_0"]["pins"].append(("spare_0_nand_0", "B"))
    nets["n_0"]["wiring"] = ["+ ROUTED Metal2 ( 1000 2000 ) ( 24400 * )", "NEW Metal1 ( 1000 2000 ) Via1_YX"]
    nets["spare_0_low"]["pins"] = [("spare_0_tielo", "L_LO")]
    nets["spare_0_low"]["wiring"] = []
    revision = write_def(tmp_path / "revision.def", nets=nets)
    status, output = run(tmp_path, start, revision)
    assert status == 1
    masks = lines_of(output)["masks"]
    assert masks.startswith("masks: FAIL")
    assert "Metal5 (2 shapes lost, 0 gained)" in masks
    assert "Via4 (1 shapes lost, 0 gained)" in masks


def test_grid_stripe_changed_fails(tmp_path, start):
    grid = [line.replace("( 0 30000 )", "( 0 30420 )") for line in GRID]
    revision = write_def(tmp_path / "revision.def", grid=grid, nets=revised_nets())
    status, output = run(tmp_path, start, revision, "--check", "masks")
    assert status == 1
    assert "TopMetal1 (1 shapes lost, 1 gained)" in output


def test_grid_via_counts_on_its_layers(tmp_path, start):
    grid = [line.replace("( 50000 10000 ) via5_6", "( 50420 10000 ) via5_6") for line in GRID]
    revision = write_def(tmp_path / "revision.def", grid=grid, nets=revised_nets())
    status, output = run(tmp_path, start, revision, "--check", "masks")
    assert status == 1
    assert "TopVia1 (1 shapes lost, 1 gained)" in output


def test_rewired_output_of_a_logic_cell_fails(tmp_path, start):
    nets = revised_nets()
    nets["n_1"]["pins"] = [("u2", "A"), ("PIN", "out")]
    nets["n_3"]["pins"].append(("u1", "Y"))
    revision = write_def(tmp_path / "revision.def", nets=nets)
    status, output = run(tmp_path, start, revision, "--check", "connections")
    assert status == 1
    assert "outputs or ports rewired: u1/Y" in output


@pytest.mark.parametrize("section", ["NETS", "COMPONENTS"])
def test_missing_section_cannot_be_checked(tmp_path, start, section):
    revision = write_def(tmp_path / "revision.def", nets=revised_nets(), skip=(section,))
    status, output = run(tmp_path, start, revision)
    assert status == 2
    assert f"no {section} section" in output


def test_unknown_via_cannot_be_checked(tmp_path, start):
    nets = revised_nets()
    nets["n_3"]["wiring"].append("NEW Metal2 ( 5200 2600 ) Via2_XX")
    revision = write_def(tmp_path / "revision.def", nets=nets)
    status, output = run(tmp_path, start, revision)
    assert status == 2
    assert "unknown via Via2_XX" in output


def test_wrong_count_cannot_be_checked(tmp_path, start):
    revision = write_def(tmp_path / "revision.def", nets=revised_nets())
    text = revision.read_text().replace("NETS 5 ;", "NETS 4 ;")
    revision.write_text(text)
    status, output = run(tmp_path, start, revision)
    assert status == 2
    assert "NETS declares 4 entries and holds 5" in output
