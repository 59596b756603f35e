#!/usr/bin/env python3
"""Bad input for check_antenna.sh: three gates, each with 120 um2 of Metal1.

  write OUT.gds     writes the case (top cell "case"), generated here
  judge REPORT      passes when the report marks gates 1 and 2 and not 3

Each gate is 0.13 x 2 um of GatPoly over Activ (0.26 um2), so its Metal1
alone gives a ratio of 461 against the kit's cumulative limit of 200.
  gate 1 (x = 0)   no diode: must be marked.
  gate 2 (x = 10)  an n-diffusion diode that only Metal2 joins: the kit's
                   deck takes it as protected, the check must mark it.
  gate 3 (x = 30)  a diode under its own Metal1: must not be marked.
Run with $PYTHON_EXE, which has the klayout module.
"""
import sys
import xml.etree.ElementTree as ET

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
GATES = {1: 0.0, 2: 10.0, 3: 30.0}


def write(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}

    def box(spec, x0, y0, x1, y1):
        top.shapes(layers[spec]).insert(db.DBox(x0, y0, x1, y1))

    def diode_island(x, y):
        box(ACTIV, x - 1.0, y - 1.0, x + 1.0, y + 1.0)
        box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)

    for number, x in GATES.items():
        box(ACTIV, x, 0.0, x + 1.0, 2.0)
        box(GATPOLY, x + 0.435, -0.5, x + 0.565, 2.9)
        box(GATPOLY, x + 0.2, 2.2, x + 0.8, 2.9)
        box(CONT, x + 0.42, 2.47, x + 0.58, 2.63)
        box(METAL1, x + 0.3, 2.4, x + 2.3, 62.4)
        if number == 2:
            # Diode 10 um away on a Metal1 island of its own, joined by Metal2
            box(VIA1, x + 0.4, 62.0, x + 0.59, 62.19)
            box(METAL2, x + 0.3, 61.9, x + 10.8, 62.3)
            diode_island(x + 10.5, 56.0)
            box(METAL1, x + 10.2, 55.7, x + 10.8, 62.3)
            box(VIA1, x + 10.4, 62.0, x + 10.59, 62.19)
        if number == 3:
            # Diode under the gate's own Metal1
            diode_island(x + 1.3, 30.0)
    layout.write(path)


def judge(path):
    import re

    root = ET.parse(path).getroot()
    marked = set()
    for item in root.iter("item"):
        for value in item.iter("value"):
            for x in re.findall(r"\(([-\d.]+),[-\d.]+", value.text or ""):
                for number, gate_x in GATES.items():
                    if gate_x - 1.0 <= float(x) <= gate_x + 2.0:
                        marked.add(number)
    print(f"antenna case: gates marked {sorted(marked)}, expected [1, 2]")
    return 0 if marked == {1, 2} else 1


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "judge"):
        print(__doc__)
        sys.exit(2)
    sys.exit(write(sys.argv[2]) or 0 if sys.argv[1] == "write" else judge(sys.argv[2]))
