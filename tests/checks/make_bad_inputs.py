import argparse
import pathlib
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--slice-odb", required=True)
parser.add_argument("--slice-lef", required=True, type=pathlib.Path)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()
args.out.mkdir(parents=True, exist_ok=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
            and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]


def cell_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))


# SLVT SWAPPED IN
# Every LVT cell that has an SLVT twin is swapped, at both levels.
for level, source in (("slice", args.slice_odb), ("top", args.top_odb)):
    db, block = load(source)
    swapped = 0
    for inst in standard_cells(block):
        name = inst.getMaster().getName()
        twin = db.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    odb.write_db(db, str(args.out / f"{level}_slvt.odb"))
    print(f"{level}_slvt.odb: {swapped} cells swapped to SLVT")

# HOLD BUFFERS BEYOND THE BUDGET
# Delay cells are spliced in front of SRAM inputs without the hold prefix, so that only the
# walk from the SRAM pins finds them, and cells named as repair_timing names them make up the
# rest of 12% of the cell area.
db, block = load(args.slice_odb)
delay = db.findMaster("HB1xp67_ASAP7_75t_L")
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
spliced = 0
for sram in srams:
    for iterm in sram.getITerms():
        data = iterm.getMTerm().getName().startswith("wdata")
        if data and iterm.isInputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            cell = odb.dbInst.create(block, delay, f"sram_delay_{spliced}")
            delayed = odb.dbNet.create(block, f"sram_delay_net_{spliced}")
            cell.findITerm("A").connect(net)
            iterm.disconnect()
            iterm.connect(delayed)
            cell.findITerm("Y").connect(delayed)
            spliced += 1
size = delay.getWidth() * delay.getHeight()
needed = int((0.12 * cell_area(block) - spliced * size) / (0.88 * size)) + 1
for index in range(needed):
    odb.dbInst.create(block, delay, f"hold{900000 + index}")
odb.write_db(db, str(args.out / "slice_hold.odb"))
print(f"slice_hold.odb: {spliced} delay cells on SRAM inputs and {needed} hold<N> cells")

# TWO MORE SRAMS
db, block = load(args.slice_odb)
sram = db.findMaster("fakeregfile_128x64")
for index in range(2):
    odb.dbInst.create(block, sram, f"u_extra_sram_{index}")
odb.write_db(db, str(args.out / "slice_utilisation.odb"))
print("slice_utilisation.odb: two SRAMs added")

# A WIRE IN A BUNDLE
# A signal net gets an M5 stub and an M6 wire across the first bundle that the slice keeps
# free for the top.
db, block = load(args.slice_odb)
tech = db.getTech()
m5 = tech.findLayer("M5")
m6 = tech.findLayer("M6")
bundle = min((obstruction.getBBox() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() == m6), key=lambda box: box.yMin())
tracks = [y for y in block.findTrackGrid(m6).getGridY() if bundle.yMin() < y < bundle.yMax()]
y = tracks[len(tracks) // 2]
via = next(via for via in tech.getVias()
           if {via.getBottomLayer().getName(), via.getTopLayer().getName()} == {"M5", "M6"})
net = next(net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL"
           and net.getWire() is None)
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m5, "ROUTED")
encoder.addPoint(10012, y - 2000)
encoder.addPoint(10012, y)
encoder.addTechVia(via)
encoder.addPoint(20012, y)
encoder.end()
odb.write_db(db, str(args.out / "slice_m6_wire.odb"))
print(f"slice_m6_wire.odb: {net.getName()} routed on M6 at y = {y / 1000} um")

# BUNDLES BLOCKED IN THE ABSTRACT
text = args.slice_lef.read_text()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
pins, obstructions = re.split(r"(?m)^\s*OBS\s*$", text)
obstructions = re.sub(r"(LAYER M6 ;\n)(\s*RECT[^\n]*\n)+",
                      rf"\1      RECT 0 0 {size.group(1)} {size.group(2)} ;\n", obstructions)
(args.out / "slice_blocked.lef").write_text(pins + "  OBS" + obstructions)
print("slice_blocked.lef: M6 obstructed over the whole slice")

# A DATABASE CUT SHORT
data = pathlib.Path(args.slice_odb).read_bytes()
(args.out / "slice_truncated.odb").write_bytes(data[:len(data) // 3])
print("slice_truncated.odb: the first third of the slice's database")
