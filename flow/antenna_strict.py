"""The kit's KLayout antenna deck made strict, and the count of its markers.

  antenna_strict.py deck KIT_DECK OUT_DECK   writes the strict copy of the kit's deck
  antenna_strict.py count REPORT             prints each rule's markers; exits 1 on any

The kit's deck lets a net pass whenever any diode area over 0.16 um2 joins it, and a
cell's output drain counts as such a diode even where only a higher metal joins it to
the gate, which is when the charge builds up. The strict copy drops that credit, so
every gate's antenna ratio is judged on its own metal, layer by layer. The copy reads
the kit's helper scripts from the kit's folder. Each edit must match the kit's deck
exactly once, so a changed deck stops here instead of giving a weaker check.
"""
import os
import sys
import xml.etree.ElementTree as ElementTree

# (text in the kit's deck, its replacement)
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("put('#{ratio_name}', area(#{var}) / area)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = {folder}"),
]


def strict_deck(text, folder):
    """Returns the strict copy of the deck's text, or raises ValueError."""
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"the kit's antenna deck holds {count} copies of: {old}")
        text = text.replace(old, new.replace("{folder}", repr(folder)))
    return text


def count_markers(path):
    """Returns {rule: markers} from a KLayout report database, or raises ValueError."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ValueError(f"cannot read {path}: {error}") from error
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or no items section")
    rules = {name.text: 0 for name in categories.iter("name")}
    rules.pop(root.findtext("top-cell"), None)
    if not rules:
        raise ValueError(f"{path} names no rule")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise ValueError(f"{path}: a marker of an unknown rule '{rule}'")
        rules[rule] += 1
    return rules


def main(argv):
    if len(argv) == 4 and argv[1] == "deck":
        with open(argv[2]) as handle:
            text = handle.read()
        try:
            text = strict_deck(text, os.path.dirname(os.path.abspath(argv[2])))
        except ValueError as error:
            print(f"antenna: {error}")
            return 1
        with open(argv[3], "w") as handle:
            handle.write(text)
        return 0
    if len(argv) == 3 and argv[1] == "count":
        try:
            rules = count_markers(argv[2])
        except ValueError as error:
            print(f"antenna: {error}")
            return 1
        for rule, markers in rules.items():
            if markers:
                print(f"antenna: {rule}: {markers} markers")
        total = sum(rules.values())
        print(f"antenna: {total} markers on {len(rules)} rules of the strict deck")
        return 1 if total else 0
    print(__doc__.strip().splitlines()[2], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
