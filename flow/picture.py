#!/usr/bin/env python3
# Layout picture for the README

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins, drawn in this order
UNITS = [
    ("other (buffers, clock tree)", r"", 0xB4B4B4),
    ("u_acs_array", r"u_acs_array/", 0x9ECAE1),
    ("u_acs_array/g_p3 (penalty banks)", r"u_acs_array/g_p3\\?\[", 0x08306B),
    ("u_min_search", r"u_min_search/", 0xFD8D3C),
    ("u_traceback", r"u_traceback/", 0x2CA02C),
    ("u_branch_metric", r"u_branch_metric/", 0x9467BD),
    ("u_config", r"u_config/", 0x8C564B),
    ("u_ingress", r"u_ingress/", 0xD62728),
    ("u_metric_store", r"u_metric_store/", 0xE377C2),
    ("u_egress", r"u_egress/", 0xBCBD22),
    ("u_survivor_store", r"u_survivor_store/", 0x17BECF),
]

# Macro roles by instance name
MACRO_ROLES = [
    (r"u_wa_table/", "E_wa table"),
    (r"u_ipd_table/", "E_ipd table"),
    (r"u_metric_store/g_bank\\?\[(\d+)\\?\]", "metric bank {0}"),
    (r"u_survivor_store/g_bank\\?\[(\d+)\\?\]", "survivor bank {0}"),
]

MACRO_FILL = 0xF2F2F2
INK = 0x000000
PIN_INK = 0xC00000

# Sizes in pixels of the finished picture. The stick font advances about
# 0.85 of its size a character.
FONT_PX = 11
TITLE_PX = 13
CHARACTER = 0.85
TICK_PX = 9
PIN_PX = 1.2
SWATCH_PX = 10
LEGEND_COLUMNS = 3

# Cells are grown by a pixel, so that the rows of one unit merge into a region
GROW_PX = 0.6


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the macros, unit regions and ports of a database")
    parser.add_argument("database", help="OpenROAD database, for example build/flow/final.odb")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--title", help="title line, for example 'run p3_banks, commit ae6a8eb'")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD executable")
    return parser.parse_args()


def default_title(database):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    return f"basecaller, {os.path.basename(database)}, commit {commit}"


def dump_database(arguments, dump_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture_dump.tcl")
    environment = dict(os.environ, PICTURE_DB=arguments.database, PICTURE_DUMP=dump_path)
    command = [arguments.openroad, "-no_init", "-threads", "1", "-exit", script]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"picture: OpenROAD failed on {arguments.database}")
    for line in result.stdout.splitlines():
        if line.startswith("picture_dump:"):
            print(line.replace("picture_dump:", "picture: read"))


def read_dump(dump_path):
    layout = {"die": None, "macros": [], "cells": [], "ports": []}
    units = 1000
    with open(dump_path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
                continue
            if fields[0] == "die":
                layout["die"] = db.DBox(*[int(value) / units for value in fields[1:5]])
                continue
            box = db.DBox(*[int(value) / units for value in fields[2:6]])
            layout[fields[0] + "s"].append((fields[1], box))
    if layout["die"] is None or not layout["cells"] or not layout["macros"] or not layout["ports"]:
        sys.exit(f"picture: {dump_path} lacks the die, cells, macros or ports")
    return layout


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = re.match(pattern, name)
        if match:
            return role.format(*match.groups())
    print(f"picture: no role for macro {name}, labelled by its name")
    return name.split("/")[0]


def port_side(box, die):
    distances = {
        "west": box.center().x - die.left,
        "east": die.right - box.center().x,
        "south": box.center().y - die.bottom,
        "north": die.top - box.center().y,
    }
    return min(distances, key=distances.get)


def port_groups(names):
    buses = {}
    for name in names:
        stem = name.split("[")[0]
        buses.setdefault(stem.split("_")[0], set()).add(stem)
    groups = []
    for prefix, stems in sorted(buses.items()):
        if len(stems) > 1:
            groups.append(prefix + "_*")
        else:
            stem = stems.pop()
            bits = [int(name[len(stem) + 1:-1]) for name in names if name.startswith(stem + "[")]
            groups.append(f"{stem}[{max(bits)}:{min(bits)}]" if bits else stem)
    return groups


class Canvas:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, frame_px=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame if frame is not None else fill, frame_px))
        return index

    def width(self, text, height_px=FONT_PX):
        return CHARACTER * len(text) * height_px / self.scale

    def text(self, layer, text, x, y, height_px=FONT_PX, align="left", rotate=False):
        label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = height_px / self.scale
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def render(self, path, frame_box, width):
        height = round(width * frame_box.height() / frame_box.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        # Take the stick font, which has lower case and turns with its text
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()

        # Insert the layers in drawing order, since the last entry of the list is drawn on top
        for index, fill, frame, frame_px in self.layers:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = frame_px
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width, height, 0, 2, 0, frame_box, False)
        return height


def main():
    arguments = parse_arguments()
    title = arguments.title or default_title(arguments.database)
    start = time.time()
    if not os.path.isfile(arguments.database):
        sys.exit(f"picture: no database {arguments.database}")

    # Dump the database
    print(f"picture: reading {arguments.database}")
    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "layout.txt")
        dump_database(arguments, dump_path)
        layout = read_dump(dump_path)
    die = layout["die"]

    # Sort the ports by side
    sides = {}
    for name, box in layout["ports"]:
        sides.setdefault(port_side(box, die), []).append((name, box.center()))
    labels = {side: port_groups([name for name, _ in ports]) for side, ports in sides.items()}

    # Size the frame around the die, with room for the port labels and the legend
    margin_px = TICK_PX + 14 + CHARACTER * FONT_PX * max(
        [len(group) for side in ("west", "east") for group in labels.get(side, [])] + [4])
    scale = (arguments.width - 2 * margin_px) / die.width()
    side_margin = margin_px / scale
    line = 1.4 * FONT_PX / scale
    legend_rows = -(-(len(UNITS) + 1) // LEGEND_COLUMNS)
    gap = (TICK_PX + 5) / scale
    top_margin = gap + line + 1.8 * TITLE_PX / scale
    bottom_margin = gap + line + (legend_rows + 0.8) * line
    frame_box = db.DBox(die.left - side_margin, die.bottom - bottom_margin,
                        die.right + side_margin, die.top + top_margin)
    canvas = Canvas(scale)

    # Colour every cell by its unit
    regions = [db.Region() for _ in UNITS]
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    for name, box in layout["cells"]:
        unit = max(index for index, pattern in enumerate(patterns) if pattern.match(name))
        regions[unit].insert(box.to_itype(canvas.layout.dbu))
    unit_layers = []
    grow = round(GROW_PX / scale / canvas.layout.dbu)
    for (label, _, colour), region in zip(UNITS, regions):
        print(f"picture: {region.count():7d} cells in {label}")
        unit_layers.append(canvas.layer(colour))
        canvas.top.shapes(unit_layers[-1]).insert(region.sized(grow))

    # Outline and label the macros
    macro_layer = canvas.layer(MACRO_FILL, INK, 2)
    ink_layer = canvas.layer(INK)
    for name, box in layout["macros"]:
        canvas.top.shapes(macro_layer).insert(box)
        role = macro_role(name)
        room = box.width() - 6 / scale
        centre = box.center()
        if canvas.width(role) <= room:
            canvas.text(ink_layer, role, centre.x, centre.y, align="center")
        elif " " in role and max(canvas.width(part) for part in role.split(" ", 1)) <= room:
            upper, lower = role.split(" ", 1)
            canvas.text(ink_layer, upper, centre.x, centre.y + line / 2, align="center")
            canvas.text(ink_layer, lower, centre.x, centre.y - line / 2, align="center")
        else:
            # Move a turned label off the frame, because its underscores hang below the centre line
            canvas.text(ink_layer, role, centre.x + 2 / scale, centre.y, align="center", rotate=True)
        print(f"picture: macro {name} as {role}")

    # Mark the ports on the die edge and label each side by port group
    pin_layer = canvas.layer(PIN_INK)
    tick = TICK_PX / scale
    half = PIN_PX / scale / 2
    for side, ports in sorted(sides.items()):
        for name, centre in ports:
            mark = {
                "west": db.DBox(die.left - tick, centre.y - half, die.left, centre.y + half),
                "east": db.DBox(die.right, centre.y - half, die.right + tick, centre.y + half),
                "south": db.DBox(centre.x - half, die.bottom - tick, centre.x + half, die.bottom),
                "north": db.DBox(centre.x - half, die.top, centre.x + half, die.top + tick),
            }[side]
            canvas.top.shapes(pin_layer).insert(mark)
        x = sum(centre.x for _, centre in ports) / len(ports)
        y = sum(centre.y for _, centre in ports) / len(ports)
        groups = labels[side]
        if side in ("west", "east"):
            first = y + (len(groups) - 1) * line / 2
            for row, group in enumerate(groups):
                if side == "west":
                    canvas.text(pin_layer, group, die.left - gap, first - row * line, align="right")
                else:
                    canvas.text(pin_layer, group, die.right + gap, first - row * line, align="left")
        else:
            y = die.top + gap + line / 2 if side == "north" else die.bottom - gap - line / 2
            canvas.text(pin_layer, ", ".join(groups), x, y, align="center")
        print(f"picture: {len(ports)} ports {side}: {', '.join(groups)}")

    # Draw the die outline and the title
    edge = 1 / scale
    for outline in (db.DBox(die.left, die.bottom, die.right, die.bottom + edge),
                    db.DBox(die.left, die.top - edge, die.right, die.top),
                    db.DBox(die.left, die.bottom, die.left + edge, die.top),
                    db.DBox(die.right - edge, die.bottom, die.right, die.top)):
        canvas.top.shapes(ink_layer).insert(outline)
    canvas.text(ink_layer, title, frame_box.left + 4 / scale, frame_box.top - TITLE_PX / scale, TITLE_PX)

    # Draw the legend below the south labels, each column as wide as its longest label
    entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries = entries[1:] + entries[:1] + [("SRAM macro", macro_layer)]
    swatch = SWATCH_PX / scale
    legend_top = die.bottom - gap - 1.8 * line
    x = frame_box.left + 4 / scale
    for column in range(0, len(entries), legend_rows):
        labels_in_column = entries[column:column + legend_rows]
        for row, (label, layer) in enumerate(labels_in_column):
            y = legend_top - row * line
            canvas.top.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            canvas.text(ink_layer, label, x + swatch + 5 / scale, y)
        x += swatch + (5 + 24) / scale + max(canvas.width(label) for label, _ in labels_in_column)
    if x > frame_box.right:
        print(f"picture: legend runs {(x - frame_box.right) * scale:.0f} pixels past the edge")

    # Render the picture
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    height = canvas.render(arguments.output, frame_box, arguments.width)
    size = os.path.getsize(arguments.output)
    print(f"picture: wrote {arguments.output}, {arguments.width} x {height} pixels, "
          f"{size} bytes, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
