import argparse
import fractions
import pathlib
import re
import sys

import odb

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0
UTILISATION_TARGET_PCT = 52.0
# The core is sized for 52% at synthesis, and scan flops, timing repair, the clock tree and
# the hold buffers are added later. The hold buffers alone may reach 10% of the cell area,
# about 3 points of utilisation with the slice's mix of cells and SRAMs, so we fail only above
# 60%. Beyond that the slice has outgrown the plan's budgets, and the room left for the delay
# cells beside the SRAM pin edges is taken.
UTILISATION_LIMIT_PCT = 60.0
M6_SHARE_LIMIT = fractions.Fraction(1, 3)
SRAM = "fakeregfile_128x64"

# Fill, decap and tap cells carry no logic and are left out of every cell count
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

# repair_timing -hold names every buffer that it inserts hold<N>, under the hierarchy of the
# pin that it repairs (for example g_channel\[0\].u_channel/u_acc_a/hold1778).
HOLD_NAME = re.compile(r"hold\d+")

results = []


class InputError(Exception):
    pass


def report(passed, item, level, figure, detail, limit):
    line = f"{'PASS' if passed else 'FAIL'} {item} {level} {figure} ({detail}) {limit}"
    print(line)
    results.append((passed, line))


def note(text):
    print(f"NOTE {text}")
    results.append((True, f"NOTE {text}"))


def count(value):
    return f"{value:,}"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def read_block(path, level):
    if not path.is_file():
        raise InputError(f"no database at {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, str(path))
    except Exception as error:
        raise InputError(f"cannot read {path}: {error}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise InputError(f"{path} holds no block")
    if block.getName() != level:
        raise InputError(f"{path} holds {block.getName()}, not {level}")
    return db, block


# CELL CLASSES
def physical_kind(master):
    name = master.getName()
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() in PHYSICAL_TYPES or name.startswith("FILLER"):
        return "fill"
    return None


def standard_cells(block):
    logic = []
    physical = {"fill": 0, "decap": 0, "tap": 0}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = None if master.isBlock() else physical_kind(master)
        if master.isBlock():
            macros.append(inst)
        elif kind:
            physical[kind] += 1
        else:
            logic.append(inst)
    return logic, physical, macros


def check_slvt(level, cells, physical):
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / len(cells) if cells else 0.0
    excluded = ", ".join(f"{count(number)} {kind}" for kind, number in physical.items())
    report(bool(cells) and share <= SLVT_LIMIT_PCT, "slvt_share", level, f"{share:.1f}%",
           f"{count(slvt)} *_SL of {count(len(cells))} standard cells; excluded {excluded}",
           f"limit {SLVT_LIMIT_PCT:.0f}%")


# HOLD BUFFERS
def delay_cells_on_sram_inputs(macros):
    # Walks back from every SRAM input through buffers and delay cells, and keeps the delay
    # cells met on the way.
    found = set()
    pins = 0
    for sram in macros:
        for iterm in sram.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            pins += 1
            net = iterm.getNet()
            for _ in range(64):
                drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
                if len(drivers) != 1:
                    break
                inst = drivers[0].getInst()
                master = inst.getMaster().getName()
                if not master.startswith(("HB", "BUF")):
                    break
                if master.startswith("HB"):
                    found.add(inst.getName())
                inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
                if len(inputs) != 1:
                    break
                net = inputs[0].getNet()
    return found, pins


def check_hold(level, cells, macros, dbu):
    by_name = {inst.getName() for inst in cells
               if HOLD_NAME.fullmatch(inst.getName().split("/")[-1])}
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    on_srams, sram_pins = delay_cells_on_sram_inputs(srams)
    hold = by_name | on_srams
    cell_area = sum(area_um2(inst.getMaster(), dbu) for inst in cells)
    hold_area = sum(area_um2(inst.getMaster(), dbu) for inst in cells if inst.getName() in hold)
    share = 100 * hold_area / cell_area if cell_area else 0.0
    other = sum(1 for inst in cells if inst.getMaster().getName().startswith("HB")
                and inst.getName() not in hold)
    uncounted = f"; {count(other)} other HB* cells not counted" if other else ""
    report(cell_area > 0 and share < HOLD_LIMIT_PCT, "hold_buffer_area", level, f"{share:.2f}%",
           f"{hold_area:,.1f} of {cell_area:,.1f} um2 of standard cells without fill, decap and tap; "
           f"{count(len(by_name))} cells named hold<N> as repair_timing names them and "
           f"{count(len(on_srams - by_name))} more HB* delay cells on the paths into "
           f"{count(sram_pins)} SRAM input pins{uncounted}",
           f"limit under {HOLD_LIMIT_PCT:.0f}%")


# UTILISATION
def check_utilisation(level, block, cells, macros, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = sum(area_um2(inst.getMaster(), dbu) for inst in cells)
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    sram_area = sum(area_um2(inst.getMaster(), dbu) for inst in srams)
    share = 100 * (cell_area + sram_area) / core_area if core_area else 100.0
    report(core_area > 0 and share <= UTILISATION_LIMIT_PCT, "utilisation", level, f"{share:.1f}%",
           f"{cell_area:,.1f} um2 of standard cells and {sram_area:,.1f} um2 of {len(srams)} SRAMs "
           f"over a core of {core_area:,.1f} um2, fill, decap and tap excluded; "
           f"target {UTILISATION_TARGET_PCT:.0f}%", f"limit {UTILISATION_LIMIT_PCT:.0f}%")


# ABSTRACT
def read_abstract(path, macro, dbu):
    # Reads the macro's SIZE and the rectangles of its pins and OBS, each with the SPACING or
    # DESIGNRULEWIDTH of its LAYER statement, in database units.
    if not path.is_file():
        raise InputError(f"no abstract at {path}")
    tokens = re.sub(r"#[^\n]*", " ", path.read_text()).replace(";", " ; ").split()
    try:
        first = next(i for i in range(len(tokens) - 1) if tokens[i:i + 2] == ["MACRO", macro]) + 2
        last = next(i for i in range(first, len(tokens) - 1) if tokens[i:i + 2] == ["END", macro])
    except StopIteration:
        raise InputError(f"{path} has no MACRO {macro}")
    size = None
    shapes = []
    pin = None
    kind = None
    layer = None
    rule = {}
    position = first
    while position < last:
        token = tokens[position]
        if token == "PIN":
            pin = tokens[position + 1]
            position += 2
            continue
        if token in ("PORT", "OBS"):
            kind = token
            layer = None
            position += 1
            continue
        if token == "END":
            if tokens[position + 1] == pin:
                pin = None
                position += 1
            position += 1
            layer = None
            continue
        if ";" not in tokens[position:last]:
            raise InputError(f"{path}: statement '{token}' has no end")
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if token == "SIZE":
            size = (round(float(statement[1]) * dbu), round(float(statement[3]) * dbu))
        elif token == "LAYER":
            layer = statement[1]
            rule = {statement[i]: round(float(statement[i + 1]) * dbu)
                    for i in range(2, len(statement) - 1, 2)
                    if statement[i] in ("SPACING", "DESIGNRULEWIDTH")}
        elif token == "RECT" and layer is not None:
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((kind, layer, rect, rule))
        elif layer == "M6" and token in ("POLYGON", "VIA"):
            raise InputError(f"{path}: cannot read '{' '.join(statement)}' on M6")
    if size is None:
        raise InputError(f"{path} gives no SIZE for {macro}")
    return size, shapes


def spacing_to(layer, obstruction, rule, run_length):
    if "SPACING" in rule:
        return rule["SPACING"]
    narrow = min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1])
    width = rule.get("DESIGNRULEWIDTH", narrow)
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(max(width, layer.getWidth()), run_length)
    return layer.getSpacing()


# Rectangles are (x1, y1, x2, y2) tuples in database units
def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def track_wires(block, layer, die):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise InputError(f"the database has no {layer.getName()} track grid")
    half = layer.getWidth() // 2
    if layer.getDirection() == "HORIZONTAL":
        return [(die[0], y - half, die[2], y + half) for y in grid.getGridY() if die[1] <= y <= die[3]]
    return [(x - half, die[1], x + half, die[3]) for x in grid.getGridX() if die[0] <= x <= die[2]]


def free_regions(die, blocked):
    # The die less the M6 obstructions, as rectangles, slab by slab between obstruction edges
    edges = {y for rect, _ in blocked for y in (rect[1], rect[3]) if die[1] < y < die[3]}
    cuts = sorted(edges | {die[1], die[3]})
    slabs = []
    for low, high in zip(cuts, cuts[1:]):
        covered = sorted((rect[0], rect[2]) for rect, _ in blocked if rect[1] <= low and rect[3] >= high)
        x = die[0]
        spans = []
        for left, right in covered:
            if left > x:
                spans.append((x, min(left, die[2])))
            x = max(x, right)
        if x < die[2]:
            spans.append((x, die[2]))
        for left, right in spans:
            previous = next((slab for slab in slabs if slab[2] == low and slab[0] == left
                             and slab[1] == right), None)
            if previous:
                previous[2] = high
            else:
                slabs.append([left, right, high, low])
    return [(left, low, right, high) for left, right, high, low in slabs]


def check_m6_reservation(level, block, tech, lef, dbu):
    layer = tech.findLayer("M6")
    die = rect_of(block.getDieArea())
    size, shapes = read_abstract(lef, level, dbu)
    if size != (die[2] - die[0], die[3] - die[1]):
        raise InputError(f"{lef} gives {size[0] / dbu} x {size[1] / dbu} um, the database "
                         f"{(die[2] - die[0]) / dbu} x {(die[3] - die[1]) / dbu} um")
    obstructions = [(rect, rule) for kind, name, rect, rule in shapes if kind == "OBS" and name == "M6"]
    bundles = free_regions(die, obstructions)
    blocked = [(rect, rule) for kind, name, rect, rule in shapes if name == "M6"]
    wires = track_wires(block, layer, die)

    # A track is free when a wire of the layer's width along it keeps the layer's spacing to
    # every M6 obstruction and pin of the abstract. The technology sets USEMINSPACING OBS OFF,
    # so a wide obstruction is spaced as wide metal.
    inside = 0
    free = 0
    for wire in wires:
        run = wire[2] - wire[0] if layer.getDirection() == "HORIZONTAL" else wire[3] - wire[1]
        if any(overlaps(wire, rect) for rect, _ in blocked):
            continue
        inside += 1
        if all(gap(wire, rect) >= spacing_to(layer, rect, rule, run) for rect, rule in blocked):
            free += 1
    share = 100 * free / len(wires) if wires else 0.0
    report(bool(wires) and free >= M6_SHARE_LIMIT * len(wires), "m6_reservation", level, f"{share:.1f}%",
           f"{count(free)} of {count(len(wires))} M6 tracks of the die free in {len(bundles)} bundles of "
           f"the abstract; {count(inside - free)} more tracks lie in a bundle but within the M6 spacing "
           f"of an obstruction or pin", f"limit at least {M6_SHARE_LIMIT} of the die's tracks")
    return layer, bundles


# M6 METAL OF THE SLICE
def via_boxes(via, x, y, layer):
    for box in via.getBoxes():
        if box.getTechLayer() == layer:
            yield (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def m6_metal(block, layer):
    # Every M6 shape of the slice as (owner, rectangle): routed wires and their vias, supply
    # wires, pins, and the outline of any instance whose master has M6 geometry.
    shapes = []
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            routed += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        point = segment.point
                        shapes += [(net.getName(), rect)
                                   for rect in via_boxes(via, point.getX(), point.getY(), layer)]
                    elif shape.getTechLayer() == layer:
                        shapes.append((net.getName(), rect_of(shape)))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    shapes += [(net.getName(), rect) for rect in via_boxes(via, x, y, layer)]
                elif box.getTechLayer() == layer:
                    shapes.append((net.getName(), rect_of(box)))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            shapes += [(f"pin {bterm.getName()}", rect_of(box)) for box in pin.getBoxes()
                       if box.getTechLayer() == layer]
    masters = [master for library in block.getDataBase().getLibs() for master in library.getMasters()]
    with_m6 = {master.getName() for master in masters
               if any(box.getTechLayer() == layer for box in master.getObstructions())
               or any(box.getTechLayer() == layer for mterm in master.getMTerms()
                      for pin in mterm.getMPins() for box in pin.getGeometry())}
    shapes += [(f"instance {inst.getName()}", rect_of(inst.getBBox())) for inst in block.getInsts()
               if inst.getMaster().getName() in with_m6]
    return shapes, routed


def check_m6_layout(level, block, layer, bundles):
    shapes, routed = m6_metal(block, layer)
    intruders = [owner for owner, rect in shapes if any(overlaps(rect, bundle) for bundle in bundles)]
    detail = (f"M6 shapes of the slice in the {len(bundles)} free bundles of the abstract, of "
              f"{count(len(shapes))} checked on {count(routed)} routed nets, supply nets, pins and "
              "macros")
    if intruders:
        detail += f"; on {', '.join(sorted(set(intruders))[:3])}"
    report(not intruders and bool(bundles), "m6_bundles_clear", level, count(len(intruders)), detail,
           "limit 0")
    if routed == 0:
        note(f"m6_bundles_clear {level}: the database has no routed signal wires yet, so only "
             "supply wires, pins and macros were checked")


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["lin_slice", "thaw_lin"])
parser.add_argument("--odb", required=True, type=pathlib.Path)
parser.add_argument("--lef", type=pathlib.Path, help="the slice's abstract, needed for lin_slice")
parser.add_argument("--report", type=pathlib.Path)
args = parser.parse_args()

# A run that stops on the way leaves a failing report behind
if args.report:
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(f"FAIL input {args.level} unread (the check stopped before it finished)\n")

status = 0
try:
    db, block = read_block(args.odb, args.level)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    cells, physical, macros = standard_cells(block)
    check_slvt(args.level, cells, physical)
    check_hold(args.level, cells, macros, dbu)
    if args.level == "lin_slice":
        check_utilisation(args.level, block, cells, macros, dbu)
        if args.lef is None:
            raise InputError("the slice's M6 reservation needs its abstract (--lef)")
        layer, bundles = check_m6_reservation(args.level, block, tech, args.lef, dbu)
        check_m6_layout(args.level, block, layer, bundles)
except InputError as error:
    report(False, "input", args.level, "unreadable", str(error), "every input must be read")
    status = 2
except Exception as error:
    report(False, "input", args.level, "crash", f"{type(error).__name__}: {error}", "the check must run")
    status = 2

failed = sum(1 for passed, _ in results if not passed)
items = sum(1 for _, line in results if not line.startswith("NOTE"))
summary = f"{'FAIL' if failed else 'PASS'}: {failed} of {items} layout checks failed for {args.level}"
print(summary)
if args.report:
    args.report.write_text("\n".join(line for _, line in results) + f"\n{summary}\n")
sys.exit(status or (1 if failed else 0))
