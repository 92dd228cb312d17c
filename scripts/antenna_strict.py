"""Read the report of the strict antenna deck (scripts/antenna_strict.sh).

antenna_strict.py REPORT GDS TOP DEF

Prints one ANTENNA line for each gate over a rule, FIGURE lines and a
verdict, PASS antenna_strict or FAIL antenna_strict (exit 0 or 1). A gate
over the cumulative metal rule (Ant.b) by at most ALLOWED stands; any other
marker fails. A gate is named by the instance of the top cell that holds it,
found in the GDS and named from the DEF's components where the DEF is given.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWED = 220.0

# The cumulative value that each rule's step compares with its limit
METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
OUTLINE = (189, 4)
LAYER_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
# Every category the deck writes, so that a report cut short is not a pass
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{layer}" for layer in METAL_STEPS for rule in "be"]
            + [f"Ant.{rule}_{layer}" for layer in VIA_STEPS for rule in "df"])


def fail(message):
    print(f"antenna_strict: {message}", file=sys.stderr)
    print("FAIL antenna_strict")
    sys.exit(1)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        match = re.search(r"[=:] *([0-9.]+?)\.?$", category.findtext("description", "").strip())
        limits[name] = float(match.group(1)) if match else None
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        fail(f"the report has no category {', '.join(missing)}")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge|path): ", text):
                polygon = text
            else:
                fail(f"unparsed value '{text}' in an item of {category}")
        if polygon is None:
            fail(f"an item of {category} has no shape")
        items.append((category, cell, polygon, values))
    return limits, items


def bounding_box(shape):
    numbers = [float(x) for x in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", shape.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def component_names(def_path):
    """{(master, x, y): name} from the DEF's COMPONENTS, in database units."""
    names = {}
    try:
        text = open(def_path).read()
    except OSError:
        return names
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return names
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            name, master, x, y = match.groups()
            names[(master, int(x), int(y))] = name.replace("\\", "")
    return names


def locate(gates, gds, top, def_path):
    """The instance of the top cell over each gate's box, as text."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{gds} has no cell {top}")
    names = component_names(def_path)
    # The cells' outline layer gives the box that the DEF places; the
    # drawn box reaches past it.
    outline = layout.find_layer(*OUTLINE)
    found = {}
    for key in gates:
        cell, box = key
        if cell != top:
            found[key] = f"cell {cell}"
            continue
        search = db.DBox(*box).to_itype(layout.dbu)
        places = []
        for inst in top_cell.each_overlapping_inst(search):
            master = layout.cell(inst.cell_index).name
            box = inst.bbox(outline) if outline is not None else inst.bbox()
            corner = (box if not box.empty() else inst.bbox()).p1
            name = names.get((master, corner.x, corner.y), "unnamed")
            places.append(f"{name} ({master})")
        found[key] = ", ".join(sorted(places)) if places else "the top cell's own shapes"
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_strict.py REPORT GDS TOP DEF")
    report, gds, top, def_path = sys.argv[1:]
    limits, items = read_report(report)

    gates = {}
    others = []
    for category, cell, shape, values in items:
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_STEPS:
            step = METAL_STEPS[layer]
        elif rule == "Ant.d" and layer in VIA_STEPS:
            step = VIA_STEPS[layer]
        else:
            others.append((category, cell, shape))
            continue
        if step not in values:
            fail(f"an item of {category} has no value {step}")
        if limits[category] is None:
            fail(f"the category {category} gives no limit")
        key = (cell, bounding_box(shape))
        gate = gates.setdefault(key, {"rules": {}, "layers": values})
        gate["rules"].setdefault(rule, []).append((layer, values[step], limits[category]))

    places = locate(list(gates) + [(cell, bounding_box(shape)) for _, cell, shape in others],
                    gds, top, def_path) if gates or others else {}

    failing = 0
    standing = 0
    worst = 0.0
    for key in sorted(gates, key=lambda k: -max(r for rs in gates[k]["rules"].values() for _, r, _ in rs)):
        gate = gates[key]
        cell, box = key
        for rule, steps in sorted(gate["rules"].items()):
            first_layer, first_ratio, limit = steps[0]
            highest = max(ratio for _, ratio, _ in steps)
            worst = max(worst, highest) if rule == "Ant.b" else worst
            stands = rule == "Ant.b" and highest <= ALLOWED
            verdict = "STANDS" if stands else "FAILS"
            if stands:
                standing += 1
            else:
                failing += 1
            contributions = " ".join(f"{name} {gate['layers'].get(name + '_ratio', 0.0):.1f}"
                                     for name in LAYER_RATIOS)
            print(f"ANTENNA {rule} gate at ({box[0]:.3f} {box[1]:.3f}) in {places[key]}: over {limit:g} "
                  f"from {first_layer} at {first_ratio:.1f}, highest {highest:.1f}; per layer {contributions} {verdict}")
    for category, cell, shape in others:
        failing += 1
        box = bounding_box(shape)
        print(f"ANTENNA {category} marker at ({box[0]:.3f} {box[1]:.3f}) in {places[(cell, box)]} FAILS")

    print(f"FIGURE antenna_strict_markers {len(items)}")
    print(f"FIGURE antenna_strict_failing {failing}")
    print(f"FIGURE antenna_strict_standing {standing}")
    print(f"FIGURE antenna_strict_worst_metal_ratio {worst:.1f}")
    if failing:
        print(f"antenna_strict: {failing} gates or markers over the rules (a metal ratio up to {ALLOWED:g} stands)")
        print("FAIL antenna_strict")
        sys.exit(1)
    print("PASS antenna_strict")


if __name__ == "__main__":
    main()
