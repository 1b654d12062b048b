"""Small picture of the final layout: SRAMs, placement density and the core_clk trunk."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TRUNK_NETS = ["core_clk_root_net", "core_clk_*_spine_net", "core_clk_branch_*_net", "core_clk_repeater_*_net"]
TRUNK_CELLS = ["core_clk_root", "core_clk_*_spine", "core_clk_branch_*", "core_clk_repeater_*"]
TAP_CELLS = ["core_clk_tap_*"]
LEFT_OUT = ("tapvpwrvgnd", "fill_", "decap_")
BIN = 10.0
LEVELS = (0.05, 0.25, 0.45, 0.6)

# Layers in drawing order, bottom first, with their colours and legend entries
LAYERS = {"density0": (0xdce6f2, "density 0.05-0.25"), "density1": (0xaabfdc, "0.25-0.45"),
          "density2": (0x6f90c0, "0.45-0.6"), "density3": (0x3b5f99, "over 0.6"), "macro": (0xf0b950, "SRAM"),
          "outline": (0x404040, ""), "core": (0x999999, ""), "text": (0x000000, ""),
          "trunk": (0xff1030, "core_clk trunk"), "trunk_cell": (0xb0001c, "trunk cell"), "tap": (0x00b050, "clock tap")}


def matcher(patterns):
    return re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns)).match


def read_lefs(paths):
    sizes, blocks, sites = {}, set(), {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and not line[0].isspace():
                kind, name = words[0], words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
            elif words[:1] == ["SIZE"] and name:
                (sites if kind == "SITE" else sizes)[name] = (float(words[1]), float(words[3]))
    return sizes, blocks, sites


def statements(lines):
    """DEF statements of a section, one string each."""
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def route_paths(statement, scale):
    """Point lists of the ROUTED and NEW segments of a net; vias and patches give none."""
    paths = []
    for segment in re.split(r"\s(?:ROUTED|FIXED|COVER|NEW)\s", statement)[1:]:
        segment = re.sub(r"RECT \([^)]*\)", "", re.split(r"\s[+;]", segment)[0])
        points, x, y = [], 0, 0
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)", segment):
            x, y = x if x_text == "*" else int(x_text), y if y_text == "*" else int(y_text)
            points.append(db.DPoint(x / scale, y / scale))
        if len(points) > 1:
            paths.append(points)
    return paths


def read_def(path, sizes, sites, is_trunk_net):
    scale, die, core, components, wires = None, None, db.DBox(), [], []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = tuple(int(word) / scale for word in words[2:4] + words[6:8])
            elif words[:1] == ["ROW"]:
                site_width, site_height = sites[words[2]]
                x, y, step_x, step_y = (int(words[index]) / scale for index in (3, 4, 11, 12))
                count_x, count_y = int(words[7]), int(words[9])
                core += db.DBox(x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height)
            elif words[:1] == ["COMPONENTS"]:
                for statement in statements(lines):
                    match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        x, y = int(x) / scale, int(y) / scale
                        if master not in sizes:
                            sys.exit(f"picture: no LEF size for {master}")
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        components.append((name, master, db.DBox(x, y, x + width, y + height)))
            elif words[:1] == ["NETS"]:
                for statement in statements(lines):
                    if is_trunk_net(statement.split()[1]):
                        wires += route_paths(statement, scale)
    if die is None or not components:
        sys.exit(f"picture: no DIEAREA or no placed COMPONENTS in {path}")
    return die, core, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--trunk", nargs="+", default=TRUNK_NETS, help="glob patterns of the trunk nets")
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"picture: no file {path}")

    sizes, blocks, sites = read_lefs(args.lef)
    die, core, components, wires = read_def(args.def_file, sizes, sites, matcher(args.trunk))
    if not wires:
        sys.exit(f"picture: no routed net matches {' '.join(args.trunk)}")

    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(LAYERS)}

    def draw(layer, shape):
        top.shapes(layers[layer]).insert(shape)

    def label(text, x, y, centred=True):
        region = db.TextGenerator.default_generator().text(text.upper(), layout.dbu, 50)
        box = region.bbox()
        shift = box.center().x if centred else box.left
        draw("text", region.moved(int(x / layout.dbu - shift), int(y / layout.dbu - box.center().y)))
        return box.width() * layout.dbu

    # Die, and the core as the extent of the rows
    for layer, box, width in (("outline", db.DBox(*die), 4), ("core", core, 2)):
        corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
        draw(layer, db.DPath(corners, width))

    # Macros, trunk cells and cell area per bin
    is_trunk_cell, is_tap = matcher(TRUNK_CELLS), matcher(TAP_CELLS)
    area = {}
    for name, master, box in components:
        if any(word in master for word in LEFT_OUT):
            continue
        if master in blocks:
            draw("macro", box)
            lane, side = re.search(r"lane\D*(\d+)", name), re.search(r"_(high|low)\b", name)
            text = f"lane {lane.group(1)}" if lane else f"timestamp {side.group(1)}" if side else name.split(".")[0]
            label(text, box.center().x, box.center().y)
            continue
        if is_trunk_cell(name) or is_tap(name):
            draw("tap" if is_tap(name) else "trunk_cell", db.DBox(box.center(), box.center()).enlarged(12, 12))
        for column in range(int(box.left // BIN), int(box.right // BIN) + 1):
            for row in range(int(box.bottom // BIN), int(box.top // BIN) + 1):
                part = box & db.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)
                area[column, row] = area.get((column, row), 0) + part.area()
    for (column, row), used in area.items():
        level = sum(used >= limit * BIN ** 2 for limit in LEVELS)
        if level:
            draw(f"density{level - 1}", db.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN))

    for points in wires:
        draw("trunk", db.DPath(points, 8))

    # Legend under the die
    x, y = die[0], die[1] - 110
    for layer, (colour, text) in LAYERS.items():
        if text:
            draw(layer, db.DBox(x, y - 25, x + 50, y + 25))
            x += 65 + label(text, x + 65, y, centred=False) + 45

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false")):
        view.set_config(option, value)
    for number, (colour, text) in enumerate(LAYERS.values()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = db.DBox(die[0] - 40, die[1] - 180, die[2] + 40, die[3] + 40)
    view.save_image_with_options(args.output, 1000, 670, 0, 2, 0, window, False)
    print(f"picture: {args.output}, {len(components)} components, {len(wires)} trunk wire segments")


if __name__ == "__main__":
    main()
