#!/usr/bin/env python3
# Overflow of the top's global route by group of nets

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import file_checksum, fill_box, outline_box, put_text, write_png

HORIZONTAL_LAYERS = ("Metal3", "Metal5")
VERTICAL_LAYERS = ("Metal2", "Metal4", "TopMetal1")
GROUPS = ("north_pins", "crossbar", "bank_pins", "engine_pins", "west_buses", "clock", "reset",
          "scan_enable", "scan_chain", "logic")
COLOURS = {
    "north_pins": (228, 26, 28), "crossbar": (55, 126, 184), "bank_pins": (77, 175, 74),
    "engine_pins": (152, 78, 163), "west_buses": (255, 127, 0), "clock": (0, 0, 0),
    "reset": (166, 86, 40), "scan_enable": (247, 129, 191), "scan_chain": (153, 153, 153),
    "logic": (230, 200, 40),
}
MAP_WIDTH = 740
MARGIN = 10
LINE_HEIGHT = 20
WHITE = (255, 255, 255)
DIE = (240, 240, 240)
MACRO = (214, 214, 214)
OUTLINE = (80, 80, 80)
TEXT = (24, 24, 24)
FAINT = (110, 110, 110)

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)")


def fail(message):
    print(f"congestion_groups: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the router's congestion report with the nets on each edge

def read_report(path):
    if not os.path.isfile(path):
        fail(f"report {path} is missing")
    entries = []
    entry = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            found = ENTRY.match(text)
            if found:
                if entry is not None:
                    fail(f"{path}:{number} starts an entry before the last one has its box")
                entry = {"direction": found.group(1)}
                continue
            if entry is None:
                fail(f"{path}:{number} lies outside an entry: {text[:60]}")
            if text.startswith("srcs:"):
                entry["nets"] = [plain(item[4:]) for item in text[5:].split() if item.startswith("net:")]
                continue
            found = COMMENT.match(text)
            if found:
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in found.groups())
                continue
            found = BOX.match(text)
            if found and "overflow" in entry and "nets" in entry:
                entry["box"] = tuple(float(value) for value in found.groups())
                entries.append(entry)
                entry = None
                continue
            fail(f"{path}:{number} cannot be read: {text[:60]}")
    if entry is not None:
        fail(f"{path} ends inside an entry")
    return entries


# Read the groups and block outlines

def read_nets(path):
    if not os.path.isfile(path):
        fail(f"net list {path} is missing")
    groups = {}
    modules = {}
    blocks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 7 and fields[0] == "block":
                blocks[plain(fields[2])] = (fields[1], tuple(float(value) for value in fields[3:]))
            elif len(fields) == 5 and fields[0] == "net":
                if fields[2] not in GROUPS:
                    fail(f"{path}:{number} names an unknown group {fields[2]}")
                groups[plain(fields[1])] = fields[2]
                modules[plain(fields[1])] = fields[3]
            else:
                fail(f"{path}:{number} cannot be read: {line.strip()[:60]}")
    if not blocks or not groups:
        fail(f"{path} holds no blocks or no nets")
    return groups, modules, blocks


# Read the guides of the nets that cross an overflowed edge

def read_guides(path, wanted, dbu):
    if not os.path.isfile(path):
        fail(f"guides {path} are missing")
    guides = defaultdict(list)
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text == "(":
                continue
            if text == ")":
                net = None
                continue
            fields = text.split()
            if net is None and len(fields) == 1:
                net = plain(fields[0])
                continue
            if net is None or len(fields) != 5:
                fail(f"{path}:{number} cannot be read: {text[:60]}")
            if net in wanted:
                guides[net].append((fields[4], *(int(value) / dbu for value in fields[:4])))
    return guides


def edge_layers(entry, boxes):
    x0, y0, x1, y1 = entry["box"]
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    layers = set()
    for layer, bx0, by0, bx1, by1 in boxes:
        if entry["direction"] == "Horizontal" and layer in HORIZONTAL_LAYERS:
            if by0 <= middle_y <= by1 and bx0 <= middle_x and bx1 > x1:
                layers.add(layer)
        elif entry["direction"] == "Vertical" and layer in VERTICAL_LAYERS:
            if bx0 <= middle_x <= bx1 and by0 <= middle_y and by1 > y1:
                layers.add(layer)
    return layers


# Name the part of the band where a gcell lies

def region_of(box, blocks, channel):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    banks = [outline for kind, outline in blocks.values() if kind == "bank"]
    engines = [outline for kind, outline in blocks.values() if kind == "engine"]
    top = max(outline[3] for outline in banks)
    bottom = min(outline[1] for outline in banks)
    band_top = min(outline[1] for outline in engines if outline[1] > top)
    band_bottom = max(outline[3] for outline in engines if outline[3] < bottom)
    mouth = (channel[0] - 30, channel[1] + 30)
    if y > band_top:
        return "north channel" if channel[0] <= x <= channel[1] else "over engines"
    if y < band_bottom:
        return "south channel" if channel[0] <= x <= channel[1] else "over engines"
    for outline in banks:
        if outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]:
            if mouth[0] <= x <= mouth[1]:
                return "channel mouth over banks"
            return "over banks"
    if mouth[0] <= x <= mouth[1] and y >= (top + bottom) / 2:
        return "channel mouth"
    left = min(outline[0] for outline in banks)
    right = max(outline[2] for outline in banks)
    if left <= x <= right:
        if y > top or y < bottom:
            return "beside banks, engine side"
        return "between bank rows"
    return "band wings"


def main():
    parser = argparse.ArgumentParser(description="Count a global route's overflow by what the nets connect.")
    parser.add_argument("--report", required=True, help="the router's congestion report after the tree")
    parser.add_argument("--guides", required=True, help="the route guides written with that report")
    parser.add_argument("--nets", required=True, help="groups of nets from scripts/congestion_nets.tcl")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary", required=True, help="text file for the counts")
    parser.add_argument("--map", required=True, help="PNG with the overflow coloured by group")
    args = parser.parse_args()

    entries = read_report(args.report)
    groups, modules, blocks = read_nets(args.nets)
    engines = sorted(outline for kind, outline in blocks.values() if kind == "engine")
    north = sorted((outline for outline in engines if outline[1] > engines[0][1] or outline[1] > engines[-1][1]))
    upper = [outline for outline in engines if outline[1] == max(e[1] for e in engines)]
    upper.sort()
    channel = (upper[0][2], upper[1][0])
    wanted = {name for entry in entries for name in entry["nets"]}
    unknown = sorted(name for name in wanted if name not in groups)
    if unknown:
        fail(f"{len(unknown)} nets of the report are not in the net list, such as {unknown[0]}")
    guides = read_guides(args.guides, wanted, args.dbu)

    # Share each edge's overflow among its nets' groups
    overflow = Counter()
    crossings = Counter()
    by_region = defaultdict(Counter)
    by_layer = defaultdict(Counter)
    by_module = Counter()
    region_totals = Counter()
    layer_totals = Counter()
    direction_totals = Counter()
    unplaced = 0
    edges = 0
    tracks = 0
    for entry in entries:
        if entry["overflow"] <= 0:
            continue
        edges += 1
        tracks += entry["overflow"]
        region = region_of(entry["box"], blocks, channel)
        region_totals[region] += entry["overflow"]
        direction_totals[entry["direction"]] += entry["overflow"]
        share = entry["overflow"] / max(len(entry["nets"]), 1)
        layer_count = Counter()
        for name in entry["nets"]:
            group = groups[name]
            overflow[group] += share
            crossings[group] += 1
            by_region[region][group] += share
            by_module[(group, modules[name])] += share
            layers = edge_layers(entry, guides.get(name, []))
            if not layers:
                unplaced += 1
            for layer in layers:
                layer_count[layer] += 1
                by_layer[layer][group] += share / len(layers)
        used = sum(layer_count.values())
        for layer, count in layer_count.items():
            layer_totals[layer] += entry["overflow"] * count / used
        entry["group"] = max(Counter(groups[name] for name in entry["nets"]).items(), key=lambda item: item[1])[0] \
            if entry["nets"] else "logic"

    lines = [args.title, f"{tracks} tracks of overflow on {edges} gcell edges of the report"]
    lines.append(f"by direction: " + ", ".join(f"{key} {value}" for key, value in sorted(direction_totals.items())))
    lines.append("")
    lines.append(f"{'group':<14}{'tracks':>9}{'share':>8}{'net crossings':>15}")
    for group, value in overflow.most_common():
        lines.append(f"{group:<14}{value:>9.0f}{100 * value / tracks:>7.1f}%{crossings[group]:>15}")
    lines.append("")
    lines.append(f"{'region':<28}{'tracks':>8}  groups (tracks)")
    for region, value in region_totals.most_common():
        top = ", ".join(f"{group} {share:.0f}" for group, share in by_region[region].most_common(4))
        lines.append(f"{region:<28}{value:>8}  {top}")
    lines.append("")
    lines.append(f"{'layer':<12}{'tracks':>8}  groups (tracks)")
    for layer, value in sorted(layer_totals.items(), key=lambda item: -item[1]):
        top = ", ".join(f"{group} {share:.0f}" for group, share in by_layer[layer].most_common(4))
        lines.append(f"{layer:<12}{value:>8.0f}  {top}")
    lines.append(f"net crossings with no guide across the edge: {unplaced}")
    lines.append("")
    lines.append("modules behind the groups (tracks)")
    for (group, module), value in by_module.most_common(16):
        lines.append(f"  {group:<14}{module:<36}{value:>7.0f}")
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    source = f"from {os.path.basename(args.report)} ({file_checksum(args.report)})"
    draw(args.map, args.title, entries, blocks, tracks, edges, source)
    print(f"congestion_groups: wrote {args.summary} and {args.map}")


# Draw every overflowed gcell in the colour of the group with most nets there

def draw(path, title, entries, blocks, tracks, edges, source):
    die = (0.0, 0.0, max(outline[2] for _, outline in blocks.values()) + 10.08,
           max(outline[3] for _, outline in blocks.values()) + 37.8)
    scale = MAP_WIDTH / (die[2] - die[0])
    map_height = int(round((die[3] - die[1]) * scale))
    legend_rows = (len(GROUPS) + 4) // 5
    top = MARGIN + LINE_HEIGHT * 2
    height = top + map_height + 8 + LINE_HEIGHT * (legend_rows + 1) + MARGIN
    image = np.full((height, MAP_WIDTH + 2 * MARGIN, 3), WHITE, np.uint8)

    def pixel_box(box):
        left = MARGIN + int(np.floor(box[0] * scale))
        right = MARGIN + int(np.ceil(box[2] * scale))
        lower = top + map_height - int(np.ceil(box[3] * scale))
        upper = top + map_height - int(np.floor(box[1] * scale))
        return left, lower, max(right, left + 1), max(upper, lower + 1)

    fill_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), DIE)
    for name, (kind, outline) in blocks.items():
        fill_box(image, pixel_box(outline), MACRO)
        outline_box(image, pixel_box(outline), OUTLINE)
    for entry in entries:
        if entry["overflow"] > 0:
            left, lower, right, upper = pixel_box(entry["box"])
            fill_box(image, (left - 1, lower - 1, right + 1, upper + 1), COLOURS[entry["group"]])
    outline_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), OUTLINE)
    put_text(image, title, MARGIN, MARGIN // 2, TEXT)
    put_text(image, f"{tracks} tracks over on {edges} gcell edges; colour: group with most nets on the edge",
             MARGIN, MARGIN // 2 + LINE_HEIGHT, TEXT)
    for index, group in enumerate(GROUPS):
        x = MARGIN + (index % 5) * 148
        y = top + map_height + 8 + (index // 5) * LINE_HEIGHT
        fill_box(image, (x, y + 4, x + 12, y + 16), COLOURS[group])
        put_text(image, group.replace("_", " "), x + 16, y, TEXT)
    put_text(image, f"{source}, drawn by scripts/congestion_groups.py", MARGIN,
             top + map_height + 8 + legend_rows * LINE_HEIGHT, FAINT)
    write_png(path, image, "generated by scripts/congestion_groups.py")


if __name__ == "__main__":
    main()
