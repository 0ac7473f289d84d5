#!/usr/bin/env python3
"""Hand-off views read back by the tools that use them.

For each level folder given (as `make views` writes them), the check
  * reads <level>.lef after the platform's technology LEF in a fresh OpenROAD session, and
    fails unless the session reports no error, no warning comes from the level's LEF, and the
    macro that OpenROAD holds has the LEF text's size and the same pin names;
  * reads each <level>_<C>.lib in a fresh OpenSTA session, and fails unless the session
    reports no error or warning, the library holds one cell, named <level>, its pins (bus bits)
    are the LEF's signal pins, and the cell has timing arcs;
  * reads <level>.gds in KLayout, and fails unless the GDS has one top cell, named <level>,
    whose bounding box is the LEF's outline from the origin, and every LEF pin has a label of
    its name on its layer's label layer (the platform's layer map), inside one of the pin's
    LEF rectangles and on a shape of that layer, drawn or of its pin purpose.
It prints one PASS or FAIL line an item and ends non-zero on any FAIL. A tool that cannot be
started, stops, runs past its time limit, or prints less than the check reads fails the item.
It does not judge timing, the netlist, the SPEF or the SDC (scripts/check_views.py compares
the pins of LEF, Liberty and netlist).
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

failures = 0


def verdict(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {text}", flush=True)


def lef_text(path, level):
    """The macro's size and, for each pin, its USE and its rectangles by layer, from the text."""
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"no SIZE in MACRO {level} of {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end = match.groups()
        if end != name:
            raise ValueError(f"PIN {name} ends as {end} in {path}")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise ValueError(f"unread RECT of PIN {name} in {path}: {line.strip()}")
                rects.append((layer, *[float(v) for v in words[1:5]]))
        if not rects:
            raise ValueError(f"PIN {name} has no RECT in {path}")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    return float(size.group(1)), float(size.group(2)), pins


def run_tool(command, script_text, suffix, timeout):
    """Runs a tool on a script written to a temporary file; returns (status, output)."""
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as script:
        script.write(script_text)
        path = script.name
    try:
        done = subprocess.run(command + [path], capture_output=True, text=True, timeout=timeout)
        return done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return None, f"time-out after {timeout} s"
    except OSError as error:
        return None, f"cannot start {command[0]}: {error}"
    finally:
        os.unlink(path)


def check_lef_openroad(level, lef, tech_lef, width, height, pins, timeout):
    item = f"{level} LEF in OpenROAD"
    script = f"""read_lef {{{tech_lef}}}
puts "RB level lef"
read_lef {{{lef}}}
set master [[ord::get_db] findMaster {{{level}}}]
if {{$master eq "NULL"}} {{ puts "RB no master"; exit 1 }}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "RB size [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]"
foreach mterm [$master getMTerms] {{ puts "RB pin [$mterm getName] [$mterm getSigType]" }}
puts "RB end"
"""
    status, output = run_tool(["openroad", "-exit", "-no_init", "-no_splash"], script, ".tcl", timeout)
    if status != 0:
        verdict(False, item, f"the session ended with {status}: {output.strip()[-300:]}")
        return
    errors = [line for line in output.splitlines() if "[ERROR" in line or line.startswith("Error")]
    after = output.split("RB level lef", 1)[1] if "RB level lef" in output else ""
    warnings = [line for line in after.splitlines() if "[WARNING" in line]
    size = re.search(r"^RB size (\S+) (\S+)$", output, re.M)
    read_pins = dict(re.findall(r"^RB pin (\S+) (\S+)$", output, re.M))
    if errors or warnings or not size or "RB end" not in output:
        verdict(False, item, f"{len(errors)} errors, {len(warnings)} warnings from the level's LEF, "
                f"size {'read' if size else 'not read'}: {(errors + warnings)[:3]}")
        return
    size_ok = abs(float(size.group(1)) - width) < 1e-3 and abs(float(size.group(2)) - height) < 1e-3
    names_ok = set(read_pins) == set(pins)
    supplies = sorted(name for name, kind in read_pins.items() if kind in ("POWER", "GROUND"))
    verdict(size_ok and names_ok, item,
            f"{size.group(1)} x {size.group(2)} um (LEF text {width} x {height}), {len(read_pins)} pins "
            f"({len(pins)} in the text), supplies {supplies}"
            + ("" if names_ok else f"; differ: {sorted(set(read_pins) ^ set(pins))[:5]}"))


def check_lib_sta(level, lib, corner, signal_pins, timeout):
    item = f"{level} Liberty {corner} in OpenSTA"
    script = f"""read_liberty {{{lib}}}
set cells [get_lib_cells */*]
puts "RB cells [llength $cells]"
foreach cell $cells {{ puts "RB cell [get_name $cell]" }}
set cell [lindex $cells 0]
foreach port [get_lib_pins [get_name $cell]/*] {{
  if {{![$port is_bus]}} {{ puts "RB pin [get_name $port] [get_property $port direction]" }}
}}
puts "RB arcs [llength [$cell timing_arc_sets]]"
puts "RB end"
"""
    status, output = run_tool(["sta", "-no_init", "-no_splash", "-exit"], script, ".tcl", timeout)
    if status != 0:
        verdict(False, item, f"the session ended with {status}: {output.strip()[-300:]}")
        return
    problems = [line for line in output.splitlines()
                if line.startswith("Error") or line.startswith("Warning")]
    cells = re.findall(r"^RB cell (\S+)$", output, re.M)
    read_pins = set(re.findall(r"^RB pin (\S+) \S+$", output, re.M))
    arcs = re.search(r"^RB arcs (\d+)$", output, re.M)
    if problems or "RB end" not in output or not arcs:
        verdict(False, item, f"{len(problems)} errors or warnings: {problems[:3]}")
        return
    ok = cells == [level] and read_pins == set(signal_pins) and int(arcs.group(1)) > 0
    verdict(ok, item, f"cells {cells}, {len(read_pins)} pins ({len(signal_pins)} LEF signal pins), "
            f"{arcs.group(1)} timing arc sets"
            + ("" if read_pins == set(signal_pins) else
               f"; differ: {sorted(read_pins ^ set(signal_pins))[:5]}"))


def layer_map(lyt):
    text = open(lyt).read()
    # The file may hold empty maps beside the one that names the layers.
    maps = [body for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if body]
    if len(maps) != 1:
        raise ValueError(f"{len(maps)} non-empty layer maps in {lyt}, one expected")
    layers = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def check_gds(level, gds, width, height, pins, layers):
    import klayout.db as kdb
    item = f"{level} GDS against its LEF"
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:  # KLayout raises its own RuntimeError subclasses
        verdict(False, item, f"KLayout cannot read {gds}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        verdict(False, item, f"top cells {tops}, {level} alone expected")
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    box_ok = (abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - width) < 1e-3
              and abs(box.top - height) < 1e-3)
    dbu = layout.dbu
    labels = {}
    drawn = {}
    missing = []
    for name, pin in pins.items():
        found = False
        for layer_name in sorted({rect[0] for rect in pin["rects"]}):
            if layer_name + ".LABEL" not in layers or layer_name not in layers:
                missing.append(f"{name} (layer {layer_name} not in the layer map)")
                found = True
                break
            if layer_name not in labels:
                index = layout.find_layer(*layers[layer_name + ".LABEL"])
                texts = {}
                if index is not None:
                    for shape in top.shapes(index).each(kdb.Shapes.STexts):
                        texts.setdefault(shape.text_string, []).append(shape.dtext.position())
                labels[layer_name] = texts
                region = kdb.Region()
                for purpose in (layer_name, layer_name + ".PIN"):
                    if purpose not in layers:
                        continue
                    index = layout.find_layer(*layers[purpose])
                    if index is not None:
                        region += kdb.Region(top.begin_shapes_rec(index))
                drawn[layer_name] = region
            for point in labels[layer_name].get(name, []):
                inside = any(rect[0] == layer_name and rect[1] - 1e-3 <= point.x <= rect[3] + 1e-3
                             and rect[2] - 1e-3 <= point.y <= rect[4] + 1e-3 for rect in pin["rects"])
                spot = kdb.Box(round(point.x / dbu), round(point.y / dbu),
                               round(point.x / dbu) + 1, round(point.y / dbu) + 1)
                on_metal = not drawn[layer_name].interacting(kdb.Region(spot)).is_empty()
                if inside and on_metal:
                    found = True
                    break
            if found:
                break
        if not found:
            missing.append(name)
    verdict(box_ok and not missing, item,
            f"top cell {level}, box {box.left:g},{box.bottom:g} to {box.right:g},{box.top:g} um "
            f"(LEF {width} x {height}), {len(pins) - len(missing)} of {len(pins)} LEF pins labelled on "
            f"their shapes" + (f"; not: {missing[:5]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="the views folder, with one folder a level")
    parser.add_argument("--levels", nargs="+", default=["lin_slice", "thaw_lin"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--no-gds", action="store_true", help="leave the GDS out (named in the output)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    platform = pathlib.Path(args.platform)
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    lyt = platform / "KLayout" / "asap7.lyt"
    for path in (tech_lef, lyt):
        if not path.is_file():
            verdict(False, "platform", f"missing {path}")
            return 1
    layers = layer_map(lyt)
    for level in args.levels:
        folder = pathlib.Path(args.views) / level
        lef = folder / f"{level}.lef"
        if not lef.is_file():
            verdict(False, f"{level} files", f"missing {lef}")
            continue
        try:
            width, height, pins = lef_text(lef, level)
        except ValueError as error:
            verdict(False, f"{level} LEF text", str(error))
            continue
        signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
        check_lef_openroad(level, lef, tech_lef, width, height, pins, args.timeout)
        for corner in args.corners:
            lib = folder / f"{level}_{corner}.lib"
            if not lib.is_file():
                verdict(False, f"{level} Liberty {corner} in OpenSTA", f"missing {lib}")
                continue
            check_lib_sta(level, lib, corner, signal_pins, args.timeout)
        if args.no_gds:
            print(f"SKIP  {level} GDS: left out by --no-gds")
            continue
        gds = folder / f"{level}.gds"
        if not gds.is_file():
            verdict(False, f"{level} GDS against its LEF", f"missing {gds}")
            continue
        check_gds(level, gds, width, height, pins, layers)
    verdict(failures == 0, "views read back", f"{failures} items fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
