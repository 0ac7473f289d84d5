import argparse
import pathlib
import re
import sys

import odb

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def sram_lane(name):
    match = re.search(r"g_channel\[([01])\]\.u_channel/u_(table|acc)_([ab])/", name.replace("\\", ""))
    return (int(match.group(1)), match.group(3), match.group(2)) if match else None


def bus_index(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed slice")
parser.add_argument("--synth", required=True, help="synthesised slice, for the starting utilisation")
parser.add_argument("--config", required=True, help="the slice's flow settings")
args = parser.parse_args()

missing = [name for name in (args.odb, args.synth, args.config) if not pathlib.Path(name).is_file()]
if missing:
    print(f"FAIL inputs: missing {', '.join(missing)}")
    sys.exit(1)

settings = read_settings(pathlib.Path(args.config))
db, block = read_block(args.odb)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_width = (core.xMax() - core.xMin()) / dbu
core_height = (core.yMax() - core.yMin()) / dbu
centre_x = (core.xMin() + core.xMax()) / 2

# UTILISATION AND SHAPE
_, synth_block = read_block(args.synth)
synth_area = sum(area_um2(inst, dbu) for inst in synth_block.getInsts())
start = 100 * synth_area / (core_width * core_height)
check("starting utilisation", 51.0 <= start <= 52.0,
      f"{start:.1f}% of the core for the synthesised cells and SRAMs (target 52%)")
placed = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
placed_area = sum(area_um2(inst, dbu) for inst in placed)
check("placed utilisation", placed_area / (core_width * core_height) <= 0.70,
      f"{100 * placed_area / (core_width * core_height):.1f}% with scan, taps and repair (at most 70%)")
aspect = core_height / core_width
check("aspect ratio", abs(aspect - 1.5) <= 0.015, f"{aspect:.3f}:1 tall (target 1.5:1)")

# SRAM COLUMNS
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
check("SRAM count", len(srams) == 8, f"{len(srams)} fakeregfile_128x64")
lanes = {inst.getName(): sram_lane(inst.getName()) for inst in srams}
check("SRAM lanes", all(lanes.values()) and len(set(lanes.values())) == len(srams),
      "every SRAM is one lane's table or accumulator")
column_x = sorted({inst.getBBox().xMin() for inst in srams})
expected_columns = [(0, "a", "east"), (1, "b", "west"), (2, "a", "east"), (3, "b", "west")]
check("four columns", len(column_x) == 4, f"{len(column_x)} distinct SRAM columns")
if len(column_x) == 4 and all(lanes.values()):
    for inst in srams:
        channel, half, kind = lanes[inst.getName()]
        column = column_x.index(inst.getBBox().xMin())
        expected_channel = column // 2
        expected_half = "a" if column % 2 == 0 else "b"
        facing = "east" if inst.getOrient() in ("MY", "R180") else "west"
        flipped = inst.getOrient() in ("MX", "R180")
        check(f"SRAM {channel}{half} {kind}",
              channel == expected_channel and half == expected_half
              and facing == expected_columns[column][2] and flipped == (kind == "table")
              and inst.getPlacementStatus() in ("FIXED", "LOCKED", "FIRM"),
              f"column {column}, {inst.getOrient()}, pins {facing}, {inst.getPlacementStatus()}")
    for x in column_x:
        column = sorted((inst for inst in srams if inst.getBBox().xMin() == x),
                        key=lambda inst: inst.getBBox().yMin())
        kinds = [lanes[inst.getName()][2] for inst in column]
        check(f"column at {x / dbu:.3f} um", kinds == ["table", "acc"], "table below accumulator")
    edges = [column_x[0] == core.xMin(),
             max(inst.getBBox().xMax() for inst in srams) == core.xMax(),
             any(inst.getBBox().xMax() == column_x[2] for inst in srams)]
    check("column edges", all(edges), "outer columns flush with the core, middle ones back to back")

# KEEP-OUTS
halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
intruders = 0
band = round(2.16 * dbu)
band_area = {inst.getName(): 0.0 for inst in srams}
keep_outs = [odb.Rect(sram.getBBox().xMin() - halo_x, sram.getBBox().yMin() - halo_y,
                      sram.getBBox().xMax() + halo_x, sram.getBBox().yMax() + halo_y) for sram in srams]
rows_in = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), box) for box in keep_outs)]
check("SRAM keep-out", not rows_in,
      f"{len(rows_in)} rows within {halo_x / dbu} x {halo_y / dbu} um of an SRAM")
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    cell_x = (box.xMin() + box.xMax()) // 2
    cell_y = (box.yMin() + box.yMax()) // 2
    for sram in srams:
        sram_box = sram.getBBox()
        if sram_box.xMin() < cell_x < sram_box.xMax() and sram_box.yMin() < cell_y < sram_box.yMax():
            intruders += 1
        if sram.getOrient() in ("MY", "R180"):
            room = odb.Rect(sram_box.xMax(), sram_box.yMin(), sram_box.xMax() + band, sram_box.yMax())
        else:
            room = odb.Rect(sram_box.xMin() - band, sram_box.yMin(), sram_box.xMin(), sram_box.yMax())
        if overlaps(box, room):
            common = (min(box.xMax(), room.xMax()) - max(box.xMin(), room.xMin())) \
                * (min(box.yMax(), room.yMax()) - max(box.yMin(), room.yMin()))
            band_area[sram.getName()] += common / dbu / dbu
check("cells off the SRAMs", intruders == 0, f"{intruders} cells centred on an SRAM")
room_area = band / dbu * 33.6
densest = max(band_area.values()) / room_area if srams else 1.0
check("hold cell room", densest <= 0.65,
      f"densest 2.16 um band beside an SRAM pin edge is {100 * densest:.0f}% full (at most 65%)")

# PINS
inputs_off = []
outputs_off = []
layers_off = []
tracks_off = []
regions = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        inputs_off.append(bterm.getName())
        continue
    box = pins[0].getBBox()
    layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
    if layers != {"M5"}:
        layers_off.append(bterm.getName())
    if ((box.xMin() + box.xMax()) // 2 - 12) % 48:
        tracks_off.append(bterm.getName())
    if bterm.getIoType() == "INPUT" and box.yMin() != die.yMin():
        inputs_off.append(bterm.getName())
    if bterm.getIoType() == "OUTPUT" and box.yMax() != die.yMax():
        outputs_off.append(bterm.getName())
    regions.append((bterm.getName(), (box.xMin() + box.xMax()) / 2))
check("inputs on the south edge", not inputs_off, ", ".join(inputs_off[:5]) or "all inputs and clk")
check("outputs on the north edge", not outputs_off, ", ".join(outputs_off[:5]) or "all outputs")
check("pin layer", not layers_off, ", ".join(layers_off[:5]) or "every signal pin on M5")
check("pin tracks", not tracks_off, ", ".join(tracks_off[:5]) or "every pin centred on an M5 track")
clock = block.findBTerm("clk").getBPins()[0].getBBox()
check("clock pin", abs((clock.xMin() + clock.xMax()) / 2 - centre_x) <= dbu // 10,
      f"{(clock.xMin() + clock.xMax()) / 2 / dbu:.3f} um against a centre of {centre_x / dbu:.3f} um")
if len(column_x) == 4:
    sram_width = srams[0].getMaster().getWidth()
    bounds = [(column_x[0] + sram_width, column_x[1]), (column_x[2] + sram_width, column_x[3])]
    stray = []
    for name, x in regions:
        for bus, width in (("code_a", 12), ("code_b", 12), ("out_sample", 14), ("out_error", 12)):
            index = bus_index(name, bus)
            if index is not None:
                low, high = bounds[index // width]
                if not low <= x <= high:
                    stray.append(name)
    check("channel pins", not stray, ", ".join(stray[:5]) or "each channel's codes and outputs at its region")

# SCAN CHAINS
scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check("scan flops", scan_flops and not plain, f"{len(scan_flops)} SDFH, {len(plain)} flops without scan")


def buffered_from(net, port):
    # Follows a net back through buffers to the port that feeds it.
    for _ in range(20):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


enable_nets = {}
off_enable = []
for name, inst in scan_flops.items():
    net = inst.findITerm("SE").getNet()
    if net.getName() not in enable_nets:
        enable_nets[net.getName()] = buffered_from(net, "scan_en")
    if not enable_nets[net.getName()]:
        off_enable.append(name)
check("scan enable", not off_enable, ", ".join(off_enable[:3]) or "every SE on scan_en, through buffers only")


def through_buffers(net):
    # The net and every net that buffers (hold cells too) drive from it
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return nets


def scan_loads(net):
    return [iterm for branch in through_buffers(net) for iterm in branch.getITerms()
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]


def reaches_port(net, port):
    return any(bterm.getName() == port for branch in through_buffers(net) for bterm in branch.getBTerms())


seen = set()
lengths = []
for index in range(4):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    problem = ""
    while True:
        if reaches_port(net, f"scan_out[{index}]"):
            break
        loads = scan_loads(net)
        if len(loads) != 1:
            problem = f"{len(loads)} SI loads on {net.getName()}"
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            problem = f"{inst.getName()} is on a chain twice"
            break
        seen.add(inst.getName())
        chain.append(inst.getName())
        net = inst.findITerm("QN").getNet()
        if net is None:
            problem = f"{inst.getName()} drives nothing"
            break
    ends_on_synchroniser = bool(chain) and re.search(r"sync/stage_1", chain[-1]) is not None
    check(f"chain {index}", not problem and chain and not ends_on_synchroniser,
          problem or f"{len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
    lengths.append(len(chain))
check("chain coverage", len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
check("chain balance", lengths and max(lengths) - min(lengths) <= 1, f"lengths {lengths}")

# ROUTING LAYERS
check("routing layers", settings.get("MIN_ROUTING_LAYER", "M2") == "M2"
      and settings.get("MAX_ROUTING_LAYER") == "M6",
      f"{settings.get('MIN_ROUTING_LAYER', 'M2')} to {settings.get('MAX_ROUTING_LAYER')} (M1 to M6 with cell pins)")
supply_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            supply_layers |= {shape.getTechLayer().getName() for shape in pin.getBoxes()}
check("supply pins", supply_layers == {"M6"}, f"on {', '.join(sorted(supply_layers)) or 'no layer'}")
# M6 RESERVATION
# The top takes a third of the M6 tracks over the whole die, margins included.
m6_grid = block.findTrackGrid(tech.findLayer("M6"))
die_tracks = [y for y in m6_grid.getGridY() if die.yMin() <= y <= die.yMax()]
bundles = [obstruction.getBBox() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer().getName() == "M6"]
reserved = sum(1 for y in die_tracks if any(box.yMin() < y < box.yMax() for box in bundles))
full_width = all(box.xMin() <= die.xMin() and box.xMax() >= die.xMax() for box in bundles)
share = 100 * reserved / len(die_tracks) if die_tracks else 0.0
check("M6 reservation", bool(die_tracks) and 3 * reserved >= len(die_tracks) and full_width,
      f"{reserved} of {len(die_tracks)} M6 tracks of the die ({share:.1f}%) in {len(bundles)} bundles, "
      f"{'all' if full_width else 'not all'} across the whole width (at least a third)")

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan checks failed")
sys.exit(1 if failures else 0)
