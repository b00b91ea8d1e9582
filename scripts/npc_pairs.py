# Pairs of sky130_fd_sc_hd cells whose npc shapes break npc.2 (0.27 um) when the second
# abuts the first on its right. Reads the kit's cell GDS and a DEF's master list.
# Usage: $PYTHON_EXE scripts/npc_pairs.py DEF
import os
import re
import sys

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACE = 270
REACH = 300

kit_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
used = set(re.findall(r"sky130_fd_sc_hd__\w+", open(sys.argv[1]).read()))

layout = db.Layout()
layout.read(kit_gds)
npc = layout.find_layer(*NPC)
boundary = layout.find_layer(*BOUNDARY)
if npc is None or boundary is None:
    sys.exit("npc_pairs: no npc or boundary layer in the kit's GDS")

cells = {}
for cell in layout.each_cell():
    if cell.name not in used:
        continue
    box = cell.bbox_per_layer(boundary)
    shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
    if box.empty() or shapes.is_empty():
        continue
    cells[cell.name] = (box, shapes)
if not cells:
    sys.exit("npc_pairs: no cell of the DEF has npc shapes")

pairs = 0
for left in sorted(cells):
    box_a, shapes_a = cells[left]
    edge_a = shapes_a & db.Region(db.Box(box_a.right - REACH, box_a.bottom - REACH, box_a.right, box_a.top + REACH))
    if edge_a.is_empty():
        continue
    for right in sorted(cells):
        box_b, shapes_b = cells[right]
        edge_b = shapes_b & db.Region(db.Box(box_b.left, box_b.bottom - REACH, box_b.left + REACH, box_b.top + REACH))
        if edge_b.is_empty():
            continue
        joined = (edge_a + edge_b.moved(box_a.right - box_b.left, 0)).merged()
        seam = [pair for pair in joined.space_check(SPACE).each()
                if min(pair.first.bbox().left, pair.second.bbox().left) <= box_a.right
                and max(pair.first.bbox().right, pair.second.bbox().right) >= box_a.right]
        if seam:
            print(left, right)
            pairs += 1
print(f"npc_pairs: {pairs} pairs break npc.2 among {len(cells)} cells with npc", file=sys.stderr)
