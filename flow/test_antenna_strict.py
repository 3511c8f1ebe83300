"""Tests of antenna_strict.py: the deck edits, the marker count, and the strict deck run by
KLayout on a layout with a gate under a large Metal1 plate, which must fail, and on one with
a small plate, which must pass."""
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import antenna_strict  # noqa: E402

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.a</name></category>
  <category><name>Ant.b_Metal1</name></category>
 </categories>
 <cells><cell><name>top</name></cell></cells>
 <top-cell>top</top-cell>
 <items>{items}</items>
</report-database>
"""
ITEM = "<item><category>'{rule}'</category><cell>top</cell><values/></item>"


def write(tmp_path, text):
    path = tmp_path / "report.lyrdb"
    path.write_text(text)
    return str(path)


def test_clean_report_counts_no_marker(tmp_path):
    path = write(tmp_path, REPORT.format(items=""))
    assert antenna_strict.count_markers(path) == {"Ant.a": 0, "Ant.b_Metal1": 0}
    assert antenna_strict.main(["antenna_strict.py", "count", path]) == 0


def test_marker_fails(tmp_path):
    path = write(tmp_path, REPORT.format(items=ITEM.format(rule="Ant.b_Metal1") * 2))
    assert antenna_strict.count_markers(path)["Ant.b_Metal1"] == 2
    assert antenna_strict.main(["antenna_strict.py", "count", path]) == 1


def test_marker_of_unknown_rule_fails(tmp_path):
    path = write(tmp_path, REPORT.format(items=ITEM.format(rule="Ant.z")))
    with pytest.raises(ValueError, match="unknown rule"):
        antenna_strict.count_markers(path)


def test_unreadable_reports_fail(tmp_path):
    for text in ["", "<report-database></report-database>", "<other/>", "<report"]:
        path = write(tmp_path, text)
        assert antenna_strict.main(["antenna_strict.py", "count", path]) == 1
    assert antenna_strict.main(["antenna_strict.py", "count", str(tmp_path / "none")]) == 1


def test_each_edit_matches_the_kit_deck_once():
    with open(KIT_DECK) as handle:
        text = handle.read()
    strict = antenna_strict.strict_deck(text, "/kit")
    assert "put('has_diode', 0)" in strict
    assert "script_dir = '/kit'" in strict


def test_deck_without_an_edit_fails():
    with open(KIT_DECK) as handle:
        text = handle.read()
    old = antenna_strict.EDITS[0][0]
    with pytest.raises(ValueError, match="0 copies"):
        antenna_strict.strict_deck(text.replace(old, ""), "/kit")
    with pytest.raises(ValueError, match="2 copies"):
        antenna_strict.strict_deck(text + old, "/kit")


@pytest.mark.parametrize("plate, markers", [(100, True), (1, False)])
def test_strict_deck_on_a_layout(tmp_path, plate, markers):
    deck = tmp_path / "strict.drc"
    assert antenna_strict.main(["antenna_strict.py", "deck", KIT_DECK, str(deck)]) == 0
    layout = tmp_path / "case.gds"
    report = tmp_path / "case.lyrdb"
    subprocess.run(["klayout", "-b", "-r", os.path.join(HERE, "antenna_case.py"),
                    "-rd", f"plate={plate}", "-rd", f"output={layout}"], check=True)
    subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={layout}",
                    "-rd", "topcell=antenna_case", "-rd", f"report={report}"],
                   check=True, stdout=subprocess.DEVNULL)
    rules = antenna_strict.count_markers(str(report))
    assert len(rules) > 20
    assert (sum(rules.values()) > 0) == markers
    assert rules["Ant.b_Metal1"] == (1 if markers else 0)
