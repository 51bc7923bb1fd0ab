# ============================================================================
# check_antennas.py  Antenna results of the strict deck on a layout
# ============================================================================

import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratios above the limit that may stand, from the kit's area accounting
STANDING_RATIO = 220.0

CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def macros_of(def_path, lef_dir):
    units = 1000
    boxes = []
    sizes = {}
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                with open(f"{lef_dir}/{master}.lef") as lef:
                    text = lef.read()
                block = text[text.index(f"MACRO {master}"):]
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block).groups()
                sizes[master] = (float(width), float(height))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = int(x) / units
            bottom = int(y) / units
            boxes.append((name, left, bottom, left + width, bottom + height))
    return boxes


def place_of(boxes, x, y):
    for name, left, bottom, right, top in boxes:
        if left <= x <= right and bottom <= y <= top:
            return f"inside {name}"
    return "outside the SRAMs"


def main():
    report, log, def_path, lef_dir = sys.argv[1:5]

    with open(log) as handle:
        text = handle.read()
    if "Executing rule Ant.i" not in text:
        print(f"check-antennas: FAIL, the deck did not reach its last rule ({log})")
        return 1

    boxes = [] if def_path == "-" else macros_of(def_path, lef_dir)
    if def_path != "-" and not boxes:
        print(f"check-antennas: FAIL, no SRAM found in {def_path}")
        return 1

    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name").strip("'") for element in root.find("categories").findall("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        print(f"check-antennas: FAIL, {report} holds no Ant.b category")
        return 1

    # Worst ratio of each gate, over the cumulative steps
    gates = {}
    others = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon")), None)
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.d") or polygon is None:
            others.append(category)
            continue
        key = CUMULATIVE[layer]
        ratio = None
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == key:
                ratio = float(found.group(2))
        if ratio is None:
            print(f"check-antennas: FAIL, {category} item without {key}: {polygon}")
            return 1
        points = [float(number) for number in re.findall(r"-?[\d.]+", polygon)]
        x = sum(points[0::2]) / len(points[0::2])
        y = sum(points[1::2]) / len(points[1::2])
        limit = 200.0 if rule == "Ant.b" else 20.0
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, layer, rule, limit, x, y)

    failed = 0
    for polygon, (ratio, layer, rule, limit, x, y) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        stands = rule == "Ant.b" and ratio <= STANDING_RATIO
        verdict = "stands" if stands else "FAIL"
        failed += not stands
        print(f"{verdict:6} {rule} {layer:9} ratio {ratio:8.1f} against {limit:.0f}, gate at ({x:.2f}, {y:.2f}) {place_of(boxes, x, y)}")
    for category in sorted(set(others)):
        print(f"FAIL   {category}: {others.count(category)} items")
        failed += others.count(category)

    print(f"check-antennas: {len(gates)} gates over the limit, {failed} failing, "
          f"ratios up to {STANDING_RATIO:.0f} standing")
    print("check-antennas:", "PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
