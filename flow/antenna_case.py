# A one-transistor test layout for the strict antenna check, run by KLayout:
#   klayout -b -r flow/antenna_case.py -rd plate=SIZE -rd output=FILE.gds
# The transistor's gate (0.2 um2) is joined through a contact to a square Metal1 plate of
# SIZE um and to nothing else, so the Metal1 ratio is SIZE squared over 0.2: a plate of
# 100 um breaks the kit's limit by far, and one of 1 um keeps within it.
import klayout.db as db

side = float(plate)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 1.0)              # Activ
box(5, 0.9, -0.5, 1.1, 1.5)             # GatPoly across it: the gate
box(5, 0.5, 1.5, 1.5, 2.0)              # GatPoly landing
box(6, 0.92, 1.67, 1.08, 1.83)          # Cont on the landing
box(8, 0.5, 1.5, 0.5 + side, 1.5 + side)  # Metal1 plate over the contact
layout.write(output)
