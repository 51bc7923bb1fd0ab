#!/usr/bin/env python3
# ============================================================================
# abstract_lef.py  Obstructions, antenna areas and rules of the abstract LEF
# ============================================================================
"""Usage: $PYTHON_EXE scripts/abstract_lef.py write OPENROAD_LEF PIN_LOADS LEF CELL_LEF...
   or: $PYTHON_EXE scripts/abstract_lef.py check LEF
   PIN_LOADS holds a line for each port: its name, then MASTER/PIN of each cell pin on its net."""

import re
import sys

import klayout.db as db

BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
NM = 1000


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    print("abstract_lef: FAIL")
    sys.exit(1)


def nm(text):
    return round(float(text) * NM)


# ---- Reading -----------------------------------------------------------------
def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no complete MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {macro.group(1)} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", match.group(2))
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", match.group(2))
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes(match.group(2)),
            "text": match.group(0),
        }
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "width": nm(size.group(1)),
        "height": nm(size.group(2)),
        "pins": pins,
        "obstruction": shapes(obstruction.group(1)) if obstruction else [],
        "text": text,
        "macro_start": macro.start(),
        "layers": re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M),
    }


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (nm(value) for value in words[1:5])
            found.append((layer, db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] == "POLYGON":
            fail(f"POLYGON on {layer} is not expected in the abstract")
    return found


# ---- Rules -------------------------------------------------------------------
def check(lef):
    failures = []
    die = db.Box(0, 0, lef["width"], lef["height"])
    if "TopMetal2" in lef["layers"]:
        failures.append("a LAYER TopMetal2 statement is present")
    signals = 0
    edges = {"north": 0, "south": 0, "east": 0, "west": 0}
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                failures.append(f"pin {name} has USE {pin['use']}, not {SUPPLIES[name]}")
            others = sorted({layer for layer, _ in pin["shapes"] if layer != "TopMetal1"})
            if others:
                failures.append(f"supply pin {name} has shapes on {', '.join(others)}")
            continue
        signals += 1
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} is on {layer}")
            if not die.contains(box.p1) or not die.contains(box.p2):
                failures.append(f"pin {name} lies outside the outline")
            side = [edge for edge, touches in (("south", box.bottom == 0), ("north", box.top == die.top),
                                                ("west", box.left == 0), ("east", box.right == die.right))
                    if touches]
            if not side:
                failures.append(f"pin {name} does not reach an edge of the outline")
            else:
                edges[side[0]] += 1
    for name in SUPPLIES:
        if name not in lef["pins"]:
            failures.append(f"supply pin {name} is missing")
    if signals == 0:
        failures.append("no signal pin")
    blocked = {layer for layer, _ in lef["obstruction"]}
    for layer in BLOCKED:
        if layer not in blocked:
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(blocked - set(BLOCKED)):
        failures.append(f"obstruction on {layer}, which is not a layer of the block")
    for layer in BLOCKED:
        covered = db.Region([box for shape_layer, box in lef["obstruction"] if shape_layer == layer])
        pins = db.Region([box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"]
                          if shape_layer == layer])
        hole = db.Region(die) - covered - pins
        if not hole.is_empty():
            failures.append(f"{layer}: {hole.area() / NM / NM:.3f} um2 of the outline is neither obstructed nor a pin")
        if not (covered & pins).is_empty():
            failures.append(f"{layer}: the obstruction overlaps a pin")
    return failures, signals, edges


# ---- Antenna figures ---------------------------------------------------------
# A port carries the gate area of every cell input and the diffusion area of
# every driver and diode on its net, as the chip's antenna check would count
# them through the pin. The block's own wire up to those cells is left out.
def cell_antennas(paths):
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path} cannot be read: {error}")
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", pin.group(2))]
                diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([0-9.]+)", pin.group(2))]
                found[f"{macro.group(1)}/{pin.group(1)}"] = (max(gate, default=0.0), max(diff, default=0.0))
    if not found:
        fail(f"no cell pins in {', '.join(paths)}")
    return found


def port_antennas(path, cells):
    found = {}
    masters = {name.split("/")[0] for name in cells}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        gate = diff = 0.0
        for pin in words[1:]:
            if pin.split("/")[0] not in masters:
                fail(f"{pin} on the net of {words[0]} belongs to no master of the cell LEFs")
            area = cells.get(pin, (0.0, 0.0))
            gate += area[0]
            diff += area[1]
        found[words[0]] = (gate, diff)
    return found


def with_antennas(text, ports):
    def pin(match):
        gate, diff = ports.get(match.group(1), (0.0, 0.0))
        lines = []
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} ;"]
        if not lines:
            return match.group(0)
        return re.sub(r"^(\s*USE SIGNAL ;\s*)$", lambda use: use.group(1) + "\n" + "\n".join(lines),
                      match.group(0), count=1, flags=re.M)
    return re.sub(r"^  PIN (\S+)\s*$.*?^  END \1\s*$", pin, text, flags=re.S | re.M)


# ---- Writing -----------------------------------------------------------------
def obstruction(lef):
    die = db.Region(db.Box(0, 0, lef["width"], lef["height"]))
    lines = ["  OBS"]
    for layer in BLOCKED:
        pins = db.Region([box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"]
                          if shape_layer == layer])
        free = (die - pins).merged()
        boxes = []
        for polygon in free.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    fail(f"{layer}: the obstruction does not break into rectangles")
                boxes.append(box)
        lines.append(f"    LAYER {layer} ;")
        for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
            lines.append(f"      RECT {box.left / NM:g} {box.bottom / NM:g} {box.right / NM:g} {box.top / NM:g} ;")
    lines.append("  END")
    return "\n".join(lines)


def write(source, loads, target, cell_lefs):
    lef = parse(source)
    text = with_antennas(lef["text"], port_antennas(loads, cell_antennas(cell_lefs)))
    body = re.sub(r"^  OBS\s*$.*?^  END\s*$", lambda _: obstruction(lef), text, count=1, flags=re.S | re.M)
    if body == text:
        body = re.sub(rf"^END {re.escape(lef['name'])}\s*$", lambda match: obstruction(lef) + "\n" + match.group(0),
                      text, count=1, flags=re.M)
    header = ("# Abstract of the seeder, written by OpenROAD's write_abstract_lef. The\n"
              "# obstructions on Metal1 to TopMetal1 cover the whole outline except the pins,\n"
              "# and each pin carries the antenna areas of the cells on its net, both added\n"
              "# by scripts/abstract_lef.py. The block draws nothing on TopMetal2.\n")
    with open(target, "w") as handle:
        handle.write(header + body)


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        path = sys.argv[4]
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        path = sys.argv[2]
    else:
        fail(__doc__.strip())
    lef = parse(path)
    failures, signals, edges = check(lef)
    gates = sum(1 for pin in lef["pins"].values() if "ANTENNAGATEAREA" in pin["text"])
    diffs = sum(1 for pin in lef["pins"].values() if "ANTENNADIFFAREA" in pin["text"])
    print(f"{path}: MACRO {lef['name']} {lef['width'] / NM:g} x {lef['height'] / NM:g} um, "
          f"{signals} signal pins ({', '.join(f'{edge} {count}' for edge, count in edges.items())}), "
          f"supply pins {', '.join(name for name in SUPPLIES if name in lef['pins'])}, "
          f"obstructions on {', '.join(sorted({layer for layer, _ in lef['obstruction']}))}, "
          f"gate areas on {gates} pins, diffusion areas on {diffs}")
    for failure in failures[:40]:
        print(f"ABSTRACT FAIL: {failure}")
    if len(failures) > 40:
        print(f"ABSTRACT FAIL: {len(failures) - 40} more")
    print(f"abstract_lef: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
