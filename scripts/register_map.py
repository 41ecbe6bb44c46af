#!/usr/bin/env python3
# ============================================================================
# register_map.py
# Picture of register positions by unit
# ============================================================================

# usage: register_map.py PNG POSITIONS... (files of scripts/place_seed.tcl)
import sys

from PIL import Image, ImageDraw

DIE = (388.8, 259.2)
SCALE = 2.5
GROUPS = [
    ("u_replay.spill_", (220, 40, 40)),
    ("u_replay.slot_pipe", (30, 120, 220)),
    ("u_replay.far_", (240, 150, 0)),
    ("u_replay.", (150, 150, 150)),
    ("u_axi_master.", (40, 170, 60)),
    ("u_window.", (140, 60, 200)),
]
OTHER = (215, 215, 215)

png, files = sys.argv[1], sys.argv[2:]
width, height = int(DIE[0] * SCALE), int(DIE[1] * SCALE)
sheet = Image.new("RGB", (width * len(files) + 10 * (len(files) - 1), height), "white")
for index, path in enumerate(files):
    panel = Image.new("RGB", (width, height), "white")
    draw = ImageDraw.Draw(panel)
    draw.rectangle([0, 0, width - 1, height - 1], outline="black")
    points = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, x, y = line.split()
            name = name.replace("\\", "")
            colour = next((c for prefix, c in GROUPS if name.startswith(prefix)), OTHER)
            points.setdefault(colour, []).append((float(x) * SCALE, height - float(y) * SCALE))

    # grey first, so the named groups stay on top
    for colour in [OTHER] + [c for _, c in reversed(GROUPS)]:
        for px, py in points.get(colour, []):
            draw.rectangle([px - 1, py - 1, px + 1, py + 1], fill=colour)
    sheet.paste(panel, (index * (width + 10), 0))
sheet.save(png)
