"""Hold a level's hand-off views against each other: outlines of GDS, LEF and DEF, pins of LEF, DEF, GDS, Liberty and
netlist, supply taps, and the blocks and macros in the GDS."""

import argparse
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = (189, 4)
TOLERANCE = 0.0005


class Findings:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_text(box):
    return "({:g} {:g}) ({:g} {:g})".format(*box)


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


# LEF abstract: outline, pins with direction, use and shapes by layer, obstructions
def read_lef(path, design):
    text = open(path).read()
    found = re.search(r"^MACRO\s+" + re.escape(design) + r"\b(.*?)^END\s+" + re.escape(design) + r"\b", text, re.S | re.M)
    if not found:
        sys.exit(f"check_views: no MACRO {design} in {path}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (0 - origin[0], 0 - origin[1], float(size.group(1)) - origin[0], float(size.group(2)) - origin[1])
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", port.group(1)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    shapes.append((layer, tuple(float(v) for v in token.group(2).split())))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = []
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", obs.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obstructions.append((layer, tuple(float(v) for v in token.group(2).split())))
    return outline, pins, obstructions


# Outlines of the blocks and macros (CLASS BLOCK) among the LEFs that the DEF reads
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if re.search(r"CLASS\s+BLOCK\b", found.group(2)) and size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# DEF: die area, pins, and the placement of blocks and macros
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = entry.group(1), entry.group(2)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        shapes = []
        for port in re.split(r"\+\s*PORT", body):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers:
                continue
            if not place or place.group(3) != "N":
                sys.exit(f"check_views: pin {name} of {path} has a location or orientation that is not read here")
            x, y = float(place.group(1)), float(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, ((x + float(x1)) / units, (y + float(y1)) / units,
                                       (x + float(x2)) / units, (y + float(y2)) / units)))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry.group(3))
        if place:
            components.append((entry.group(1), entry.group(2), float(place.group(1)) / units,
                               float(place.group(2)) / units, place.group(3)))
    return tuple(die), pins, components


# Liberty: the cell's pins and buses with their directions, bit by bit
def read_liberty(path, design):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?' + re.escape(design) + r'"?\s*\)\s*\{', text)
    if not cell:
        sys.exit(f"check_views: no cell {design} in {path}")
    body = text[cell.end():]
    pins = {}
    for found in re.finditer(r'\b(pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)', body):
        kind, name, head = found.groups()
        if kind == "pg_pin":
            pins[name] = "supply"
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        if direction:
            pins[name] = direction.group(1)
    return pins


# Verilog netlist: the level's module ports, bit by bit
def read_netlist(path, design):
    text = open(path).read()
    module = re.search(r"^module\s+" + re.escape(design) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_views: no module {design} in {path}")
    pins = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        direction, msb, lsb, names = found.groups()
        for name in (n.strip() for n in names.split(",")):
            if msb is None:
                pins[name] = direction
            else:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    pins[f"{name}[{bit}]"] = direction
    return pins


def read_layer_map(path):
    labels = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[1].endswith("/PIN") and fields[0] == "NAME":
            labels[(int(fields[2]), int(fields[3]))] = fields[1][:-4]
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map, for the pin labels")
    parser.add_argument("--stream", required=True, help="the GDS merge's arguments, for the LEFs that the DEF was read with")
    parser.add_argument("--tap-edges", nargs="*", default=[], help="edges that every supply pin must touch")
    args = parser.parse_args()
    findings = Findings()
    design = args.design

    lef_outline, lef_pins, obstructions = read_lef(args.lef, design)
    die, def_pins, components = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"check_views: no cell {design} in {args.gds}")
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    boundary_box = None
    if boundary is not None and not top.shapes(boundary).is_empty():
        box = db.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu)
        boundary_box = (box.left, box.bottom, box.right, box.top)

    # Outlines
    findings.check("outline/def", same_box(die, lef_outline), f"DEF die area {box_text(die)}, LEF {box_text(lef_outline)}")
    findings.check("outline/gds", boundary_box is not None and same_box(boundary_box, lef_outline),
                   f"GDS boundary {box_text(boundary_box) if boundary_box else 'missing'}, LEF {box_text(lef_outline)}")

    # Everything drawn lies inside the outline: the GDS, and the LEF's pins and obstructions
    drawn = top.dbbox()
    drawn_box = (drawn.left, drawn.bottom, drawn.right, drawn.top)
    inside = (drawn_box[0] >= lef_outline[0] - TOLERANCE and drawn_box[1] >= lef_outline[1] - TOLERANCE
              and drawn_box[2] <= lef_outline[2] + TOLERANCE and drawn_box[3] <= lef_outline[3] + TOLERANCE)
    outside_layers = []
    if not inside:
        outline = db.DBox(*lef_outline)
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if not extent.empty() and not (outline.contains(extent.p1) and outline.contains(extent.p2)):
                outside_layers.append(f"{layout.get_info(index)} {box_text((extent.left, extent.bottom, extent.right, extent.top))}")
    findings.check("extent/gds", inside, f"drawn {box_text(drawn_box)}" +
                   (f", outside the outline on {'; '.join(outside_layers)}" if outside_layers else ""))
    lef_shapes = obstructions + [shape for pin in lef_pins.values() for shape in pin["shapes"]]
    lef_outside = [f"{layer} {box_text(rect)}" for layer, rect in lef_shapes
                   if rect[0] < lef_outline[0] - TOLERANCE or rect[1] < lef_outline[1] - TOLERANCE
                   or rect[2] > lef_outline[2] + TOLERANCE or rect[3] > lef_outline[3] + TOLERANCE]
    findings.check("extent/lef", not lef_outside, f"{len(lef_outside)} LEF shapes outside the outline" +
                   (f", such as {'; '.join(lef_outside[:3])}" if lef_outside else ""))

    # Signal pins: names and directions in LEF, DEF, Liberty and netlist
    signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    netlist = read_netlist(args.netlist, design)
    for name, other in (("def", def_signals), ("netlist", set(netlist))):
        findings.check(f"pins/{name}", other == signals,
                       f"{len(signals)} LEF pins, {len(other)} {name} pins; only in LEF: {sorted(signals - other)[:5]}, "
                       f"only in {name}: {sorted(other - signals)[:5]}")
    wrong = [name for name in signals & set(netlist) if lef_pins[name]["direction"] != netlist[name]]
    wrong += [name for name in signals & def_signals if lef_pins[name]["direction"] != def_pins[name]["direction"]]
    findings.check("directions/netlist-def", not wrong, f"{len(wrong)} pins differ in direction from the LEF" +
                   (f", such as {sorted(wrong)[:5]}" if wrong else ""))
    for path in args.lib:
        lib_pins = read_liberty(path, design)
        lib_signals = {name for name, kind in lib_pins.items() if kind != "supply"}
        wrong = [name for name in signals & lib_signals if lef_pins[name]["direction"] != lib_pins[name]]
        findings.check(f"pins/{path.rsplit('/', 1)[-1]}", lib_signals == signals and not wrong,
                       f"{len(lib_signals)} Liberty pins, {len(wrong)} of another direction; only in LEF: "
                       f"{sorted(signals - lib_signals)[:5]}, only in Liberty: {sorted(lib_signals - signals)[:5]}")

    # Pin layers and shapes: LEF against DEF, and the GDS labels on the pin layers
    def rounded(shapes):
        return sorted((layer, tuple(round(v, 4) for v in rect)) for layer, rect in shapes)

    moved = [name for name in signals & def_signals
             if rounded(lef_pins[name]["shapes"]) != rounded(def_pins[name]["shapes"])]
    findings.check("layers/def", not moved, f"{len(moved)} pins differ in layer or shape between LEF and DEF" +
                   (f", such as {sorted(moved)[:5]}" if moved else ""))
    label_layers = read_layer_map(args.map)
    labels = {}
    for (layer, datatype), name in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.dtext.trans.disp
                labels.setdefault(shape.text_string, []).append((name, point.x, point.y))
    unlabelled = []
    for name, pin in lef_pins.items():
        for layer, rect in pin["shapes"]:
            if not any(label_layer == layer and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
                       and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                       for label_layer, x, y in labels.get(name, [])):
                unlabelled.append(f"{name} on {layer}")
    findings.check("layers/gds", not unlabelled, f"{len(unlabelled)} LEF pin shapes have no GDS label of their name "
                   f"and layer" + (f", such as {unlabelled[:5]}" if unlabelled else ""))

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        ok = pin is not None and pin["use"] == use and pin["shapes"]
        text = f"{net}: USE {pin['use'] if pin else 'missing'}, {len(pin['shapes']) if pin else 0} shapes"
        if ok and args.tap_edges:
            edges = {"bottom": lambda r: abs(r[1] - lef_outline[1]) <= TOLERANCE,
                     "top": lambda r: abs(r[3] - lef_outline[3]) <= TOLERANCE,
                     "left": lambda r: abs(r[0] - lef_outline[0]) <= TOLERANCE,
                     "right": lambda r: abs(r[2] - lef_outline[2]) <= TOLERANCE}
            sides = {edge: sum(1 for _, rect in pin["shapes"] if edges[edge](rect)) for edge in args.tap_edges}
            off_edge = [rect for _, rect in pin["shapes"] if not any(edges[edge](rect) for edge in args.tap_edges)]
            ok = not off_edge and all(sides.values())
            text += ", " + ", ".join(f"{count} on the {edge} edge" for edge, count in sides.items())
            text += f", {len(off_edge)} elsewhere; layers {sorted({layer for layer, _ in pin['shapes']})}"
        findings.check(f"supply/{net}", ok, text)

    # Blocks and macros: each placed instance in the GDS, with its boundary where the DEF puts its outline
    stream = open(args.stream).read().split("\n")
    lefs = stream[stream.index("--lef") + 1:]
    lefs = lefs[:next((index for index, line in enumerate(lefs) if line.startswith("--")), len(lefs))]
    sizes = lef_sizes(lefs)
    placed = [entry for entry in components if entry[1] in sizes]
    instances = {}
    for inst in top.each_inst():
        if inst.cell.name in sizes:
            instances.setdefault(inst.cell.name, []).append(inst)
    for master in sorted({entry[1] for entry in placed}):
        wanted = sorted(entry for entry in placed if entry[1] == master)
        have = instances.get(master, [])
        cell = layout.cell(master)
        empty = cell is None or cell.is_empty()
        boxes = []
        width, height = sizes[master]
        for _, _, x, y, orientation in wanted:
            rotated = orientation in ("E", "W", "FE", "FW")
            boxes.append((x, y, x + (height if rotated else width), y + (width if rotated else height)))
        gds_boxes = []
        if cell is not None:
            index = layout.find_layer(*BOUNDARY_LAYER)
            local = db.Region(cell.shapes(index)).bbox() if index is not None else db.Box()
            if local.empty():
                local = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
            for inst in have:
                box = local.to_dtype(layout.dbu).transformed(inst.dcplx_trans)
                gds_boxes.append((box.left, box.bottom, box.right, box.top))
        missing = [box for box in boxes if not any(same_box(box, other) for other in gds_boxes)]
        findings.check(f"instances/{master}", not empty and len(have) == len(wanted) and not missing,
                       f"{len(wanted)} placed in the DEF, {len(have)} in the GDS" + (", no layout" if empty else "")
                       + (f", {len(missing)} not at their DEF outline, such as {box_text(missing[0])}" if missing else ""))

    print(f"views {design}: {findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
