"""GDS metal of an SRAM macro that its LEF's pins and obstructions leave open"""

import os
import re
import sys

import klayout.db as db

ROUTED_LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}
REPORTED_LAYERS = {"li1": (67, 20), **ROUTED_LAYERS, "met5": (72, 20)}
EDGE_BAND = 10.0
USAGE = """usage: sram_obs.py check LEF GDS [LEF GDS ...]
       sram_obs.py cover LEF GDS OUT_LEF"""

# Open metal on met1 to met4 exits with its own code, so that a make rule
# can tell it from a crash.
OPEN_METAL = 3


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not (macro and size and units):
        fail(f"{path}: no MACRO, SIZE or UNITS statement")
    shapes = {}
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("PIN", "OBS", "END"):
            layer = None
        elif words[0] == "RECT":
            if layer is None or len(words) != 6 or words[5] != ";":
                fail(f"{path}:{number}: unparsed RECT line")
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            shapes.setdefault(layer, []).append((x0, y0, x1, y1))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {words[0]} is not read by this script")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), int(units.group(1)), shapes, text


def lef_region(rects, dbu):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


def read_gds(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path}: no cell {name}")
    metal = {}
    for layer, (number, datatype) in REPORTED_LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        metal[layer] = region.merged()
    if all(metal[layer].is_empty() for layer in ROUTED_LAYERS):
        fail(f"{path}: {name} has no metal on met1 to met4")
    return layout.dbu, metal


def open_metal(lef_path, gds_path):
    name, size, units, shapes, _ = read_lef(lef_path)
    dbu, metal = read_gds(gds_path, name)
    if abs(dbu * units - 1.0) > 1e-9:
        fail(f"{gds_path}: database unit {dbu} against the LEF's {1.0 / units}")
    width, height = round(size[0] / dbu), round(size[1] / dbu)
    uncovered = {layer: metal[layer] - lef_region(shapes.get(layer, []), dbu) for layer in metal}
    return name, (width, height), dbu, shapes, uncovered


def edge_of(box, width, height, dbu):
    distances = {"south": box.bottom, "north": height - box.top, "west": box.left, "east": width - box.right}
    edge = min(distances, key=distances.get)
    near = distances[edge] * dbu
    depth = {"south": box.top, "north": height - box.bottom, "west": box.right, "east": width - box.left}[edge] * dbu
    return (edge if near <= EDGE_BAND else "inside"), near, depth


def report(lef_path, gds_path):
    name, (width, height), dbu, _, uncovered = open_metal(lef_path, gds_path)
    print(f"{name}: GDS metal outside the LEF's pins and obstructions ({lef_path})")
    print(f"  {'layer':6} {'edge':7} {'shapes':>7} {'area um2':>11} {'from edge um':>14} {'reach um':>9}")
    failed = False
    for layer, region in uncovered.items():
        groups = {}
        for polygon in region.each():
            box = polygon.bbox()
            edge, near, depth = edge_of(box, width, height, dbu)
            group = groups.setdefault(edge, [0, 0.0, near, 0.0])
            group[0] += 1
            group[1] += polygon.area() * dbu * dbu
            group[2] = min(group[2], near)
            group[3] = max(group[3], depth)
        if not groups:
            print(f"  {layer:6} {'-':7} {0:7d} {0.0:11.3f}")
        for edge, (count, area, near, depth) in sorted(groups.items()):
            print(f"  {layer:6} {edge:7} {count:7d} {area:11.3f} {near:14.3f} {depth:9.3f}")
        if layer in ROUTED_LAYERS and groups:
            failed = True
    print(f"  {'FAIL' if failed else 'PASS'}: {name} met1 to met4")
    return not failed


def cover(lef_path, gds_path, out_path):
    name, _, dbu, _, uncovered = open_metal(lef_path, gds_path)
    _, _, _, _, text = read_lef(lef_path)
    lines = []
    for layer in ROUTED_LAYERS:
        rectangles = uncovered[layer].decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        boxes = []
        for polygon in rectangles.each():
            if not polygon.is_box():
                fail(f"{gds_path}: {layer} has non-Manhattan metal at {polygon.bbox()}")
            boxes.append(polygon.bbox())
        if not boxes:
            continue
        lines.append(f"   LAYER  {layer} ;")
        for box in sorted(boxes, key=lambda box: (box.left, box.bottom)):
            lines.append(f"      RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} ;")
        print(f"{name}: {len(boxes)} {layer} obstructions added")
    # The added rectangles go into the macro's own OBS block, after its last
    # layer, so that every other statement of the copy stays as it was.
    match = None
    for match in re.finditer(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S):
        pass
    if match is None:
        fail(f"{lef_path}: no OBS block")
    added = "".join(line + "\n" for line in lines)
    text = text[:match.end(2)] + added + text[match.end(2):]
    with open(out_path, "w") as lef:
        lef.write(f"# OBS rectangles after the original ones were added by scripts/sram_obs.py from {os.path.basename(gds_path)}\n")
        lef.write(text)
    return report(out_path, gds_path)


def main(arguments):
    if len(arguments) >= 3 and arguments[0] == "check" and len(arguments) % 2 == 1:
        results = [report(arguments[i], arguments[i + 1]) for i in range(1, len(arguments), 2)]
        return 0 if all(results) else OPEN_METAL
    if len(arguments) == 4 and arguments[0] == "cover":
        return 0 if cover(*arguments[1:]) else OPEN_METAL
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
