# =============================================================================
# check_tm2_cases.py    Small layouts for the check_tm2 self-test
# =============================================================================

import os
import sys

import klayout.db as db

CASES = {
    # name: (expected failure or PASS, [(layer, x, y, width, height) in um])
    "straps": ("PASS", [(126, 0, 0, 4, 200), (126, 75.6, 0, 4, 200)]),
    "tm2_wide": ("TM2.bR", [(134, 0, 0, 6, 60), (134, 10, 0, 6, 60)]),
    "tm2_narrow": ("TM2", [(134, 0, 0, 2, 20)]),
    "tm1_space": ("TM1.b", [(126, 0, 0, 4, 200), (126, 5, 0, 4, 200)]),
    "tm1_width": ("TM1.a", [(126, 0, 0, 1, 200)]),
    # A via landing inside a strap, each shape with its own net property
    "via_in_strap": ("PASS", [(126, 0, 0, 4, 200, "VDD"), (126, 0, 99, 4, 1.26, "VDD_via")]),
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, (expect, boxes) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("sce")
        for number, x, y, width, height, *net in boxes:
            shape = top.shapes(layout.layer(number, 0)).insert(db.DBox(x, y, x + width, y + height))
            if net:
                shape.set_property(1, net[0])
        layout.write(os.path.join(folder, f"{name}.gds"))
        with open(os.path.join(folder, f"{name}.expect"), "w") as output:
            output.write(expect + "\n")


if __name__ == "__main__":
    main()
