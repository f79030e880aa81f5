# ==============================================================================
# metal_spacing_fault.py
# Spacing deck against drawn gaps at short edges
# ==============================================================================

# Run as: klayout -zz -r scripts/metal_spacing_fault.py -rd deck=... -rd folder=...
# On each of M1 to M3 a stub of 18 x 36 nm stands with its tip 16 nm from a
# wire's side, and a second stub 18 nm from it. The flow's deck passes both.
# The project's deck must mark the first on every layer and nothing else.

import os
import subprocess
import sys

import pya

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
DBU_NM = 0.25

# Drawn gaps
layout = pya.Layout()
layout.dbu = DBU_NM / 1000.0
top = layout.create_cell("gaps")
expected = {}


def box(left, bottom, right, top_edge):
    return pya.Box(*[round(value / DBU_NM) for value in (left, bottom, right, top_edge)])


for row, (name, number) in enumerate(LAYERS.items()):
    shapes = top.shapes(layout.layer(number, 0))
    base = row * 1000
    shapes.insert(box(0, base, 400, base + 18))
    shapes.insert(box(100, base + 34, 118, base + 70))
    shapes.insert(box(300, base + 36, 318, base + 72))
    expected[name] = box(100, base + 18, 118, base + 34)

folder = os.path.abspath(folder)
os.makedirs(folder, exist_ok=True)
gds = os.path.join(folder, "gaps.gds")
report = os.path.join(folder, "gaps.lyrdb")
layout.write(gds)

# Deck run
result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "top_cell=gaps",
                         "-rd", "report=" + report], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(report):
    print(result.stdout + result.stderr)
    print("FAIL: the deck did not run")
    sys.exit(1)

# Markers by rule
database = pya.ReportDatabase("gaps")
database.load(report)
found = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        shape = value.box() if value.is_box() else value.edge_pair().bbox() if value.is_edge_pair() else value.polygon().bbox()
        found.setdefault(rule, []).append(shape)

failed = False
for name, gap in expected.items():
    rule = name + ".S.1-5"
    marks = found.pop(rule, [])
    inside = [mark for mark in marks if gap.to_dtype(layout.dbu).contains(mark.center())]
    status = "pass" if len(marks) == 1 and len(inside) == 1 else "FAIL"
    failed |= status == "FAIL"
    print("%-10s %d marker(s), %d at the 16 nm gap  %s" % (rule, len(marks), len(inside), status))
for rule, marks in found.items():
    print("%-10s %d marker(s) of a rule not drawn  FAIL" % (rule, len(marks)))
    failed = True

print("METAL SPACING FAULT " + ("FAIL: the deck did not mark exactly the 16 nm gaps" if failed else "PASS: the deck marked exactly the 16 nm gaps"))
sys.exit(1 if failed else 0)
