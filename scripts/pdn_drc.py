# ============================================================================
# pdn_drc.py
# Kit DRC deck on the power grid's GDS
# ============================================================================
#
# usage: pdn_drc.py GRID_GDS KIT_DECK OUTDIR
# Writes OUTDIR/markers.txt with the markers by rule of the whole die and of
# the strips, and the V5 to V7 cuts that lack their enclosure.

import collections
import os
import re
import subprocess
import sys

import klayout.db as db

grid_gds, kit_deck, out = sys.argv[1:4]
out = os.path.abspath(out)

# The kit's deck asks for 8 threads, so it runs from a copy that takes 2.
deck = f"{out}/deck.lydrc"
with open(kit_deck) as source, open(deck, "w") as copy:
    copy.write(re.sub(r"^threads\(\d+\)", "threads(2)", source.read(), flags=re.M))

# ----------------------------------------------------------------------------
# Upper layers, flat
# ----------------------------------------------------------------------------

# On the whole die the deck's M1 and M2 steps took over 7 GB, so it reads
# the metal and via layers from M4 up (GDS 40 to 95), where the stacked vias
# lie. The layout is flattened, as sign-off reads it.
layout = db.Layout()
layout.read(grid_gds)
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in range(40, 100, 5):
        layout.delete_layer(index)
top = layout.top_cell()
top.flatten(-1, True)
upper_gds = f"{out}/upper.gds"
layout.write(upper_gds)


def region(number):
    index = layout.find_layer(number, 0)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------

def run_deck(gds, name):
    report = f"{out}/{name}.lyrdb"
    with open(f"{out}/{name}.log", "w") as log:
        subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                        "-rd", f"report_file={report}"], stdout=log, stderr=log, check=True)
    with open(report) as file:
        return collections.Counter(re.findall(r"<category>'?([^<'>]+)'?</category>", file.read()))


whole = run_deck(upper_gds, "whole")

# The deck misses a V7 cut flush with the end of its M7 pad when it reads
# the whole via array, and finds it when only some of the cuts are read, as
# in sign-off's windows. The die is therefore also read in strips whose
# edges run along the middle of the M8 straps, each holding the shapes that
# touch it.
straps = [box for box in (polygon.bbox() for polygon in region(80).merged().each())
          if box.width() > 100 / layout.dbu and box.height() > 1 / layout.dbu]
edges = sorted({top.bbox().bottom, top.bbox().top} | {box.center().y for box in straps})
strips = collections.Counter()
for bottom, strip_top in zip(edges, edges[1:]):
    window = db.Box(top.bbox().left, bottom, top.bbox().right, strip_top)
    strip = db.Layout()
    strip.dbu = layout.dbu
    cell = strip.create_cell(top.name)
    for index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_touching(index, window))
        cell.shapes(strip.layer(layout.get_info(index))).insert(shapes)
    strip_gds = f"{out}/strip.gds"
    strip.write(strip_gds)
    strips += run_deck(strip_gds, "strip")

# ----------------------------------------------------------------------------
# Cut enclosure
# ----------------------------------------------------------------------------

# The deck's enclosure check depends on the cuts around, as above, so each
# cut is also checked directly for 11 nm of the metal below it on two
# opposite sides.
enclosure = round(0.011 / layout.dbu)
unenclosed = {}
for cut_name, cut_layer, metal_layer in (("V5", 55, 50), ("V6", 65, 60), ("V7", 75, 70)):
    cuts = region(cut_layer)
    cuts.merged_semantics = False
    metal = region(metal_layer).merged()
    enclosed = cuts.interacting(cuts.sized(enclosure, 0, 2).inside(metal)
                                + cuts.sized(0, enclosure, 2).inside(metal))
    unenclosed[cut_name] = (cuts.count(), cuts.count() - enclosed.count())

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

with open(f"{out}/markers.txt", "w") as summary:
    summary.write(f"{'rule':<16} {'die':>8} {'strips':>8}\n")
    for rule in sorted(set(whole) | set(strips)):
        summary.write(f"{rule:<16} {whole[rule]:>8} {strips[rule]:>8}\n")
    summary.write(f"\n{len(edges) - 1} strips\n")
    for cut_name, (count, missing) in unenclosed.items():
        summary.write(f"{cut_name} cuts {count:>7}, unenclosed {missing:>5}\n")
print(open(f"{out}/markers.txt").read(), end="")
