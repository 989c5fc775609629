"""Writes bad.gds and good.gds for the metal spacing deck: the same pairs of shapes, too
close in the first and at the manual's spacing in the second."""
import sys

import klayout.db as db

# pair: layer, first box and second box in nm, with the gap that each case sets
PAIRS = [
    # long edges facing, line ends flush, as the flow's deck misses them
    ("M2.S.1", 20, lambda gap: [(0, 0, 200, 18), (0, 18 + gap, 200, 36 + gap)], 15, 18),
    # a line end against a long edge
    ("M3.S.2", 30, lambda gap: [(1000, 0, 1018, 300), (1018 + gap, 100, 1218 + gap, 118)], 20, 25),
    # line end against line end
    ("M2.S.4-5", 20, lambda gap: [(2000, 0, 2200, 18), (2200 + gap, 0, 2400 + gap, 18)], 28, 31),
    # a via pad's 34 nm edge 15 nm from a wire, which the flow's deck drops
    ("M3.S.1", 30, lambda gap: [(4000, 0, 4090, 34), (4090 + gap, -200, 4108 + gap, 300)], 15, 25),
    # two pads of 30 nm
    ("M2.S.3", 20, lambda gap: [(3000, 0, 3030, 30), (3030 + gap, 0, 3060 + gap, 30)], 25, 27),
    # two M1 stripes
    ("M1.S.1", 19, lambda gap: [(5000, 0, 5018, 200), (5018 + gap, 0, 5036 + gap, 200)], 15, 18),
    # two M2 wires whose corners are 7 nm apart in x and in y (9.9 nm), 15 nm (21.2 nm) in
    # the good case; no edge faces another, and the kit's deck marks the pair only where
    # one of sign-off's windows covers it
    ("M2.S.6", 20, lambda gap: [(6000, 0, 6200, 18), (6200 + gap, 18 + gap, 6400 + gap, 36 + gap)], 7, 15),
    # a line end 12 nm to the side of and 10 nm past the end of an M3 wire (15.6 nm)
    ("M3.S.6", 30, lambda gap: [(7000, 0, 7018, 300), (7018 + 12, 300 + gap, 7036 + 12, 500 + gap)], 10, 17),
]


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("spacing_case")
    for _, layer, boxes, bad_gap, good_gap in PAIRS:
        index = layout.layer(layer, 0)
        for box in boxes(bad_gap if bad else good_gap):
            top.shapes(index).insert(db.DBox(*(value / 1000.0 for value in box)))
    layout.write(path)


if __name__ == "__main__":
    folder = sys.argv[1]
    write(f"{folder}/bad.gds", True)
    write(f"{folder}/good.gds", False)
    print(" ".join(rule for rule, *_ in PAIRS))
