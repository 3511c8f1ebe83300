"""Tests of same_design.py on a made-up sign-off folder: the right DEF passes, bad inputs fail."""
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import same_design  # noqa: E402


CONFIG = """[vars]
layout = "build"

[files]
def = "$layout/design.def"
"""


def make_project(tmp_path, recorded_text="DESIGN x ;\n", inputs=True):
    """A project root, made the working folder, with build/design.def, the start DEF of an
    ECO's frozen check, a sign-off configuration and its report."""
    os.chdir(tmp_path)
    (tmp_path / "build" / "signoff" / "top").mkdir(parents=True)
    design = tmp_path / "build" / "design.def"
    design.write_text("DESIGN x ;\n")
    start = tmp_path / "build" / "start.def"
    start.write_text("DESIGN start ;\n")
    (tmp_path / "top.toml").write_text(CONFIG)
    report = {"verdict": "PASS"}
    if inputs:
        report["inputs"] = {"build/design.def": hashlib.sha256(recorded_text.encode()).hexdigest(),
                            "build/start.def": hashlib.sha256(b"DESIGN start ;\n").hexdigest()}
    path = tmp_path / "build" / "signoff" / "top" / "report.json"
    path.write_text(json.dumps(report))
    return str(path), str(design)


def test_same_layout_passes(tmp_path):
    report, design = make_project(tmp_path)
    assert same_design.check(report, design, "top.toml") == []
    assert same_design.main(["same_design.py", report, design, "top.toml"]) == 0


def test_changed_layout_fails(tmp_path):
    report, design = make_project(tmp_path, recorded_text="DESIGN y ;\n")
    assert "checksum differs" in same_design.check(report, design, "top.toml")[0]
    assert same_design.main(["same_design.py", report, design, "top.toml"]) == 1


def test_unlisted_layout_fails(tmp_path):
    report, _ = make_project(tmp_path)
    other = tmp_path / "build" / "other.def"
    other.write_text("DESIGN x ;\n")
    (tmp_path / "top.toml").write_text(CONFIG.replace("design.def", "other.def"))
    assert "does not list" in same_design.check(report, str(other), "top.toml")[0]


def test_report_without_inputs_fails(tmp_path):
    report, design = make_project(tmp_path, inputs=False)
    assert "lists no inputs" in same_design.check(report, design, "top.toml")[0]


def test_missing_report_fails(tmp_path):
    _, design = make_project(tmp_path)
    assert "cannot read" in same_design.check(str(tmp_path / "none.json"), design, "top.toml")[0]


def test_start_of_the_frozen_check_fails(tmp_path):
    report, _ = make_project(tmp_path)
    failures = same_design.check(report, "build/start.def", "top.toml")
    assert "is not the layout of top.toml, which names build/design.def" in failures[0]
    assert same_design.main(["same_design.py", report, "build/start.def", "top.toml"]) == 1


def test_configuration_without_a_layout_fails(tmp_path):
    report, design = make_project(tmp_path)
    (tmp_path / "top.toml").write_text("[files]\nsynth = \"x.v\"\n")
    assert "no [files] def" in same_design.check(report, design, "top.toml")[0]
