#!/usr/bin/env python3
"""Electromigration of a level's supply grid, on sign-off's segment currents.

For one level, this reads
  - the current of every segment of every supply net that sign-off's static
    drop check solved (ir/NET.current.csv beside ir/NET.log and ir/NET.tcl
    in the level's sign-off folder), in amperes;
  - the level's supply wiring, written by query of its final filled database
    (scripts/em_wiring.tcl): wire rectangles, via arrays with their cut
    count, supply pins and blocks with their supply pin shapes;
  - the kit's current limits, by query of the technology LEF
    (DCCURRENTDENSITY of each layer);
and holds every wire segment to its layer's limit at its own width and every
via array to its layer's per-via limit times its cut count.

The kit's limits
  The SG13G2 Process Specification, section "Maximum Current Densities"
  (0.01% failures in 11 years at 105 C), gives for a wire a current per
  micron of width, with a fixed current for the narrowest widths, and for a
  via a current per via. The technology LEF carries the same figures as
  DCCURRENTDENSITY AVERAGE. LEF's syntax reads a cut layer's figure as
  current per square micron of cut, but the kit's figures for cuts are per
  via (each cut of the kit's one size), as the process specification states
  them; this script reads them so. The narrow-width figures (Metal1 0.36 mA
  for widths of 0.16 to 0.36 um, Metal2 to Metal5 0.6 mA for 0.2 to 0.3 um)
  are not in the LEF and are taken from the process specification; they
  equal the LEF's figure times the widest width of the narrow range, so a
  wire's limit is the LEF's figure times the larger of its width and that
  width. The script fails if the LEF's figures are not the process
  specification's. The limits hold at 105 C; the kit gives no derating to
  the timing corner's 125 C, so none is applied, and the report gives the
  margin that each level keeps.

The load
  Sign-off's currents are at the power of its workload, the flood, which
  the run's report gives (power_mw) and its drop logs repeat ("Total
  power"; the ground net's run carries every instance). A static solve is
  linear in the load, so every current is scaled by the drop target's
  1.25 times the flood power. Sign-off's engine configuration simulates
  one engine (dut.u_engine0), and the top counts each engine at that
  engine's power. With --engine-runs (that run first, then power runs of
  the other engines), every current is also scaled by the largest
  engine's power over the first's, where it is larger; this only
  overstates the top's currents that feed no engine. The run fails if the
  load cannot be found, or if the drop check of the run did not pass.

Matching a segment to the layout
  The solver merges each layer's supply shapes (wires, pins, the metal
  plates of via arrays, and the supply pin shapes of blocks and cells),
  slices them into rectangles, puts nodes at their centres, their overlaps
  and on every cut, and merges nodes closer than its node pitch; so a node
  may stand a few microns from the cut or wire that it stands for.
  - A segment between two nodes of one layer is a wire. It is matched to
    the rectangles of its net and layer that hold its ends, of any of the
    kinds above. A rectangle's width is its extent across the segment (its
    smaller side for a segment that is not along an axis). The metal at
    each end is at least as wide as the widest rectangle that holds that
    end, and the narrower of the two ends is the segment's width.
  - A segment between nodes of two layers is a via. It is matched to the
    via array of its net and layer pair whose cuts' bounding box lies
    nearest to both nodes, within --via-reach microns. The solver puts a
    small array between two nodes, and a larger one cut by cut, merging
    the nodes of neighbouring cuts, so an array can take several segments;
    its current is their sum. Each cut of the array is given to the
    segment whose midpoint lies nearest, and the cuts given to one segment
    share its current equally: they stand in parallel between the same
    plates, each of the kit's one size and resistance, within the solver's
    node pitch; a segment given no cut puts its current on its nearest
    cut. An array is judged by the larger of its current over its
    cuts' limit and its busiest cut over one cut's limit. Where two arrays
    lie equally near (within 0.5 um), the segment's whole current is
    counted in each, so that nothing is understated.
A segment that matches nothing fails the run, as does a line that cannot
be read, a net or file that is missing, and a load that cannot be found.
"""

import argparse
import collections
import csv
import json
import math

import numpy
import os
import re
import sys

# The process specification's figures, in mA per um of width for wires and
# mA per via for cuts, with the narrow-width range where a wire's figure is
# fixed (SG13G2 Process Specification, section "Maximum Current Densities")
SPEC_WIRE = {
    "Metal1": (1.0, 0.36), "Metal2": (2.0, 0.30), "Metal3": (2.0, 0.30),
    "Metal4": (2.0, 0.30), "Metal5": (2.0, 0.30), "TopMetal1": (15.0, 0.0),
    "TopMetal2": (16.0, 0.0),
}
SPEC_CUT = {
    "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4,
    "TopVia2": 10.0,
}
LOAD_SCALE = 1.25
AMBIGUOUS_UM = 0.5
EPS = 0.0015
BUCKET = 10.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
          "Node1 X location", "Node1 Y location", "Current"]

failures = []


def fail(message):
    failures.append(message)
    print(f"em: FAIL {message}")


def stop(message):
    print(f"em: FAIL {message}")
    sys.exit(1)


# The kit's limits, from the technology LEF

def read_limits(path):
    if not os.path.isfile(path):
        stop(f"technology LEF {path} is missing")
    layers = []
    kind = {}
    density = {}
    current = None
    with open(path) as stream:
        for raw in stream:
            line = raw.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match:
                current = match.group(1)
                layers.append(current)
                continue
            if current is None:
                continue
            if re.match(rf"END\s+{re.escape(current)}\s*$", line):
                current = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", line)
            if match:
                kind[current] = match.group(1)
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if match:
                density[current] = float(match.group(1))
    order = [name for name in layers if kind.get(name) in ("ROUTING", "CUT")]
    for name, (figure, _) in SPEC_WIRE.items():
        if kind.get(name) != "ROUTING":
            stop(f"{name} is not a routing layer of {path}")
        if density.get(name) != figure:
            stop(f"{name}: the LEF gives {density.get(name)} mA/um, the process specification {figure}")
    for name, figure in SPEC_CUT.items():
        if kind.get(name) != "CUT":
            stop(f"{name} is not a cut layer of {path}")
        if density.get(name) != figure:
            stop(f"{name}: the LEF gives {density.get(name)} mA per via, the process specification {figure}")
    return order, density


def worst_cut_ma(via):
    """The largest current of one cut of an array. The solver puts a small
    array between two nodes; a larger one cut by cut, and then merges the
    nodes of neighbouring cuts, so that each segment stands for the cuts
    nearest to it. Each cut is given to the segment whose midpoint lies
    nearest, and the cuts given to one segment share its current equally.
    A segment that is given no cut puts its whole current on the cut
    nearest to it, so the array's current is kept."""
    segments = via["segments"]
    if not segments:
        return 0.0
    if len(segments) == 1:
        return segments[0][2] / via["cuts"]
    columns, rows, width, height = via["grid"]
    x0, y0, x1, y1 = via["box"]
    xs = numpy.linspace(x0 + width / 2, x1 - width / 2, columns)
    ys = numpy.linspace(y0 + height / 2, y1 - height / 2, rows)
    cuts = numpy.array([(x, y) for x in xs for y in ys])
    mids = numpy.array([(x, y) for x, y, _ in segments])
    amps = numpy.array([ma for _, _, ma in segments])
    squared = ((cuts[:, None, :] - mids[None, :, :]) ** 2).sum(axis=2)
    owner = numpy.argmin(squared, axis=1)
    counts = numpy.bincount(owner, minlength=len(segments))
    load = numpy.zeros(len(cuts))
    shared = counts > 0
    load += (amps / numpy.maximum(counts, 1))[owner]
    for index in numpy.nonzero(~shared)[0]:
        load[numpy.argmin(squared[:, index])] += amps[index]
    return float(load.max())


def read_run_power(run, check="ir"):
    """The run's power at the flood, from its report, with the named check
    passed: the drop check for a run whose currents are read, the power
    check for a run that only gives an engine's power."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        stop(f"{path} gives no power_mw, so the load is not known")
    status = report.get("checks", {}).get(check, {}).get("status")
    if status != "pass":
        stop(f"the {check} check of {run} did not pass ({status})")
    return float(power)


def engine_factor(args):
    """The engines are counted at the power of the engine that sign-off's
    engine configuration simulates. Where another engine draws more at the
    flood, every current is scaled up to it."""
    if not args.engine_runs:
        return 1.0, "no engine power runs given"
    first, others = args.engine_runs[0], args.engine_runs[1:]
    used = read_run_power(first)
    bound, where_from = max([(used, first)] + [(read_run_power(run, "power"), run) for run in others])
    reason = (f"the engines are counted at {used:.3f} mW, the power of {first}; "
              f"the largest at the flood is {bound:.3f} mW, of {where_from}")
    return max(1.0, bound / used), reason


def wire_limit_ma(density, layer, width):
    return density[layer] * max(width, SPEC_WIRE[layer][1])


# Sign-off's drop run of one net

def read_load(ir, net):
    log = os.path.join(ir, f"{net}.log")
    if not os.path.isfile(log):
        stop(f"{log} is missing")
    power = None
    resistors = None
    with open(log) as stream:
        for line in stream:
            match = re.match(r"Total power\s*:\s*([0-9.eE+-]+)\s*W\s*$", line.strip())
            if match:
                power = float(match.group(1))
            match = re.match(r"Number of resistors\s*:\s*(\d+)\s*$", line.strip())
            if match:
                resistors = int(match.group(1))
    if power is None or power <= 0:
        stop(f"{log} gives no load (no 'Total power' line)")
    if resistors is None:
        stop(f"{log} gives no count of resistors")
    return power, resistors


def read_sources(ir, net):
    path = os.path.join(ir, f"{net}.tcl")
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    sources = []
    volts = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'set ::so::volts "([0-9.]+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::sources "):
                for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', line):
                    sources.append((layer, [int(v) for v in re.findall(r'-?\d+', box)]))
                if not sources:
                    stop(f"{path}: the sources line holds no source that can be read")
    if not sources:
        stop(f"{path} names no source")
    if not volts:
        stop(f"{path} gives no supply voltage")
    return sources, volts


def read_currents(ir, net, layers):
    path = os.path.join(ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            stop(f"{path}: the header is not the solver's ({header})")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                    raise ValueError
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if not all(math.isfinite(v) for v in (x0, y0, x1, y1, amps)) or amps < 0:
                    raise ValueError
            except ValueError:
                stop(f"{path} line {number} cannot be read: {','.join(row)}")
            segments.append((row[0], x0, y0, row[3], x1, y1, amps))
    return path, segments


# The level's supply wiring

def read_wiring(path, nets):
    if not os.path.isfile(path):
        stop(f"supply wiring {path} is missing")
    wires = collections.defaultdict(list)     # (net, layer) -> [(x0, y0, x1, y1, what)]
    vias = collections.defaultdict(list)      # net -> [dict]
    pins = collections.defaultdict(list)      # net -> [(name, layer, box)]
    macros = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "wire" and len(fields) == 7:
                    wires[(fields[1], fields[2])].append((*map(float, fields[3:7]), "wire"))
                elif fields[0] == "via" and len(fields) == 22:
                    box = tuple(map(float, fields[6:10]))
                    columns, rows = int(fields[18]), int(fields[19])
                    if columns * rows != int(fields[5]):
                        raise ValueError
                    # the plates below and above are wiring too
                    wires[(fields[1], fields[3])].append((*map(float, fields[10:14]), "via plate"))
                    wires[(fields[1], fields[4])].append((*map(float, fields[14:18]), "via plate"))
                    vias[fields[1]].append({"cut": fields[2], "bottom": fields[3], "top": fields[4],
                                            "cuts": int(fields[5]), "box": box, "amps": 0.0,
                                            "grid": (columns, rows, float(fields[20]), float(fields[21])),
                                            "segments": []})
                elif fields[0] == "pin" and len(fields) == 8:
                    box = tuple(map(float, fields[4:8]))
                    pins[fields[1]].append((fields[2], fields[3], box))
                    wires[(fields[1], fields[3])].append((*box, f"pin {fields[2]}"))
                elif fields[0] == "macro" and len(fields) == 7:
                    macros.append((fields[1].replace("\\", ""), fields[2], tuple(map(float, fields[3:7]))))
                elif fields[0] == "cpin" and len(fields) == 7:
                    wires[(fields[1], fields[2])].append((*map(float, fields[3:7]), "cell pin"))
                elif fields[0] == "mpin" and len(fields) == 9:
                    wires[(fields[3], fields[4])].append(
                        (*map(float, fields[5:9]), f"{fields[1].replace(chr(92), '')}/{fields[2]}"))
                else:
                    raise ValueError
            except ValueError:
                stop(f"{path} line {number} cannot be read: {line.strip()}")
    for net in nets:
        if not any(key[0] == net for key in wires) or not vias[net]:
            stop(f"{path} holds no wiring of {net}")
    return wires, vias, pins, macros


class Grid:
    """Rectangles in buckets of BUCKET microns."""

    def __init__(self, reach=0.0):
        self.cells = collections.defaultdict(list)
        self.reach = reach

    def add(self, box, item):
        x0, y0, x1, y1 = box
        r = self.reach + EPS
        for bx in range(math.floor((x0 - r) / BUCKET), math.floor((x1 + r) / BUCKET) + 1):
            for by in range(math.floor((y0 - r) / BUCKET), math.floor((y1 + r) / BUCKET) + 1):
                self.cells[(bx, by)].append(item)

    def near(self, x, y):
        return self.cells.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def inside(box, x, y):
    return box[0] - EPS <= x <= box[2] + EPS and box[1] - EPS <= y <= box[3] + EPS


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def across(box, x0, y0, x1, y1):
    """The rectangle's extent across a segment."""
    if abs(y1 - y0) <= EPS and abs(x1 - x0) > EPS:
        return box[3] - box[1]
    if abs(x1 - x0) <= EPS and abs(y1 - y0) > EPS:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def where(x, y):
    return f"({x:.2f}, {y:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--engine-runs", nargs="*", default=[],
                        help="power runs of each engine at the flood; the largest bounds the engines")
    parser.add_argument("--via-reach", type=float, default=6.0)
    parser.add_argument("--tap-reach", type=float, default=30.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    order, density = read_limits(args.tech_lef)
    run_power = read_run_power(args.run)
    factor, reason = engine_factor(args)
    routing = [name for name in order if name in SPEC_WIRE]
    rank = {name: i for i, name in enumerate(routing)}
    wires, vias, pins, macros = read_wiring(args.wiring, args.nets)
    ir = os.path.join(args.run, "ir")
    scale = LOAD_SCALE * factor

    out = []
    out.append(f"Electromigration of {args.level}")
    out.append(f"run: {os.path.abspath(args.run)}")
    out.append(f"wiring: {os.path.abspath(args.wiring)}")
    out.append(f"limits: {os.path.abspath(args.tech_lef)} (DCCURRENTDENSITY; cut layers per via)")
    out.append(f"load: the run's flood power ({run_power:.3f} mW) times {LOAD_SCALE}, times {factor:.5f} ({reason})"
               f" = {scale:.5f} times each current")
    out.append("")

    summary = []       # (net, layer, kind, worst ratio, place, over 100, over 80, count)
    specials = []
    worst_overall = (0.0, "")
    loads = {}
    for net in args.nets:
        power, resistors = read_load(ir, net)
        loads[net] = power
        path, segments = read_currents(ir, net, set(routing))
        if len(segments) != resistors:
            stop(f"{path} holds {len(segments)} segments, its log {resistors}")
        sources, volts = read_sources(ir, net)
        out.append(f"{net}: {len(segments)} segments from {path}, load {power * 1000:.2f} mW at the flood")

        # Index the wiring
        wire_grid = collections.defaultdict(Grid)
        for (wnet, layer), boxes in wires.items():
            if wnet != net:
                continue
            for box in boxes:
                wire_grid[layer].add(box[:4], box)
        via_grid = collections.defaultdict(lambda: Grid(args.via_reach))
        for via in vias[net]:
            via_grid[(via["bottom"], via["top"])].add(via["box"], via)

        wire_rows = collections.defaultdict(list)    # layer -> [(ratio, ma, limit, width, place)]
        unmatched = 0
        ambiguous = 0
        for layer0, x0, y0, layer1, x1, y1, amps in segments:
            ma = amps * 1000.0 * scale
            if layer0 == layer1:
                grid = wire_grid.get(layer0)
                ends0 = [b for b in grid.near(x0, y0) if inside(b, x0, y0)] if grid else []
                ends1 = [b for b in grid.near(x1, y1) if inside(b, x1, y1)] if grid else []
                if not ends0 or not ends1:
                    unmatched += 1
                    if unmatched <= 10:
                        fail(f"{net} {layer0} segment {where(x0, y0)}-{where(x1, y1)} lies on no supply wire")
                    continue
                # the metal at each end is at least as wide as the widest
                # rectangle there; the narrower end counts
                width = min(max(across(b, x0, y0, x1, y1) for b in ends0),
                            max(across(b, x0, y0, x1, y1) for b in ends1))
                limit = wire_limit_ma(density, layer0, width)
                wire_rows[layer0].append((ma / limit, ma, limit, width,
                                          f"{where(x0, y0)}-{where(x1, y1)}", x0, y0, x1, y1))
            else:
                low, high = sorted((layer0, layer1), key=lambda name: rank[name])
                if rank[high] - rank[low] != 1:
                    stop(f"{net}: segment {layer0}-{layer1} joins layers that are not neighbours")
                grid = via_grid.get((low, high))
                near = []
                if grid:
                    mx, my = (x0 + x1) / 2.0, (y0 + y1) / 2.0
                    for via in grid.near(mx, my):
                        d = max(distance(via["box"], x0, y0), distance(via["box"], x1, y1))
                        if d <= args.via_reach:
                            near.append((d, id(via), via))
                if not near:
                    unmatched += 1
                    if unmatched <= 10:
                        fail(f"{net} {low}-{high} segment {where(x0, y0)}-{where(x1, y1)} matches no via array")
                    continue
                near.sort(key=lambda item: item[0])
                best = [item for item in near if item[0] - near[0][0] < AMBIGUOUS_UM]
                if len(best) > 1:
                    ambiguous += 1
                for _, _, via in best:
                    via["amps"] += ma
                    via["segments"].append(((x0 + x1) / 2.0, (y0 + y1) / 2.0, ma))
        if unmatched:
            fail(f"{net}: {unmatched} segments match no supply wire or via array")
        out.append(f"  {ambiguous} via segments lay equally near two arrays and were counted in each")

        # Judge
        via_rows = collections.defaultdict(list)
        for via in vias[net]:
            limit = density[via["cut"]] * via["cuts"]
            box = via["box"]
            per_cut = worst_cut_ma(via)
            ratio = max(via["amps"] / limit, per_cut / density[via["cut"]])
            via_rows[via["cut"]].append((ratio, via["amps"], limit, via["cuts"],
                                         f"{where((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}", via, per_cut))
        for layer in routing:
            rows = wire_rows.get(layer)
            if rows:
                top = max(rows, key=lambda r: r[0])
                summary.append((net, layer, "wire", top[0], f"{top[1]:.4f} mA of {top[2]:.3f} mA, "
                                f"width {top[3]:.2f} um, at {top[4]}",
                                sum(r[0] > 1.0 for r in rows), sum(r[0] > 0.8 for r in rows), len(rows)))
        for cut in order:
            rows = via_rows.get(cut)
            if rows:
                top = max(rows, key=lambda r: r[0])
                summary.append((net, cut, "via array", top[0], f"{top[1]:.4f} mA of {top[2]:.3f} mA, "
                                f"{top[3]} cuts, {top[6]:.4f} mA in its busiest cut, at {top[4]}",
                                sum(r[0] > 1.0 for r in rows), sum(r[0] > 0.8 for r in rows), len(rows)))
        for row in summary:
            if row[0] == net and row[3] > worst_overall[0]:
                worst_overall = (row[3], f"{net} {row[1]} {row[4]}")
            if row[0] == net and row[5]:
                fail(f"{net} {row[1]}: {row[5]} {row[2]}s over the kit's limit, worst {100 * row[3]:.1f}% ({row[4]})")

        rows = special_rows(net, segments, sources, pins, wires, vias, via_rows, macros,
                            scale, density, args)
        specials.extend(row for row in rows if row[0] != "fed")
        # What leaves the sources must be the net's load
        fed = sum(row[1] for row in rows if row[0] == "fed")
        load_ma = power / volts * 1000.0 * scale
        out.append(f"  the sources feed {fed:.3f} mA at the drop target's load; the net's load is "
                   f"{power * 1000:.3f} mW at {volts} V, {load_ma:.3f} mA")
        if abs(fed - load_ma) > 0.02 * load_ma:
            fail(f"{net}: the sources feed {fed:.3f} mA, not the {load_ma:.3f} mA of the net's load")

    # Every instance is on the ground net, so its drop run carries the run's
    # whole power; the other nets carry their share
    ground = max(loads.values())
    if abs(ground * 1000.0 - run_power) > 0.01 * run_power:
        stop(f"the drop runs' largest load {ground * 1000:.2f} mW is not the run's power {run_power:.2f} mW")

    # Report
    out.append("")
    out.append("Worst ratio of current to limit, per net and layer")
    out.append(f"{'net':8} {'layer':10} {'kind':10} {'worst':>8} {'>100%':>6} {'>80%':>6} {'pieces':>7}  place")
    for net, layer, kind, ratio, place, over, high, count in summary:
        out.append(f"{net:8} {layer:10} {kind:10} {100 * ratio:7.2f}% {over:6d} {high:6d} {count:7d}  {place}")
    out.append("")
    for title, rows in group(specials):
        out.append(title)
        out.extend(rows)
        out.append("")
    verdict = "FAIL" if failures else "PASS"
    margin = (1.0 - worst_overall[0]) * 100.0
    out.append(f"em: {verdict} {args.level}: worst {100 * worst_overall[0]:.2f}% of the kit's limit at "
               f"{LOAD_SCALE} times the flood power ({worst_overall[1]}), margin {margin:.1f}% to the 105 C limits")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for line in out:
        if line.startswith("em: "):
            print(line)
    for net, layer, kind, ratio, place, over, high, count in summary:
        print(f"em: {args.level} {net} {layer} {kind} worst {100 * ratio:.2f}%, {over} over 100%, {high} over 80%, of {count}")
    sys.exit(1 if failures else 0)


def group(specials, keep=12):
    """Each table in order; the table of straps that are a level's pins
    keeps its worst rows and says so, the others keep every row."""
    titles = collections.OrderedDict()
    for title, row in specials:
        titles.setdefault(title, []).append(row)
    tables = []
    for title, rows in titles.items():
        if len(rows) > keep and title.startswith("Supply pins on"):
            worst = sorted(rows, key=lambda r: -r[0])[:keep]
            tables.append((f"{title} ({keep} worst of {len(rows)})", [r[1] for r in worst]))
        else:
            tables.append((title, [r[1] for r in rows]))
    return tables


def special_rows(net, segments, sources, pins, wires, vias, via_rows, macros, scale, density, args):
    """Taps, stacks, SRAM connections and engine feeds, for the tables."""
    rows = []
    # sign-off's sources are in database units, 1000 a micron here; each
    # must lie on a supply pin of the wiring, which the loop below checks
    dbu = 1000.0
    # Supply pins: the current that leaves each of sign-off's sources, on the
    # source's layer or down a via from a node on it. Sign-off holds every
    # node of a source at the supply, so no wire inside a source carries
    # current in its solve: a tap's own TopMetal2 and, in the engine, the
    # TopMetal1 straps that are its pins. Each is held to the whole current
    # that leaves its source, which bounds the current in any of its
    # cross-sections.
    regions = [[layer, [v / dbu for v in box]] for layer, box in sources]
    merged = True
    while merged:
        merged = False
        for i in range(len(regions)):
            for j in range(i + 1, len(regions)):
                a, b = regions[i], regions[j]
                if a[0] == b[0] and overlap(a[1], b[1]):
                    a[1] = [min(a[1][0], b[1][0]), min(a[1][1], b[1][1]),
                            max(a[1][2], b[1][2]), max(a[1][3], b[1][3])]
                    del regions[j]
                    merged = True
                    break
            if merged:
                break
    level_pins = pins.get(net, [])
    for layer, square in regions:
        names = sorted({p[0] for p in level_pins if p[1] == layer and overlap(p[2], square)})
        if not names:
            fail(f"{net}: sign-off's source on {layer} at {where(square[0], square[1])} lies on no supply pin")
            continue
        leaving_ma = 0.0
        for layer0, x0, y0, layer1, x1, y1, amps in segments:
            in0 = layer0 == layer and inside(square, x0, y0)
            in1 = layer1 == layer and inside(square, x1, y1)
            if in0 != in1:
                leaving_ma += amps * 1000.0 * scale
        rows.append(("fed", leaving_ma))
        if layer != "TopMetal2":
            # a strap that is the level's pin: the narrowest wire within it
            metal = [w for w in wires[(net, layer)] if w[4] == "wire" and overlap(w[:4], square)]
            metal = metal or [w for w in wires[(net, layer)] if w[4].startswith("pin ") and overlap(w[:4], square)]
            width = min(min(w[2] - w[0], w[3] - w[1]) for w in metal)
            limit = wire_limit_ma(density, layer, width)
            ratio = leaving_ma / limit
            label = names[0] if len(names) == 1 else f"{names[0]} ({len(names)} pins)"
            if ratio > 1.0:
                fail(f"{net} supply pin {label}: {leaving_ma:.2f} mA over its {layer} limit {limit:.1f} mA")
            rows.append((f"Supply pins on {layer}, where sign-off feeds the level: the current leaving each",
                         (ratio, f"{net:7} {label:12} at x {square[0]:8.2f}  {leaving_ma:7.3f} mA, "
                          f"width {width:5.2f} um, limit {limit:6.1f} mA, {100 * ratio:6.2f}%")))
            continue
        # A tap: a pin on the outline, longer along the edge than deep. Its
        # TopMetal2 is each wire that it touches: a strap along the edge
        # (which takes the tap's current one way or both, so the whole is
        # counted) or a leg away from the edge to the inner strap, which
        # sign-off's source square covers, so that the leg's current is the
        # tap's.
        label = names[0]
        pin = [p[2] for p in level_pins if p[0] == label and p[1] == layer][0]
        along_x = (pin[2] - pin[0]) >= (pin[3] - pin[1])
        metal = [w for w in wires[(net, layer)] if w[4] == "wire" and overlap(w[:4], pin)]
        if not metal:
            fail(f"{net} tap {label}: no TopMetal2 wire meets the pin")
            continue
        parts = []
        ratio = 0.0
        for w in metal:
            dx, dy = w[2] - w[0], w[3] - w[1]
            leg = (dy > dx) if along_x else (dx > dy)
            width = dx if (leg == along_x) else dy
            limit = wire_limit_ma(density, layer, width)
            ratio = max(ratio, leaving_ma / limit)
            kind = f"leg {(dy if along_x else dx):.1f} um long" if leg else "strap along the edge"
            parts.append(f"{kind}, {width:.1f} um wide, limit {limit:.0f} mA, {100 * leaving_ma / limit:.2f}%")
        if ratio > 1.0:
            fail(f"{net} tap {label}: {leaving_ma:.2f} mA over its TopMetal2 limit")
        under = [r for r in via_rows.get("TopVia2", []) if overlap(r[5]["box"], square)]
        nearby = [r for r in via_rows.get("TopVia2", [])
                  if distance_box(r[5]["box"], square) <= args.tap_reach]
        if under:
            worst = max(under, key=lambda r: r[0])
            array = (f"under the tap and its source square {len(under)} arrays of {sum(r[3] for r in under)} cuts, "
                     f"worst {worst[1]:.2f} mA of {worst[2]:.0f} mA, {100 * worst[0]:.2f}%")
        elif nearby:
            worst = max(nearby, key=lambda r: r[0])
            array = (f"none under the tap or its source square; worst of the {len(nearby)} arrays within {args.tap_reach:.0f} um "
                     f"{worst[1]:.2f} mA of {worst[2]:.0f} mA ({worst[3]} cuts), {100 * worst[0]:.2f}%")
        else:
            array = "none under the tap or near it"
        rows.append(("Supply taps: current at the drop target's load, the tap's TopMetal2 and its TopVia2",
                     (ratio, f"{net:7} {label:18} {leaving_ma:7.2f} mA; TopMetal2: {'; '.join(parts)}; "
                      f"TopVia2: {array}")))

    # Via stacks from the Metal1 rails up: the worst array of each cut layer
    # that stands over a Metal1 rail of the net
    rails = [w for w in wires.get((net, "Metal1"), []) if w[4] == "wire"]
    if rails:
        rail_grid = Grid()
        for rail in rails:
            rail_grid.add(rail[:4], rail)
        for cut in ("Via1", "Via2", "Via3", "Via4", "TopVia1"):
            stack = []
            for r in via_rows.get(cut, []):
                box = r[5]["box"]
                cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                if any(inside(rail, cx, cy) for rail in rail_grid.near(cx, cy)):
                    stack.append(r)
            if stack:
                worst = max(stack, key=lambda r: r[0])
                rows.append(("Via stacks from the Metal1 rails to the straps: worst array of each cut layer",
                             (worst[0], f"{net:7} {cut:8} {len(stack):6d} arrays of {worst[3]} cuts at worst, "
                             f"{worst[1]:.4f} mA of {worst[2]:.2f} mA, {100 * worst[0]:6.2f}% at {worst[4]}")))

    # Blocks: each SRAM's supply connections (its pins and the vias on them)
    # and, at the top, the TopVia2 arrays that feed each engine's TopMetal1
    for name, master, box in macros:
        if master.startswith("RM_IHPSG13"):
            pin_shapes = [(*w, layer) for (wnet, layer), items in wires.items() if wnet == net
                          for w in items if w[4].startswith(name + "/")]
            if not pin_shapes:
                continue
            arrays = [r for cut, items in via_rows.items() for r in items
                      if any(r[5]["bottom"] == p[5] and overlap(r[5]["box"], p[:4]) for p in pin_shapes)]
            if not arrays:
                fail(f"{net}: no via array lands on the supply pins of {name}")
                continue
            worst = max(arrays, key=lambda r: r[0])
            total = sum(r[1] for r in arrays)
            rows.append(("SRAM supply connections: via arrays on each SRAM's supply pins",
                         (worst[0], f"{net:7} {name:45} {len(arrays):4d} arrays, {total:7.3f} mA summed, worst "
                         f"{worst[5]['cut']} {worst[1]:.4f} mA of {worst[2]:.2f} mA, {100 * worst[0]:6.2f}%")))
        elif master == "frg_engine":
            arrays = [r for r in via_rows.get("TopVia2", []) if inside_box(r[5]["box"], box)]
            if not arrays:
                continue
            worst = max(arrays, key=lambda r: r[0])
            total = sum(r[1] for r in arrays)
            rows.append(("Engine feeds: TopVia2 arrays from the top's straps to each engine's TopMetal1",
                         (worst[0], f"{net:7} {name:10} {len(arrays):4d} arrays, {total:8.3f} mA summed, worst "
                         f"{worst[1]:.3f} mA of {worst[2]:.1f} mA ({worst[3]} cuts), {100 * worst[0]:6.2f}% at {worst[4]}")))
    return rows


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside_box(a, b):
    return a[0] >= b[0] - EPS and a[1] >= b[1] - EPS and a[2] <= b[2] + EPS and a[3] <= b[3] + EPS


def distance_box(a, b):
    dx = max(b[0] - a[2], 0.0, a[0] - b[2])
    dy = max(b[1] - a[3], 0.0, a[1] - b[3])
    return math.hypot(dx, dy)


if __name__ == "__main__":
    main()
