import argparse
import pathlib
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed-odb", required=True)
parser.add_argument("--slice-lef", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()
args.out.mkdir(parents=True, exist_ok=True)

# Each bundle loses the track at either edge, so that 30-track bundles become 28-track ones
# (560 of the die's 1,780 tracks, 31.5%).

# PLACED SLICE
db = odb.dbDatabase.create()
odb.read_db(db, args.placed_odb)
block = db.getChip().getBlock()
m6 = db.getTech().findLayer("M6")
pitch = m6.getPitch()
bundles = [obstruction for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer().getName() == "M6"]
if not bundles:
    raise SystemExit(f"{args.placed_odb} has no M6 obstruction")
for obstruction in bundles:
    box = obstruction.getBBox()
    rect = (box.xMin(), box.yMin() + pitch, box.xMax(), box.yMax() - pitch)
    odb.dbObstruction_destroy(obstruction)
    odb.dbObstruction_create(block, m6, *rect)
odb.write_db(db, str(args.out / "slice_narrow_bundles.odb"))
print(f"slice_narrow_bundles.odb: {len(bundles)} M6 bundles narrowed by two tracks")

# ABSTRACT
# The blocked rectangles of M6 between the bundles reach one track further into each bundle.
text = args.slice_lef.read_text()
height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
step = pitch / block.getDbUnitsPerMicron()
pins, obstructions = re.split(r"(?m)^\s*OBS\s*$", text)


def widen(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    y1 = y1 - step if y1 > 0 else y1
    y2 = y2 + step if y2 < height else y2
    return f"{match.group(1)}RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


m6_layer = re.search(r"LAYER M6 ;\n((?:\s*RECT[^\n]*\n)+)", obstructions)
if m6_layer is None:
    raise SystemExit(f"{args.slice_lef} has no M6 obstruction")
rects = re.sub(r"(\s*)RECT (\S+) (\S+) (\S+) (\S+) ;", widen, m6_layer.group(1))
obstructions = obstructions[:m6_layer.start(1)] + rects + obstructions[m6_layer.end(1):]
(args.out / "slice_narrow_bundles.lef").write_text(pins + "  OBS" + obstructions)
print(f"slice_narrow_bundles.lef: {rects.count('RECT')} blocked M6 rectangles widened by a track")
