# =============================================================================
# check_tm2.py    TopMetal2 and TopMetal1 checks on the GDS
# =============================================================================

import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL1 = 126
TOPMETAL2 = 134

# -----------------------------------------------------------------------------
# Rule values from the kit's KLayout deck
# -----------------------------------------------------------------------------


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "sg13g2_tech_default.json")
    with open(path) as source:
        rules = json.load(source)["drc_rules"]
    names = ["TM1_a", "TM1_b", "TM2_a", "TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr"]
    missing = [name for name in names if name not in rules]
    if missing:
        sys.exit(f"FAIL  rules      the kit's deck has no {', '.join(missing)}")
    return {name: float(rules[name]) for name in names}


# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------


def layer_region(layout, top, number):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            region.insert(top.begin_shapes_rec(index))
    # Shapes that carry different properties (the flow's net names) would
    # otherwise stay apart in the merge
    region.remove_properties()
    region.merge()
    return region


def wide_line_space(layout, region, space, width, run):
    # Same construction as TM2.bR in the kit's deck: the parts of a line wider
    # than the width limit, spaced from any line where they run side by side
    # for more than the run length. Shielding is off because the wide parts
    # lie on the lines themselves and would hide every pair.
    half = round(width / 2 / layout.dbu)
    wide = region.sized(-half).sized(half)
    return region.separation_check(wide, round(space / layout.dbu), min_projection=round(run / layout.dbu) + 1,
                                   shielded=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, default the only top cell")
    arguments = parser.parse_args()

    rules = kit_rules()
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"FAIL  top        no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL  top        {len(tops)} top cells in {arguments.gds}, name one with --top")
        top = tops[0]

    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {item:<10} {detail}")
        failures += 0 if passed else 1

    def places(edge_pairs):
        boxes = [pair.bbox() for pair in edge_pairs.each()][:3]
        return ", ".join(f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})" for box in boxes)

    # TopMetal2 belongs to the chip: any shape fails, and TM2.bR is measured
    topmetal2 = layer_region(layout, top, TOPMETAL2)
    shapes = topmetal2.count()
    result(shapes == 0, "TM2", f"{shapes} TopMetal2 shapes in {top.name}"
           + (f", first at {topmetal2.bbox().left * layout.dbu:.2f}, {topmetal2.bbox().bottom * layout.dbu:.2f}"
              if shapes else ""))
    markers = wide_line_space(layout, topmetal2, rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"])
    result(markers.count() == 0, "TM2.bR",
           f"{markers.count()} markers (space {rules['TM2_bR']} um where a line is over {rules['TM2_bR_w']} um "
           f"wide over a run of {rules['TM2_bR_cr']} um) {places(markers)}")

    # TopMetal1 carries the supply straps: the kit's width and space rules
    # apply, and the TM2.bR construction is measured on them as well
    topmetal1 = layer_region(layout, top, TOPMETAL1)
    print(f"NOTE  TM1        {topmetal1.count()} merged TopMetal1 shapes")
    markers = topmetal1.width_check(round(rules["TM1_a"] / layout.dbu))
    result(markers.count() == 0, "TM1.a", f"{markers.count()} markers (width {rules['TM1_a']} um) {places(markers)}")
    markers = topmetal1.space_check(round(rules["TM1_b"] / layout.dbu))
    result(markers.count() == 0, "TM1.b", f"{markers.count()} markers (space {rules['TM1_b']} um) {places(markers)}")
    markers = wide_line_space(layout, topmetal1, rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"])
    result(markers.count() == 0, "TM1.wide",
           f"{markers.count()} markers under the TM2.bR construction {places(markers)}")

    if failures:
        print(f"CHECK TM2 FAILED: {failures} failures")
        return 1
    print("CHECK TM2 PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
