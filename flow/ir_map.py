#!/usr/bin/env python3
# Static IR drop of both levels from a whole sign-off run: the IR document's tables and the top's drop maps
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

# Requirement: 2% per rail at 1.25 times the heavier workload. Static drop scales with the load.
TOTAL_LIMIT_PCT = 2.0
LOAD_MARGIN = 1.25

WORKLOAD_NAMES = {"func": "functional", "shift": "shift"}
MAP_WIDTH = 600


class InputError(Exception):
    pass


def fail_input(message):
    raise InputError(message)


def open_input(path):
    if not os.path.isfile(path):
        fail_input(f"{path}: missing")
    return open(path, newline="")


def parse_number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail_input(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail_input(f"{path}:{line}: '{text}' is not a finite number")
    return value


# Sign-off outputs

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_voltages(path):
    names, x, y, volts = [], [], [], []
    with open_input(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            fail_input(f"{path}:1: header {header} is not {VOLTAGE_HEADER}")
        for line, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail_input(f"{path}:{line}: {len(row)} fields, not 6")
            names.append(row[0])
            x.append(parse_number(row[3], path, line))
            y.append(parse_number(row[4], path, line))
            volts.append(parse_number(row[5], path, line))
    if not names:
        fail_input(f"{path}: no voltages")
    return names, numpy.array(x), numpy.array(y), numpy.array(volts)


def read_currents(path):
    layers, x0, y0, x1, y1, amps = [], [], [], [], [], []
    with open_input(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            fail_input(f"{path}:1: header {header} is not {CURRENT_HEADER}")
        for line, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail_input(f"{path}:{line}: {len(row)} fields, not 7")
            layers.append((row[0], row[3]))
            x0.append(parse_number(row[1], path, line))
            y0.append(parse_number(row[2], path, line))
            x1.append(parse_number(row[4], path, line))
            y1.append(parse_number(row[5], path, line))
            amps.append(parse_number(row[6], path, line))
    if not amps:
        fail_input(f"{path}: no segments")
    return {"layer0": numpy.array([pair[0] for pair in layers]), "layer1": numpy.array([pair[1] for pair in layers]),
            "x0": numpy.array(x0), "y0": numpy.array(y0), "x1": numpy.array(x1), "y1": numpy.array(y1),
            "amps": numpy.array(amps)}


def read_supply_volts(path):
    with open_input(path) as stream:
        for line in stream:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return parse_number(match.group(1), path, 0)
    fail_input(f"{path}: no 'Supply voltage' line")


def read_report(path):
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail_input(f"{path}: {error}")
    figures = report.get("figures") or {}
    if "power_mw" not in figures:
        fail_input(f"{path}: no power_mw figure")
    return report


def read_instance_power(path):
    total = 0.0
    with open_input(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if not header or "total_w" not in header:
            fail_input(f"{path}:1: no total_w column")
        column = header.index("total_w")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(header):
                fail_input(f"{path}:{line}: {len(row)} fields, not {len(header)}")
            total += parse_number(row[column], path, line)
    return total


# Layout: die, blocks, macros and supply pins from the run's DEF

ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


def read_def(path):
    """Die, units, placed components and supply pins, up to the end of the PINS section."""
    layout = {"components": [], "pins": []}
    section = None
    statement = ""
    with open_input(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    layout["die"] = numbers[:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                continue
            if text.startswith("END "):
                if section == "pins":
                    break
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 statement)
                if match:
                    layout["components"].append((match.group(1), match.group(2), float(match.group(3)),
                                                 float(match.group(4)), match.group(5)))
            else:
                layout["pins"].append(statement)
            statement = ""
    for key in ("dbu", "die"):
        if key not in layout:
            fail_input(f"{path}: no {'UNITS' if key == 'dbu' else 'DIEAREA'} line")
    scale = layout["dbu"]
    layout["die"] = [value / scale for value in layout["die"]]
    layout["components"] = [(name, cell, x / scale, y / scale, orient)
                            for name, cell, x, y, orient in layout["components"]]
    layout["supplies"] = supply_pins(layout["pins"], scale, path)
    return layout


def supply_pins(statements, scale, path):
    """Pin shapes of every power and ground net: {net: {"use": ..., "layer": ..., "boxes": [...]}}"""
    supplies = {}
    for statement in statements:
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)", statement)
        if not use:
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
        entry = supplies.setdefault(net, {"use": use.group(1), "layers": set(), "boxes": []})
        ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        for port in ports:
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                fail_input(f"{path}: a pin of {net} has a polygon or via shape, which this script does not read")
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not shapes or not place:
                fail_input(f"{path}: a pin of {net} has no placed rectangle")
            origin_x, origin_y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, *corners in shapes:
                xa, ya, xb, yb = (float(value) for value in corners)
                turned = [ORIENT[orient](xa, ya), ORIENT[orient](xb, yb)]
                xs = sorted(point[0] + origin_x for point in turned)
                ys = sorted(point[1] + origin_y for point in turned)
                entry["layers"].add(layer)
                entry["boxes"].append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    for net, entry in supplies.items():
        if len(entry["layers"]) != 1:
            fail_input(f"{path}: pins of {net} lie on {sorted(entry['layers'])}; one layer is expected")
        entry["layer"] = entry["layers"].pop()
    if not supplies:
        fail_input(f"{path}: no power or ground pin")
    return supplies


def lef_size(path, macro):
    with open_input(path) as stream:
        text = stream.read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail_input(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def footprints(layout, sizes):
    """Placed outlines of the components whose cell has a known size: {name: (cell, x0, y0, x1, y1)}"""
    placed = {}
    for name, cell, x, y, orient in layout["components"]:
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name] = (cell, x, y, x + width, y + height)
    return placed


# One level in one workload

class LevelRun:
    def __init__(self, folder, level, workload):
        self.folder = folder
        self.level = level
        self.workload = workload
        self.report = read_report(os.path.join(folder, "report.json"))
        self.power_mw = self.report["figures"]["power_mw"]
        self.layout = read_def(os.path.join(folder, "layout", "final.def"))
        self.supplies = self.layout["supplies"]
        power_nets = [net for net, entry in self.supplies.items() if entry["use"] == "POWER"]
        if len(power_nets) != 1:
            fail_input(f"{folder}: {len(power_nets)} power nets; this script reads one")
        self.volts = read_supply_volts(os.path.join(folder, "ir", power_nets[0] + ".log"))
        self.taps = {}
        self.nets = {}
        for net, entry in sorted(self.supplies.items()):
            names, x, y, volts = read_voltages(os.path.join(folder, "ir", net + ".voltage.csv"))
            drop = (self.volts - volts) if entry["use"] == "POWER" else volts
            self.nets[net] = {"names": names, "x": x, "y": y, "drop": drop}

    def own_power_mw(self):
        return 1e3 * read_instance_power(os.path.join(self.folder, "power", "instances.tsv"))

    def percent(self, volts):
        return 100.0 * volts / self.volts

    def worst(self, net, preferred=()):
        """Worst node of a net. Within the file's 1 uV resolution, a terminal of a preferred instance wins a tie."""
        data = self.nets[net]
        worst = data["drop"].max()
        tied = numpy.nonzero(data["drop"] >= worst - 0.5e-6)[0]
        chosen = next((index for index in tied if data["names"][index] in preferred), tied[0])
        return {"drop": data["drop"][chosen], "name": data["names"][chosen],
                "x": data["x"][chosen], "y": data["y"][chosen]}

    def terminal_drop(self, net, instance):
        data = self.nets[net]
        drops = [data["drop"][index] for index, name in enumerate(data["names"]) if name == instance]
        return max(drops) if drops else None

    def tap_currents(self, net):
        if net not in self.taps:
            self.taps[net] = self.read_taps(net)
        return self.taps[net]

    def read_taps(self, net):
        """Current of each pin shape: the segments with one end on the pin's layer inside the shape, the other not.

        The file gives magnitudes. The pins are the net's only sources, so every such segment carries current away
        from the pin (power) or into it (ground), and the magnitudes add."""
        segments = read_currents(os.path.join(self.folder, "ir", net + ".current.csv"))
        entry = self.supplies[net]
        taps = []
        for layer, x0, y0, x1, y1 in entry["boxes"]:
            def inside(end):
                return ((segments["layer" + end] == layer)
                        & (segments["x" + end] >= x0 - 1e-6) & (segments["x" + end] <= x1 + 1e-6)
                        & (segments["y" + end] >= y0 - 1e-6) & (segments["y" + end] <= y1 + 1e-6))
            start, end = inside("0"), inside("1")
            crossing = start != end
            if not (start | end).any():
                fail_input(f"{self.folder}: no grid node of {net} inside its pin at ({x0}, {y0})")
            taps.append({"x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "amps": segments["amps"][crossing].sum()})
        total = sum(tap["amps"] for tap in taps)
        expected = self.power_mw * 1e-3 / self.volts
        if abs(total - expected) > 0.01 * expected:
            fail_input(f"{self.folder}: the pins of {net} carry {total * 1e3:.3f} mA in all, but "
                       f"{self.power_mw:.2f} mW at {self.volts} V needs {expected * 1e3:.3f} mA")
        return taps


# Places

def compass(layout, box):
    die = layout["die"]
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    north = "north" if centre_y > (die[1] + die[3]) / 2 else "south"
    east = "east" if centre_x > (die[0] + die[2]) / 2 else "west"
    return f"{north}-{east}"


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def side(box, node):
    if node["y"] < box[1]:
        return "south of"
    if node["y"] > box[3]:
        return "north of"
    return "west of" if node["x"] < box[0] else "east of"


def plain_name(name):
    return name.replace("\\", "")


def describe_top(run, net, node, blocks, macros, taps):
    layout = run.layout
    if node["name"] in blocks:
        where = f"the supply pins of {node['name']} ({compass(layout, blocks[node['name']][1:])} slice)"
    else:
        name, box = min(((name, entry[1:]) for name, entry in blocks.items()),
                        key=lambda item: box_distance(item[1], node["x"], node["y"]))
        distance = box_distance(box, node["x"], node["y"])
        if distance <= 40:
            where = f"{distance:.0f} um {side(box, node)} {name} ({compass(layout, box)} slice)"
        else:
            macro, macro_box = min(((name, entry[1:]) for name, entry in macros.items()),
                                   key=lambda item: box_distance(item[1], node["x"], node["y"]))
            where = f"{box_distance(macro_box, node['x'], node['y']):.0f} um from {plain_name(macro)}"
    tap = min(taps, key=lambda tap: math.hypot(tap["x"] - node["x"], tap["y"] - node["y"]))
    reach = math.hypot(tap["x"] - node["x"], tap["y"] - node["y"])
    return f"{where}, {reach:.0f} um from the nearest {net} tap"


def describe_block(run, node):
    """Distance from the edge that the level's supply pins lie on"""
    die = run.layout["die"]
    pins = [((box[1] + box[3]) / 2, (box[2] + box[4]) / 2) for entry in run.supplies.values() for box in entry["boxes"]]
    edges = {"west": lambda x, y: x - die[0], "east": lambda x, y: die[2] - x,
             "south": lambda x, y: y - die[1], "north": lambda x, y: die[3] - y}
    opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}
    fed = min(edges, key=lambda edge: sum(edges[edge](x, y) for x, y in pins))
    across = edges[fed](node["x"], node["y"])
    if edges[opposite[fed]](node["x"], node["y"]) <= 20:
        return f"at the far edge, {across:.0f} um from the fed ({fed}) edge"
    return f"{across:.0f} um from the fed ({fed}) edge"


# Drawing

FONT = {
    "A": ".###. #...# #...# ##### #...# #...# #...#", "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.", "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####", "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####", "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.", "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#", "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#", "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.", "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#", "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".###. #...# #.... .###. ....# #...# .###.", "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.", "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.", "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..", "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####", "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.", "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.", "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#", "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.", "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#", "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....", "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.", "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..", "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ...#. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....", ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##", "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....", "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...", ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....", "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
}
TEXT_SCALE = 2
TEXT_ADVANCE = 6 * TEXT_SCALE
TEXT_HEIGHT = 9 * TEXT_SCALE


def draw_text(image, x, y, text, colour):
    for character in text:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top, left = y + row * TEXT_SCALE, x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        x += TEXT_ADVANCE


def text_width(text):
    return len(text) * TEXT_ADVANCE - TEXT_SCALE


def draw_box(image, left, top, right, bottom, colour, fill=None):
    if fill is not None:
        image[top:bottom + 1, left:right + 1] = fill
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


# Blue at no drop to red at the top of the scale
RAMP = numpy.array([[30, 40, 150], [30, 140, 230], [60, 190, 90], [250, 210, 40], [210, 30, 30]], dtype=float)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return (RAMP[lower] * (1 - weight) + RAMP[lower + 1] * weight).astype(numpy.uint8)


def scale_top(value):
    """A round scale end at or above value, and its tick step"""
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50):
        top = step * math.ceil(value / step - 1e-9)
        if top / step <= 8:
            return max(top, step), step
    fail_input(f"drop of {value} mV is out of the map's scale")


def drop_raster(layout, data, covered, width, height):
    """Worst drop in mV in each pixel. A pixel without a node takes its neighbours' mean, but blocks and macros,
    which hold no node of this level, stay empty."""
    die = layout["die"]
    um_per_pixel = (die[2] - die[0]) / width
    columns = numpy.clip(((data["x"] - die[0]) / um_per_pixel).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - data["y"]) / um_per_pixel).astype(int), 0, height - 1)
    raster = numpy.full(height * width, -1.0)
    numpy.maximum.at(raster, rows * width + columns, data["drop"] * 1e3)
    raster = raster.reshape(height, width)

    outside = numpy.zeros((height, width), dtype=bool)
    for _, x0, y0, x1, y1 in covered:
        outside[int((die[3] - y1) / um_per_pixel):int(math.ceil((die[3] - y0) / um_per_pixel)),
                int((x0 - die[0]) / um_per_pixel):int(math.ceil((x1 - die[0]) / um_per_pixel))] = True
    raster[outside] = -1.0
    for _ in range(width):
        empty = (raster < 0) & ~outside
        if not empty.any():
            break
        known = numpy.where(raster >= 0, raster, 0.0)
        weight = (raster >= 0).astype(float)
        total = numpy.zeros_like(known)
        count = numpy.zeros_like(known)
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            total += numpy.roll(numpy.roll(known, shift_row, 0), shift_column, 1)
            count += numpy.roll(numpy.roll(weight, shift_row, 0), shift_column, 1)
        grow = empty & (count > 0)
        raster[grow] = total[grow] / count[grow]
    return raster, outside, um_per_pixel


def draw_map(top_runs, workload, run_name, gds_hash, top_share_pct, path):
    run = top_runs[workload]
    layout = run.layout
    die = layout["die"]
    height = int(round(MAP_WIDTH * (die[3] - die[1]) / (die[2] - die[0])))
    margin = 20
    panel_height = TEXT_HEIGHT + 8 + height + 16
    legend_height = 96 + 2 * TEXT_HEIGHT + 10
    image_width = MAP_WIDTH + 2 * margin
    image = numpy.full((TEXT_HEIGHT + 16 + 2 * panel_height + legend_height, image_width, 3), 255, dtype=numpy.uint8)
    black, grey, light_grey, white = (0, 0, 0), (200, 200, 200), (232, 232, 232), (255, 255, 255)

    nets = sorted(run.nets)
    largest = max(run.nets[net]["drop"].max() for net in nets) * 1e3
    scale_end, step = scale_top(largest)
    draw_text(image, margin, 6, f"ldpc_dec static IR drop, {WORKLOAD_NAMES.get(workload, workload)} workload", black)

    for panel, net in enumerate(nets):
        origin_y = TEXT_HEIGHT + 16 + panel * panel_height
        data = run.nets[net]
        worst = run.worst(net, preferred=run.blocks)
        draw_text(image, margin, origin_y,
                  f"{net}: worst {worst['drop'] * 1e3:.2f} mV ({run.percent(worst['drop']):.2f}%)", black)
        top = origin_y + TEXT_HEIGHT + 8
        raster, outside, um_per_pixel = drop_raster(layout, data, list(run.blocks.values()) + list(run.macros.values()),
                                                    MAP_WIDTH, height)
        tile = colours(raster / scale_end)
        tile[outside] = light_grey
        image[top:top + height, margin:margin + MAP_WIDTH] = tile

        def pixel(x, y):
            return (margin + int((x - die[0]) / um_per_pixel), top + int((die[3] - y) / um_per_pixel))

        for name, (_, x0, y0, x1, y1) in run.macros.items():
            left, upper = pixel(x0, y1)
            right, lower = pixel(x1, y0)
            draw_box(image, left, upper, min(right, margin + MAP_WIDTH - 1), min(lower, top + height - 1), (60, 60, 60))
        for name, (_, x0, y0, x1, y1) in run.blocks.items():
            left, upper = pixel(x0, y1)
            right, lower = pixel(x1, y0)
            right, lower = min(right, margin + MAP_WIDTH - 1), min(lower, top + height - 1)
            draw_box(image, left, upper, right, lower, (90, 90, 90), fill=grey)
            centre_x, centre_y = (left + right) // 2, (upper + lower) // 2
            label = plain_name(name)
            draw_text(image, centre_x - text_width(label) // 2, centre_y - TEXT_HEIGHT, label, black)
            pins = run.terminal_drop(net, name)
            if pins is not None:
                label = f"pins {pins * 1e3:.1f} mV"
                draw_text(image, centre_x - text_width(label) // 2, centre_y + 4, label, black)
        for layer, x0, y0, x1, y1 in run.supplies[net]["boxes"]:
            centre_x, centre_y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
            centre_y = min(max(centre_y, top + 4), top + height - 5)
            draw_box(image, centre_x - 5, centre_y - 4, centre_x + 5, centre_y + 4, white, fill=black)
        centre_x, centre_y = pixel(worst["x"], worst["y"])
        for radius, colour in ((7, black), (6, white), (5, white), (4, black)):
            angles = numpy.linspace(0, 2 * math.pi, 64)
            ring_x = numpy.clip((centre_x + radius * numpy.cos(angles)).astype(int), 0, image_width - 1)
            ring_y = numpy.clip((centre_y + radius * numpy.sin(angles)).astype(int), 0, image.shape[0] - 1)
            image[ring_y, ring_x] = colour
        draw_box(image, margin - 1, top - 1, margin + MAP_WIDTH, top + height, black)

    # Legend
    top = TEXT_HEIGHT + 16 + 2 * panel_height + TEXT_HEIGHT + 6
    bar_left, bar_width, bar_height = margin, 400, 14
    ramp = colours(numpy.linspace(0, 1, bar_width))
    image[top:top + bar_height, bar_left:bar_left + bar_width] = ramp[None, :, :]
    draw_box(image, bar_left - 1, top - 1, bar_left + bar_width, top + bar_height, black)
    for index in range(int(round(scale_end / step)) + 1):
        value = index * step
        x = bar_left + int(round(value / scale_end * (bar_width - 1)))
        image[top + bar_height:top + bar_height + 5, x] = black
        label = f"{value:g}"
        draw_text(image, x - text_width(label) // 2, top + bar_height + 7, label, black)
    draw_text(image, bar_left + bar_width + 24, top + bar_height + 7, "mV", black)
    share_mv = top_share_pct / 100 * run.volts * 1e3
    if share_mv <= scale_end:
        x = bar_left + int(round(share_mv / scale_end * (bar_width - 1)))
        image[top - 4:top + bar_height + 4, x - 1:x + 2] = black
        label = f"top share {top_share_pct:g}%"
        draw_text(image, min(x - text_width(label) // 2, bar_left + bar_width - text_width(label)),
                  top - TEXT_HEIGHT - 6, label, black)
    draw_text(image, margin, top + bar_height + 7 + TEXT_HEIGHT + 6,
              f"run {run_name}, GDS {gds_hash}, flow/ir_map.py", black)
    draw_text(image, margin, top + bar_height + 7 + 2 * TEXT_HEIGHT + 10, "squares: taps, ring: worst node", black)
    draw_text(image, margin, top + bar_height + 7 + 3 * TEXT_HEIGHT + 14, "grey: slices and SRAMs, no node", black)
    write_png(path, image, {"Software": "flow/ir_map.py", "Source": f"sign-off run {run_name}, GDS {gds_hash}"})


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    body = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        body += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    body += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(body)


# Tables

def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="folder that holds LEVEL-WORKLOAD/ of a whole sign-off run")
    parser.add_argument("--run", help="run name printed on the maps (default: the folder's name after signoff-)")
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--block", default="cn_slice")
    parser.add_argument("--workloads", nargs="+", default=["func", "shift"])
    parser.add_argument("--limits", default="signoff", help="folder of the levels' .limits.toml files")
    parser.add_argument("--macro-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                            "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef"))
    parser.add_argument("--images", help="folder for the maps, ldpc_dec_ir_WORKLOAD.png")
    parser.add_argument("--table", help="file for the tables as well as standard output")
    arguments = parser.parse_args()

    for level in (arguments.top, arguments.block):
        for workload in arguments.workloads:
            folder = os.path.join(arguments.signoff, f"{level}-{workload}")
            if not os.path.isdir(folder):
                fail_input(f"{folder}: missing")

    # A figure names its run: a folder such as signoff-r013 gives r013, and the build's own folder gives none
    run_name = arguments.run or re.sub(r"^signoff-", "", os.path.basename(os.path.abspath(arguments.signoff)))
    if run_name == "signoff":
        fail_input(f"{arguments.signoff}: the folder's name holds no run name; give one with --run")
    shares = {}
    for level in (arguments.top, arguments.block):
        path = os.path.join(arguments.limits, level + ".limits.toml")
        with open_input(path) as stream:
            try:
                limits = tomllib.loads(stream.read())
            except tomllib.TOMLDecodeError as error:
                fail_input(f"{path}: {error}")
        if "ir_drop_pct" not in limits.get("limits", {}):
            fail_input(f"{path}: no [limits] ir_drop_pct")
        shares[level] = limits["limits"]["ir_drop_pct"]

    runs = {}
    for level in (arguments.top, arguments.block):
        for workload in arguments.workloads:
            runs[level, workload] = LevelRun(os.path.join(arguments.signoff, f"{level}-{workload}"), level, workload)

    # Block and macro outlines of each level
    for (level, workload), run in runs.items():
        block_die = runs[arguments.block, workload].layout["die"]
        sizes = {arguments.block: (block_die[2] - block_die[0], block_die[3] - block_die[1])}
        for cell in {component[1] for component in run.layout["components"]}:
            lef = os.path.join(arguments.macro_lef, cell + ".lef")
            if os.path.isfile(lef):
                sizes[cell] = lef_size(lef, cell)
        placed = footprints(run.layout, sizes)
        run.blocks = {name: entry for name, entry in placed.items() if entry[0] == arguments.block}
        run.macros = {name: entry for name, entry in placed.items() if entry[0] != arguments.block}
        if level == arguments.top and not run.blocks:
            fail_input(f"{run.folder}: no instance of {arguments.block} in the layout")

    heavier = max(arguments.workloads, key=lambda workload: runs[arguments.top, workload].power_mw)
    gds_hash = (runs[arguments.top, heavier].report.get("inputs") or {}).get(
        f"build/flow/{arguments.top}/final.gds", "unknown")[:8]
    output = [f".. Tables written by flow/ir_map.py from {os.path.abspath(arguments.signoff)} "
              f"(run {run_name}, top GDS {gds_hash})\n"]
    misses = 0
    for workload in arguments.workloads:
        top = runs[arguments.top, workload]
        block = runs[arguments.block, workload]
        name = WORKLOAD_NAMES.get(workload, workload)

        # Power of each level
        own_mw = top.own_power_mw()
        count = len(top.blocks)
        if abs(own_mw + count * block.power_mw - top.power_mw) > 0.001 * top.power_mw:
            fail_input(f"{top.folder}: the top's own {own_mw:.3f} mW and {count} x {block.power_mw:.3f} mW "
                       f"do not make its {top.power_mw:.3f} mW")
        rows = [["top level alone", f"{own_mw:.2f}"]]
        rows += [[f"{plain_name(instance)} ({compass(top.layout, entry[1:])})", f"{block.power_mw:.2f}"]
                 for instance, entry in sorted(top.blocks.items())]
        rows.append(["total", f"{top.power_mw:.2f}"])
        output.append(list_table(f"Power, {name} workload", ["level", "power (mW)"], rows))

        # Taps
        rows = []
        total = {}
        for net in sorted(top.supplies):
            taps = top.tap_currents(net)
            total[net] = sum(tap["amps"] for tap in taps)
            for tap in sorted(taps, key=lambda tap: (tap["y"], tap["x"])):
                edge = "north" if tap["y"] > (top.layout["die"][1] + top.layout["die"][3]) / 2 else "south"
                rows.append([net, edge, f"{tap['x']:.0f}", f"{tap['amps'] * 1e3:.2f}",
                             f"{100 * tap['amps'] / total[net]:.0f}"])
            rows.append([net, "all", "", f"{total[net] * 1e3:.2f}", "100"])
        output.append(list_table(f"Tap currents, {name} workload",
                                 ["net", "edge", "x (um)", "current (mA)", "share (%)"], rows))

        # Worst drop of each net and level
        rows = []
        worst = {}
        for run, share in ((top, shares[arguments.top]), (block, shares[arguments.block])):
            for net in sorted(run.supplies):
                node = run.worst(net, preferred=run.blocks if run is top else ())
                worst[run.level, net] = node
                taps = top.tap_currents(net) if run is top else None
                place = describe_top(run, net, node, run.blocks, run.macros, taps) if run is top else \
                    describe_block(run, node)
                rows.append([run.level, net, f"{node['drop'] * 1e3:.2f}", f"{run.percent(node['drop']):.2f}",
                             f"{share:g}", "met" if run.percent(node["drop"]) <= share else "missed",
                             f"({node['x']:.0f}, {node['y']:.0f}) {place}"])
        output.append(list_table(f"Worst static drop, {name} workload",
                                 ["level", "net", "drop (mV)", "drop (%)", "share (%)", "result", "worst node (um)"],
                                 rows, widths=[10, 6, 8, 8, 8, 8, 52]))

        # Both levels together
        rows = []
        for net in sorted(top.supplies):
            top_pct = top.percent(worst[arguments.top, net]["drop"])
            block_pct = block.percent(worst[arguments.block, net]["drop"])
            scaled = LOAD_MARGIN * (top_pct + block_pct)
            met = scaled <= TOTAL_LIMIT_PCT
            misses += not met
            rows.append([net, f"{top_pct:.2f}", f"{block_pct:.2f}", f"{top_pct + block_pct:.2f}",
                         f"{scaled:.2f}", f"{TOTAL_LIMIT_PCT:g}", "met" if met else "missed"])
        output.append(list_table(f"Both levels, {name} workload" + (" (the heavier load)" if workload == heavier else ""),
                                 ["net", "top (%)", "slice (%)", "sum (%)", f"sum x {LOAD_MARGIN:g} (%)",
                                  "limit (%)", "result"], rows))

        if arguments.images:
            draw_map({workload: top}, workload, run_name, gds_hash, shares[arguments.top],
                     os.path.join(arguments.images, f"{arguments.top}_ir_{workload}.png"))

    text = "\n".join(output)
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write(text)
    if misses:
        print(f"ir_map: {misses} rail sums over the {TOTAL_LIMIT_PCT:g}% limit at {LOAD_MARGIN:g} times the load",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(2)
