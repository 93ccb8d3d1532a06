#!/usr/bin/env python3
"""Supply droop after the clock edge"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

LOAD_SCALE = 1.25
FREQUENCY_HZ = 120e6
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DECAP = re.compile(r"sg13g2_decap_\d+$")
FILL = re.compile(r"sg13g2_fill_\d+$")
MISSING_SITES = 4
INRUSH_RAMP_US = 100.0

failures = []


def say(message):
    print(f"droop: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    return path


# Kit and block views

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        stop(f"no cell sizes in {' '.join(paths)}")
    return sizes


# Placed instances, rows and blockages

def read_def(path, sizes):
    units = None
    die = None
    rows = []
    cells = {}
    blockages = []
    section = None
    statement = ""
    with open(need(path)) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                    die = [v / units for v in numbers[:4]]
                elif text.startswith("ROW "):
                    fields = text.split()
                    x, y = float(fields[3]) / units, float(fields[4]) / units
                    count, step = int(fields[7]), float(fields[11]) / units
                    rows.append((y, x, count, step))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("BLOCKAGES "):
                    section = "blockages"
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if section == "components":
                name, master = plain(fields[1]), fields[2]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if not match:
                    stop(f"{path}: {name} is not placed")
                if master not in sizes:
                    stop(f"{path}: no LEF gives the size of {master}")
                width, height = sizes[master]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                cells[name] = (master, x, y, x + width, y + height)
            elif section == "blockages" and fields[1] == "PLACEMENT" and "+ SOFT" not in " ".join(fields) \
                    and "+ PARTIAL" not in " ".join(fields):
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(fields))
                (x0, y0), (x1, y1) = corners[:2]
                blockages.append([float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units])
    if units is None or die is None or not rows or not cells:
        stop(f"{path} holds no units, die area, rows or components")
    return die, rows, cells, blockages


# Sign-off's flood run

def read_report(run, check):
    path = need(os.path.join(run, "report.json"))
    with open(path) as stream:
        report = json.load(stream)
    power = report.get("figures", {}).get("power_mw")
    status = report.get("checks", {}).get(check, {}).get("status")
    if not isinstance(power, (int, float)) or power <= 0:
        stop(f"{path} gives no power_mw")
    if status != "pass":
        stop(f"the {check} check of {run} did not pass ({status})")
    return float(power)


def engine_factor(runs):
    first = read_report(runs[0], "ir")
    powers = [(first, runs[0])] + [(read_report(run, "power"), run) for run in runs[1:]]
    bound, where = max(powers)
    say(f"engine power {first:.3f} mW in {runs[0]}, largest {bound:.3f} mW in {where}")
    return max(1.0, bound / first)


def read_power(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            stop(f"{path}: the header is not sign-off's ({header})")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6 or not row[0] or not row[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(v) for v in row[2:])
                if not all(math.isfinite(v) for v in (internal, switching, leakage, total)):
                    raise ValueError
                if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                    raise ValueError
            except ValueError:
                stop(f"{path} line {number} cannot be read: {' '.join(row)}")
            power[plain(row[0])] = (row[1], internal + switching)
    if not power:
        stop(f"{path} holds no instance")
    return power


def read_static(run, net):
    """The load that the drop run solved, in watts per instance, and the
    voltage of every instance terminal on the net."""
    script = need(os.path.join(run, "ir", f"{net}.tcl"))
    watts = None
    volts = None
    with open(script) as stream:
        for line in stream:
            match = re.match(r'set ::so::volts "([0-9.]+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::watts "):
                pairs = re.findall(r'"([^"]*)" "([^"]*)"', line)
                try:
                    watts = {plain(name): float(value) for name, value in pairs}
                except ValueError:
                    stop(f"{script}: a load cannot be read")
    if not watts or not volts:
        stop(f"{script} gives no load or supply voltage")
    path = need(os.path.join(run, "ir", f"{net}.voltage.csv"))
    terminals = collections.defaultdict(list)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            stop(f"{path}: the header is not the solver's ({header})")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                voltage = float(row[5])
                if not math.isfinite(voltage):
                    raise ValueError
            except ValueError:
                stop(f"{path} line {number} cannot be read: {','.join(row)}")
            terminals[plain(row[0])].append(voltage)
    return volts, watts, terminals


def pin_capacitance(paths):
    """Sum each cell's input pin capacitance in typical Liberty files."""
    totals = {}
    for path in paths:
        unit = None
        cell = None
        depth = 0
        pin_depth = None
        direction = None
        capacitance = None
        with open(need(path)) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
                if match:
                    unit = float(match.group(1)) * {"ff": 1e-15, "pf": 1e-12}[match.group(2).lower()]
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = match.group(1)
                    totals.setdefault(cell, 0.0)
                match = re.match(r"(pin|bus)\s*\(", text)
                if match and cell and pin_depth is None:
                    pin_depth, direction, capacitance = depth, None, None
                if pin_depth is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"capacitance\s*:\s*([-\d.eE+]+)", text)
                    if match and capacitance is None:
                        capacitance = float(match.group(1))
                depth += text.count("{") - text.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    if direction == "input" and capacitance is not None:
                        if unit is None:
                            stop(f"{path} gives no capacitive load unit ahead of {cell}")
                        totals[cell] += capacitance * unit
                    pin_depth = None
                if depth <= 1 and "}" in text:
                    cell = None
    if not totals:
        stop(f"no cell in {' '.join(paths)}")
    return totals


def read_timing(path, period_ns):
    values = {}
    with open(need(path)) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = fields[1:]
    try:
        clock_min = float(values["clock_min_ns"][0])
        clock_max = float(values["clock_max_ns"][0])
        data_max = float(values["data_max_ns"][0])
        where = values["data_max_ns"][1]
    except (KeyError, IndexError, ValueError):
        stop(f"{path} lacks the clock window or the latest data arrival")
    burst = data_max - clock_min
    if burst <= 0:
        stop(f"{path}: the latest data arrival comes before the earliest clock")
    capped = min(burst, period_ns)
    return {"clock_min": clock_min, "clock_max": clock_max, "data_max": data_max, "where": where,
            "burst": capped, "uncapped": burst}


def read_decap(path):
    capacitance = {}
    with open(need(path), newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("corner") in ("typ", "typical"):
                try:
                    capacitance[row["cell"]] = float(row["capacitance_ff"]) * 1e-15
                except (KeyError, ValueError):
                    stop(f"{path}: the typical row of {row.get('cell')} cannot be read")
    if not capacitance:
        stop(f"{path} holds no typical row")
    return capacitance


def spef_total_farads(path):
    unit = None
    total = 0.0
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}[scale.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        stop(f"{path} gives no capacitance unit")
    return total * unit


# Decap census of the rows

def census(rows, cells, blockages, decap_farads, region_of):
    """Count the decap cells of each region and find every run of free row
    sites that holds no cell or only plain fill."""
    by_row = collections.defaultdict(list)
    decaps = collections.Counter()
    farads = collections.Counter()
    for name, (master, x0, y0, x1, y1) in cells.items():
        if DECAP.match(master):
            if master not in decap_farads:
                stop(f"the decap table has no typical capacitance of {master}")
            region = region_of(name)
            decaps[region] += 1
            farads[region] += decap_farads[master]
        if not FILL.match(master):
            by_row[round(y0, 3)].append((x0, x1))
    missing = []
    for y, x, count, step in rows:
        blocked = [(b[0], b[2]) for b in blockages if b[1] < y + 1e-3 and b[3] > y + 1e-3]
        taken = sorted(by_row.get(round(y, 3), []) + blocked)
        end = x + count * step
        cursor = x
        for left, right in taken + [(end, end)]:
            if right <= x or left >= end:
                continue
            if left > cursor:
                sites = int(round((min(left, end) - cursor) / step))
                if sites >= MISSING_SITES:
                    missing.append((cursor, y, sites, (cursor + min(left, end)) / 2.0))
            cursor = max(cursor, right)
    return decaps, farads, missing


# Droop of a region

def droop(charge, burst, resistance, capacitance):
    if charge <= 0 or resistance <= 0:
        return 0.0
    current = charge / burst
    if capacitance <= 0:
        return current * resistance
    return current * resistance * (1.0 - math.exp(-burst / (resistance * capacitance)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--decap", required=True)
    parser.add_argument("--engine-runs", nargs="+", required=True)
    parser.add_argument("--engine-master", default="frg_engine")
    parser.add_argument("--engine-def")
    parser.add_argument("--engine-timing")
    parser.add_argument("--tile", nargs=2, type=float, default=[75.0, 75.6])
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="typical Liberty of the engine's cells, for their input pin capacitance")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    period_ns = 1e9 / FREQUENCY_HZ
    sizes = read_sizes(args.lef)
    decap_farads = read_decap(args.decap)
    factor = engine_factor(args.engine_runs)
    timing = read_timing(args.timing, period_ns)
    say(f"{args.level} burst {timing['burst']:.3f} ns: clock at the registers {timing['clock_min']:.3f} "
        f"to {timing['clock_max']:.3f} ns, latest data {timing['data_max']:.3f} ns at {timing['where']}")
    die, rows, cells, blockages = read_def(args.layout, sizes)
    say(f"{args.level} {len(cells)} placed instances, {len(rows)} rows from {args.layout}")
    power = read_power(args.run)
    read_report(args.run, "ir")
    nets = args.supplies + [args.ground]
    static = {net: read_static(args.run, net) for net in nets}
    volts = static[args.ground][0]
    say(f"{args.level} {len(power)} instances' power from {args.run}")

    # Place every instance of the power run in a region
    tile_x, tile_y = args.tile
    columns = math.ceil((die[2] - die[0]) / tile_x - 1e-9)

    def tile_of(x, y):
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            return None
        column = min(int((x - die[0]) // tile_x), columns - 1)
        return int((y - die[1]) // tile_y) * columns + column

    def tile_name(index):
        row, column = divmod(index, columns)
        return f"x{die[0] + column * tile_x:.0f} y{die[1] + row * tile_y:.1f}"

    region = {}
    order = {}
    for name, (master, x0, y0, x1, y1) in cells.items():
        if master == args.engine_master or master.startswith("RM_"):
            region[name] = name
            order[name] = math.inf
        else:
            index = tile_of((x0 + x1) / 2.0, (y0 + y1) / 2.0)
            region[name] = tile_name(index) if index is not None else None
            order[region[name]] = index if index is not None else math.inf
    decaps, farads, missing = census(rows, cells, blockages, decap_farads, lambda name: region[name])
    outside = [name for name in power if region.get(name) is None]
    for name in outside[:5]:
        fail(f"{name} of the power run lies in no region of {args.layout}")
    if outside:
        stop(f"{len(outside)} instances of the power run lie in no region")
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        stop(f"{len(unpowered)} placed instances have no power in {args.run}, first {unpowered[0]}")

    supply_of = {}
    for net in args.supplies:
        for name in static[net][2]:
            supply_of[name] = net
    no_supply = [name for name, (_, dynamic) in power.items() if dynamic > 0 and name not in supply_of]
    if no_supply:
        stop(f"{len(no_supply)} instances draw power on no supply of {' '.join(args.supplies)}, first {no_supply[0]}")

    # Gather each region's load, static current and drop
    # The engine factor scales the engine's own cells; at the top only the
    # engines, whose regions take their own run's power below.
    cell_factor = 1.0 if args.engine_def else factor
    regions = {}
    for name, (master, dynamic) in power.items():
        key = region[name]
        entry = regions.setdefault(key, {"supply": supply_of.get(name), "dynamic": 0.0, "amps": collections.Counter(),
                                         "drops": collections.defaultdict(list), "order": order[key],
                                         "burst": timing["burst"], "decaps": decaps[key], "farads": farads[key]})
        # A tile of fill and decap alone has no supply terminal in the drop
        # run and no load; its rows are the level's first supply's
        supply = supply_of.get(name, args.supplies[0] if key not in cells else None)
        if supply and entry["supply"] is None:
            entry["supply"] = supply
        elif supply and entry["supply"] != supply:
            stop(f"region {key} holds cells of {entry['supply']} and {supply}")
        entry["dynamic"] += dynamic * LOAD_SCALE * cell_factor
        for net in nets:
            net_volts, watts, terminals = static[net]
            if name in watts:
                entry["amps"][net] += watts[name] / net_volts
            for voltage in terminals.get(name, []):
                entry["drops"][net].append(voltage if net == args.ground else net_volts - voltage)
    missing_by_region = collections.Counter()
    missing_where = {}
    for x, y, sites, centre in missing:
        index = tile_of(centre, y + 1.0)
        key = tile_name(index) if index is not None else "outside the die"
        missing_by_region[key] += 1
        missing_where.setdefault(key, (x, y, sites))
    for key, count in sorted(missing_by_region.items()):
        x, y, sites = missing_where[key]
        fail(f"{args.level} region {key}: {count} runs of {MISSING_SITES} or more free sites hold no decap, "
             f"first {sites} sites at ({x:.2f}, {y:.2f})")

    # The engines at the top: each is one region, at its own run's power
    if args.engine_def:
        engine_cells = read_def(args.engine_def, read_sizes(args.lef))[2]
        engine_decaps = sum(1 for master, *_ in engine_cells.values() if DECAP.match(master))
        engine_farads = sum(decap_farads.get(master, 0.0) for master, *_ in engine_cells.values()
                            if DECAP.match(master))
        engine_power = read_power(args.engine_runs[0])
        engine_dynamic = sum(dynamic for _, dynamic in engine_power.values()) * LOAD_SCALE * factor
        engine_burst = read_timing(args.engine_timing, period_ns)["burst"]
        for key, entry in regions.items():
            if key in cells and cells[key][0] == args.engine_master:
                entry.update(dynamic=engine_dynamic, burst=engine_burst, decaps=engine_decaps, farads=engine_farads)
        say(f"{args.level} each engine: {engine_decaps} decap cells, {engine_farads * 1e12:.1f} pF, "
            f"{engine_dynamic * 1e3:.3f} mW dynamic at {LOAD_SCALE} x {factor:.5f} times the flood")

    # Judge every region's rail pair
    out = [f"Droop after the clock edge, {args.level}",
           f"run {args.run}, layout {args.layout}",
           f"load {LOAD_SCALE} x {factor:.5f} (engine) times the flood's dynamic power, leakage left out; "
           f"{FREQUENCY_HZ / 1e6:.0f} MHz, {volts} V; tiles {tile_x} x {tile_y} um",
           f"burst {timing['burst']:.3f} ns from the earliest clock at a register ({timing['clock_min']:.3f} ns) "
           f"to the latest data ({timing['data_max']:.3f} ns at {timing['where']})",
           f"budget {args.budget_mv:.1f} mV for the rail pair", ""]
    results = []
    for key, entry in regions.items():
        supply = entry["supply"]
        if supply is None:
            continue
        charge = entry["dynamic"] / (FREQUENCY_HZ * volts)
        resistance = {}
        for net in (supply, args.ground):
            amps = entry["amps"][net]
            drops = entry["drops"][net]
            resistance[net] = (sum(drops) / len(drops)) / amps if amps > 0 and drops else 0.0
        pair = resistance[supply] + resistance[args.ground]
        burst = entry["burst"] * 1e-9
        dv = droop(charge, burst, pair, entry["farads"])
        half = droop(charge, burst / 2.0, pair, entry["farads"])
        bound = charge / entry["farads"] if entry["farads"] > 0 else math.inf
        results.append((key, supply, entry, charge, resistance, pair, burst, dv, half, bound))
        if dv * 1e3 > args.budget_mv:
            fail(f"{args.level} region {key} ({supply}, {args.ground}): droop {dv * 1e3:.2f} mV over "
                 f"the budget {args.budget_mv:.1f} mV")

    results.sort(key=lambda r: (r[2]["order"], r[0]))
    for net in nets:
        rows_of_net = [r for r in results if net in (r[1], args.ground)]
        out.append(f"Rail {net}")
        out.append(f"{'region':24} {'decaps':>7} {'C pF':>8} {'Pdyn mW':>8} {'Q pC':>8} {'R ohm':>8} "
                   f"{'pair R':>8} {'RC ns':>8} {'tb ns':>6} {'rail mV':>8} {'pair mV':>8} {'budget':>7} "
                   f"{'margin':>7} {'Q/C mV':>8} {'tb/2 mV':>8}")
        for key, supply, entry, charge, resistance, pair, burst, dv, half, bound in rows_of_net:
            share = resistance[net] / pair if pair > 0 else 0.0
            out.append(f"{key:24} {entry['decaps']:7d} {entry['farads'] * 1e12:8.2f} {entry['dynamic'] * 1e3:8.3f} "
                       f"{charge * 1e12:8.2f} {resistance[net]:8.4g} {pair:8.4g} "
                       f"{pair * entry['farads'] * 1e9:8.3f} {burst * 1e9:6.3f} {dv * share * 1e3:8.3f} "
                       f"{dv * 1e3:8.3f} {args.budget_mv:7.1f} {args.budget_mv - dv * 1e3:7.2f} "
                       f"{bound * 1e3:8.1f} {half * 1e3:8.3f}")
        count = sum(r[2]["decaps"] for r in rows_of_net)
        total = sum(r[2]["farads"] for r in rows_of_net)
        worst = max(rows_of_net, key=lambda r: r[7])
        worst_half = max(r[8] for r in rows_of_net)
        share = worst[4][net] / worst[5] if worst[5] > 0 else 0.0
        summary = (f"{args.level} {net}: {count} decap cells, {total * 1e12:.1f} pF; worst region {worst[0]} "
                   f"{worst[7] * share * 1e3:.3f} mV on {net}, {worst[7] * 1e3:.3f} mV on the pair against "
                   f"{args.budget_mv:.1f} mV; at half the burst {worst_half * 1e3:.3f} mV")
        out.append(summary)
        out.append("")
        say(summary)

    # The load switch charges every engine's supply
    if args.engine_def:
        engine_count = sum(1 for master, *_ in cells.values() if master == args.engine_master)
        wiring = spef_total_farads(next(
            (os.path.join(args.engine_runs[0], "parasitics", f) for f in sorted(os.listdir(
                os.path.join(args.engine_runs[0], "parasitics"))) if f.startswith("typ") and f.endswith(".spef")),
            os.path.join(args.engine_runs[0], "parasitics", "typ.spef")))
        switched = engine_count * (engine_farads + wiring)
        current = switched * volts / (INRUSH_RAMP_US * 1e-6)
        line = (f"{args.level} VDD_SW: {engine_count} engines of {engine_farads * 1e12:.1f} pF decap and "
                f"{wiring * 1e12:.1f} pF of wiring in the typical parasitics each, {switched * 1e9:.3f} nF in all "
                f"without the cells' own and the SRAM arrays'; {current * 1e3:.3f} mA to charge it over a "
                f"{INRUSH_RAMP_US:.0f} us ramp")
        out.append(line)
        say(line)
        if args.liberty:
            pins = pin_capacitance(args.liberty)
            unknown = sorted({master for master, *_ in engine_cells.values()
                              if master not in pins and not FILL.match(master)})
            if unknown:
                stop(f"no typical Liberty gives the pins of {', '.join(unknown[:3])}")
            gates = sum(pins[master] for master, *_ in engine_cells.values() if master in pins
                        and not master.startswith("RM_"))
            macros = sum(pins[master] for master, *_ in engine_cells.values() if master.startswith("RM_"))
            with_pins = switched + engine_count * (gates + macros)
            line = (f"{args.level} VDD_SW: the input pins of each engine's cells hold {gates * 1e12:.1f} pF and "
                    f"of its SRAMs {macros * 1e12:.2f} pF in the typical Liberty; with them {with_pins * 1e9:.3f} nF "
                    f"in all, {with_pins * volts / (INRUSH_RAMP_US * 1e-6) * 1e3:.3f} mA over a "
                    f"{INRUSH_RAMP_US:.0f} us ramp")
            out.append(line)
            say(line)

    verdict = "FAIL" if failures else "PASS"
    out.extend(f"droop: FAIL {message}" for message in failures)
    out.append(f"droop: {verdict} {args.level}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    say(f"{verdict} {args.level}, tables in {args.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
