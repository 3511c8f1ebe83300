import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_rule_spacing.py")

LEF = """VERSION 5.7 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER routingPitch REAL ;
END PROPERTYDEFINITIONS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  WIDTH 0.19 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
END Metal3

Via  Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_XY

Via  Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.105 -0.145 0.105 0.145 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via2_YX

END LIBRARY
"""

RULES = [
    "- CTS_NDR_0",
    "  + LAYER Metal1 WIDTH 160 SPACING 520",
    "  + LAYER Metal2 WIDTH 200 SPACING 560",
    "  + LAYER Metal3 WIDTH 200 SPACING 440",
    ";",
]

SUPPLY = [
    "- VDD ( * VDD ) + USE POWER",
    "  + ROUTED Metal3 1000 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )",
    "  NEW Metal3 0 + SHAPE STRIPE ( 60000 30000 ) via2_3_array ;",
]

VIAS = [
    "- via2_3_array + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220",
    "  + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;",
]

# the clock wire runs on Metal3 from x 10 to 50 um at y 10 um (edges at 9.9 and 10.1 um) and drops
# at 50 um through a via to a tapered Metal2 piece up to its pin at y 12 um
CLOCK = ["+ ROUTED Metal3 ( 10000 10000 ) ( 50000 * )",
         "NEW Metal2 TAPER ( 50000 10000 ) ( * 12000 )",
         "NEW Metal2 ( 50000 10000 ) Via2_YX",
         "NEW Metal1 TAPER ( 50000 12000 ) Via1_XY"]


def nets(signal):
    return {
        "clock_root": ("( u1 X ) ( u2 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0", CLOCK),
        "clock_leaf": ("( u2 GCLK ) ( u3 CLK ) + USE CLOCK", ["+ ROUTED Metal3 ( 10000 20000 ) ( 50000 * )"]),
        "n_0": ("( u4 X ) ( u5 A ) + USE SIGNAL", signal),
    }


def write_def(path, wiring, rules=RULES, supply=SUPPLY):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"VIAS {len(VIAS) // 2} ;", *VIAS, "END VIAS",
             "NONDEFAULTRULES 1 ;", *rules, "END NONDEFAULTRULES",
             "SPECIALNETS 1 ;", *supply, "END SPECIALNETS",
             f"NETS {len(wiring)} ;"]
    for name, (head, route) in wiring.items():
        lines.append(f"    - {name} {head}")
        lines.extend(f"      {line}" for line in route)
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, signal=None, wiring=None, options=(), **layout):
    (tmp_path / "tech.lef").write_text(LEF)
    write_def(tmp_path / "routed.def", wiring or nets(signal), **layout)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "routed.def"),
                             "--lef", str(tmp_path / "tech.lef"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_a_signal_wire_at_the_rule_spacing_passes(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 10640 ) ( 40000 * )"])
    assert status == 0, output
    assert "rule spacing: pass, no shape of another net nearer than the rule's spacing to the 1 rule nets" in output
    assert "1 rule nets" in output and "3 tapered shapes at pins exempt" in output
    assert "left out as supply: VDD" in output


def test_a_signal_wire_nearer_than_the_rule_fails(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 10600 ) ( 40000 * )"])
    assert status == 1, output
    assert ("rule spacing: FAIL, 1 shapes of 1 nets nearer than the rule's spacing to 1 of 1 rule nets, "
            "0.400 to 0.400 um, parallel run 20.2 um") in output
    assert ("0.400 um, run 20.20 um: n_0 wire Metal3 (19.900 10.500 40.100 10.700) beside clock_root wire Metal3 "
            "(9.900 9.900 50.100 10.100), rule spacing 0.440 um") in output


def test_a_signal_wire_on_another_layer_passes(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal2 ( 30000 9000 ) ( * 11000 )"])
    assert status == 0, output


@pytest.mark.parametrize("taper, status", [("TAPER ", 0), ("", 1)])
def test_a_signal_wire_beside_the_taper_at_a_pin_is_exempt(tmp_path, taper, status):
    wiring = nets(["+ ROUTED Metal2 ( 50500 11000 ) ( * 12000 )"])
    head, route = wiring["clock_root"]
    wiring["clock_root"] = (head, [line.replace("TAPER ", taper) for line in route])
    found, output = run(tmp_path, wiring=wiring)
    assert found == status, output
    if status:
        assert "0.300 um, run 1.20 um: n_0 wire Metal2" in output
        assert "beside clock_root wire Metal2 (49.900 9.900 50.100 12.100), rule spacing 0.560 um" in output


def test_a_via_of_another_net_too_near_fails(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal2 ( 30000 10500 ) ( * 12000 )", "NEW Metal2 ( 30000 10500 ) Via2_YX"])
    assert status == 1, output
    assert "0.300 um, run 0.29 um: n_0 via Metal3 (29.855 10.400 30.145 10.600) beside clock_root wire Metal3" in output
    assert "neighbour shapes: 1 vias" in output


def test_a_wire_near_the_rule_nets_own_via_fails(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal2 ( 50450 9000 ) ( * 9800 )"])
    assert status == 1, output
    assert "beside clock_root via Metal2 (49.895 9.855 50.105 10.145)" in output


def test_a_wire_near_a_clock_net_without_the_rule_passes(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 20420 ) ( 40000 * )"])
    assert status == 0, output


def test_a_corner_is_measured_straight(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 8000 9600 ) ( 9700 * )"])
    assert status == 1, output
    assert "0.224 um, run 0.00 um: n_0 wire Metal3" in output


def test_the_supply_grid_is_left_out_unless_asked_for(tmp_path):
    supply = [SUPPLY[0], "  + ROUTED Metal3 400 + SHAPE STRIPE ( 0 10500 ) ( 100000 10500 ) ;"]
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 10640 ) ( 40000 * )"], supply=supply)
    assert status == 0, output
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 20640 ) ( 40000 * )"], supply=supply,
                         options=["--supply"])
    assert status == 1, output
    assert "0.200 um, run 40.20 um: VDD wire Metal3 (0.000 10.300 100.000 10.700)" in output


def test_a_start_with_the_same_neighbour_passes(tmp_path):
    signal = ["+ ROUTED Metal3 ( 20000 10600 ) ( 40000 * )"]
    write_def(tmp_path / "start.def", nets(signal))
    status, output = run(tmp_path, signal, options=["--start", str(tmp_path / "start.def")])
    assert status == 0, output
    assert "0 pairs of shapes new or changed, 1 also in the start and not counted" in output

    write_def(tmp_path / "start.def", nets(["+ ROUTED Metal3 ( 20000 10600 ) ( 30000 * )"]))
    status, output = run(tmp_path, signal, options=["--start", str(tmp_path / "start.def")])
    assert status == 1, output
    assert "1 pairs of shapes new or changed, 0 also in the start" in output


@pytest.mark.parametrize("signal, message", [
    (["+ ROUTED Metal3 ( 20000 10600 ) ( 40000 )"], "unreadable point in net n_0"),
    (["+ ROUTED Metal3 ( 20000 10600 ) ( 40000 10800 )"], "net n_0 has a diagonal wire"),
    (["+ ROUTED Metal3 ( 20000 10600 ) Via3_XY"], "net n_0 uses via Via3_XY, defined neither in the DEF nor in the LEF"),
    (["+ ROUTED Metal4 ( 20000 10600 ) ( 40000 * )"], "net n_0 is wired on Metal4, which is no routing layer"),
    (["+ ROUTED Metal3 ( 20000 10600 )"], "net n_0 has a path of one point"),
])
def test_an_unreadable_wire_fails(tmp_path, signal, message):
    status, output = run(tmp_path, signal)
    assert status == 2, output
    assert message in output


def test_an_undefined_rule_fails(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 10640 ) ( 40000 * )"], rules=["- OTHER_RULE",
                                                                                         "  + LAYER Metal3 WIDTH 200 ;"])
    assert status == 2, output
    assert "net clock_root takes rule CTS_NDR_0, which NONDEFAULTRULES does not define" in output


def test_a_layout_without_rule_nets_fails(tmp_path):
    wiring = nets(["+ ROUTED Metal3 ( 20000 10640 ) ( 40000 * )"])
    head, route = wiring["clock_root"]
    wiring["clock_root"] = (head.replace(" + NONDEFAULTRULE CTS_NDR_0", ""), route)
    status, output = run(tmp_path, wiring=wiring)
    assert status == 2, output
    assert "no net with a non-default rule" in output


def test_a_net_count_that_disagrees_fails(tmp_path):
    status, output = run(tmp_path, ["+ ROUTED Metal3 ( 20000 10640 ) ( 40000 * )"])
    text = (tmp_path / "routed.def").read_text().replace("NETS 3 ;", "NETS 4 ;")
    (tmp_path / "routed.def").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "routed.def"),
                             "--lef", str(tmp_path / "tech.lef")], capture_output=True, text=True)
    assert result.returncode == 2, result.stdout
    assert "NETS declares 4 entries and holds 3" in result.stdout


def test_a_missing_file_fails(tmp_path):
    (tmp_path / "tech.lef").write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def"),
                             "--lef", str(tmp_path / "tech.lef")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "rule spacing: FAIL" in result.stdout
