"""Small layouts for the strict antenna check's self-test.

Each holds an sg13g2_inv_1 whose input A (gate area 0.2418 um2 in the
kit's LEF) joins a Metal2 strip through Via1. In 'bad' the strip is 60 um2,
a ratio of about 249 on Metal2 against the limit of 200; in 'stand' it is
50 um2, about 207, just over the limit. In 'good' the strip of 'bad' also
joins an sg13g2_antennanp through Via1, so the diode protects the gate from
Metal2 up. In 'late' the strip of 'stand' joins that diode only through a
Metal3 jumper, so the gate is unprotected up to Metal2 and protected from
Metal3 up. Usage:
$PYTHON_EXE scripts/antenna_test_gds.py KIND OUT.gds, with KIND 'bad',
'stand', 'good' or 'late'.
"""
import os
import sys

import klayout.db as kdb

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(x1, y1, x2, y2):
    return kdb.DBox(x1, y1, x2, y2)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "stand", "good", "late"):
        sys.exit("usage: antenna_test_gds.py bad|stand|good|late OUT.gds")
    kind, out = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    layout = kdb.Layout()
    layout.read(kit)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)
    v2 = layout.layer(*VIA2)
    m3 = layout.layer(*METAL3)

    inv = layout.cell("sg13g2_inv_1")
    if inv is None:
        sys.exit("antenna_test_gds: no sg13g2_inv_1 in the kit's GDS")
    top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(0.0, 0.0)))
    # Via1 on the pin A (Metal1 0.31..0.625 x 1.52..1.85), then the strip
    top.shapes(v1).insert(box(0.37, 1.59, 0.56, 1.78))
    length = 100.0 if kind in ("stand", "late") else 120.0
    top.shapes(m2).insert(box(0.31, 1.43, 0.31 + length, 1.93))

    if kind == "good":
        diode = layout.cell("sg13g2_antennanp")
        if diode is None:
            sys.exit("antenna_test_gds: no sg13g2_antennanp in the kit's GDS")
        # Pin A at 0.405..1.05 x 0.57..1.16 in the cell; the cell placed 10 um east
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(10.0, 0.0)))
        top.shapes(v1).insert(box(10.63, 0.77, 10.82, 0.96))
        top.shapes(m2).insert(box(10.5, 0.65, 10.95, 1.93))
    if kind == "late":
        diode = layout.cell("sg13g2_antennanp")
        if diode is None:
            sys.exit("antenna_test_gds: no sg13g2_antennanp in the kit's GDS")
        # The diode 110 um east, past the strip's end at 100.31 um, with its
        # own Metal2 pad; Via2 on the strip's end and on the pad, and a
        # Metal3 jumper across
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(110.0, 0.0)))
        top.shapes(v1).insert(box(110.63, 0.77, 110.82, 0.96))
        top.shapes(m2).insert(box(110.5, 0.65, 110.95, 1.93))
        top.shapes(v2).insert(box(99.9, 1.585, 100.09, 1.775))
        top.shapes(v2).insert(box(110.63, 1.585, 110.82, 1.775))
        top.shapes(m3).insert(box(99.8, 1.43, 110.95, 1.93))

    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)


if __name__ == "__main__":
    main()
