# ============================================================================
# m3_spacing_cases.py : bad and clean M3 layouts for check_m3_spacing.py
# ============================================================================
#
#   klayout -b -r m3_spacing_cases.py -rd out=DIR
#
# Writes DIR/m3_bad.gds, with one gap of each kind that the M3 spacing check
# measures, each 2 um from the next, and DIR/m3_clean.gds with the same
# shapes at the manual's spacing. DIR/m3_bad.expect lists the marker count a
# rule that the check must report on the bad layout; the clean one must pass.
# The pad is the shape of the top grid's M2 to M7 via stacks on M3 (0.522 x
# 0.034 um), the wires are one track wide (18 nm) or 30 nm wide.

import os

import pya

out = globals().get("out") or os.environ.get("M3_CASES_OUT")
if not out:
    raise SystemExit("m3_spacing_cases: give the output folder as -rd out=DIR")
os.makedirs(out, exist_ok=True)

PAD_W, PAD_H = 522, 34
LINE = 18
WIDE = 30


def layout_with(gaps):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("M3_CASES")
    m3 = layout.layer(30, 0)

    def box(x1, y1, x2, y2):
        top.shapes(m3).insert(pya.Box(x1, y1, x2, y2))

    # 1. A line's tip below a pad's long edge (tip to side)
    x = 0
    box(x, 1000, x + PAD_W, 1000 + PAD_H)
    box(x + 100, 1000 - gaps["tip_to_pad"] - 500, x + 100 + LINE, 1000 - gaps["tip_to_pad"])

    # 2. Two long lines side by side
    x = 2000
    box(x, 0, x + LINE, 2000)
    box(x + LINE + gaps["side"], 0, x + 2 * LINE + gaps["side"], 2000)

    # 3. A long line beside a pad's end (the pad's 34 nm edge to the line's side)
    x = 4000
    box(x, 1000, x + PAD_W, 1000 + PAD_H)
    box(x + PAD_W + gaps["pad_end"], 500, x + PAD_W + gaps["pad_end"] + LINE, 1500)

    # 4. Two 30 nm tips facing each other
    x = 6000
    box(x, 0, x + WIDE, 1000)
    box(x, 1000 + gaps["mid_tips"], x + WIDE, 2000)

    # 5. Two 18 nm tips facing each other
    x = 8000
    box(x, 0, x + LINE, 1000)
    box(x, 1000 + gaps["narrow_tips"], x + LINE, 2000)

    # 6. An 18 nm tip facing a 30 nm tip
    x = 10000
    box(x + (WIDE - LINE) // 2, 0, x + (WIDE + LINE) // 2, 1000)
    box(x, 1000 + gaps["mixed_tips"], x + WIDE, 2000)
    return layout


bad = {"tip_to_pad": 14, "side": 17, "pad_end": 19, "mid_tips": 26, "narrow_tips": 20, "mixed_tips": 28}
clean = {"tip_to_pad": 25, "side": 18, "pad_end": 25, "mid_tips": 27, "narrow_tips": 31, "mixed_tips": 31}

layout_with(bad).write(os.path.join(out, "m3_bad.gds"))
layout_with(clean).write(os.path.join(out, "m3_clean.gds"))

# Case 1 breaks M3.S.min and M3.S.2, case 2 M3.S.min and M3.S.1, case 3
# M3.S.2, case 4 M3.S.3, case 5 M3.S.4, case 6 M3.S.5.
expect = {"M3.S.min": 2, "M3.S.1": 1, "M3.S.2": 2, "M3.S.3": 1, "M3.S.4": 1, "M3.S.5": 1}
with open(os.path.join(out, "m3_bad.expect"), "w") as handle:
    for rule, count in expect.items():
        handle.write(f"{rule} {count}\n")
