#!/usr/bin/env python3
"""Timing models against flat timing of their routed levels."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check: FAIL {message}")
    sys.exit(1)


# Liberty reading

def read_cell(path):
    """Return the cell name and its pins as (name, direction, [timing groups])."""
    if not Path(path).exists():
        fail(f"no model {path}")
    text = Path(path).read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*{', text, re.M)
    if not cell:
        fail(f"{path} holds no cell")
    pins = []
    buses = {}
    for match in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*{', text[cell.end():], re.M):
        start = cell.end() + match.end()
        body = group_body(text, start)
        name = match.group(2)
        if match.group(1) == "bus":
            buses[name] = direction_of(body, path, name)
            continue
        pins.append((name, direction_of(body, path, name), timing_groups(body)))
    return cell.group(1), pins, buses


def group_end(text, start):
    """Return the index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            fail("a Liberty group is not closed")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def group_body(text, start):
    return text[start:group_end(text, start) - 1]


def direction_of(body, path, name):
    found = re.search(r'direction\s*:\s*(\w+)', body)
    if not found:
        return ""
    return found.group(1)


def timing_groups(body):
    groups = []
    for match in re.finditer(r'timing\s*\(\s*\)\s*{', body):
        inner = group_body(body, match.end())
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', inner)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', inner)
        early = "sdf_cond" in inner
        groups.append((kind.group(1) if kind else "combinational",
                       related.group(1) if related else "", early, inner))
    return groups


# Wrapper netlist

def write_wrapper(model, out):
    cell, pins, buses = read_cell(model)
    ports = []
    widths = {}
    for name, direction, _ in pins:
        bit = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            low, high = widths.get(base, (index, index))
            widths[base] = (min(low, index), max(high, index))
            if base not in [port[0] for port in ports]:
                ports.append((base, buses.get(base, direction)))
        elif direction in ("input", "output"):
            ports.append((name, direction))
    lines = [f"module {cell}_wrapper ("]
    declarations = []
    for name, direction in ports:
        if name in widths:
            low, high = widths[name]
            declarations.append(f"  {direction} [{high}:{low}] {name}")
        else:
            declarations.append(f"  {direction} {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {cell} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"check: wrapper of {cell} with {len(ports)} ports in {out}")


# Comparison

# Share of a path's delay inside the block that covers table interpolation
# and the port nets that a model holds as lumped capacitance
PATH_SHARE = 0.01


def read_worst(reports):
    """Return {(group, check): [(selection, slack, latency, start, end, cut)]} of one side."""
    summary = Path(reports) / "worst.txt"
    if not summary.exists():
        fail(f"no report {summary}")
    worst = {}
    for line in summary.read_text().splitlines():
        words = line.split()
        if len(words) < 5:
            fail(f"{summary} has a short line: {line}")
        group, check, selection, kind, cut = words[:5]
        rows = worst.setdefault((group, check), [])
        if kind == "none":
            rows.append((selection, None, None, "", "", int(cut)))
            continue
        if len(words) != 9:
            fail(f"{summary} has a line it cannot read: {line}")
        slack = float(words[5])
        latency = None if words[6] == "-" else float(words[6])
        rows.append((selection, slack, latency, words[7], words[8], int(cut)))
    if not worst:
        fail(f"{summary} is empty")
    return worst


def read_path(reports, group, check, selection):
    path = Path(reports) / f"{group}_{check}_{selection}.json"
    if not path.exists():
        fail(f"no report {path}")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path} holds no path")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        fail(f"{path} holds no path")
    return min(checks, key=lambda entry: entry["slack"])


def clock_path(entry):
    return entry.get("target_clock_path") or entry.get("source_clock_path") or []


def early_port_arrivals(reports, worst):
    """Clock port arrival of each clock on the early side, from the setup paths of inputs."""
    arrivals = {}
    for (group, check), rows in worst.items():
        for selection, slack, _, _, _, _ in rows:
            if check != "setup" or selection != "from" or slack is None:
                continue
            entry = read_path(reports, group, check, selection)
            points = entry.get("target_clock_path") or []
            if points and entry.get("target_clock_edge") == "rise":
                arrivals.setdefault(entry["target_clock"], points[0]["arrival"] * 1e9)
    return arrivals


def compare_set(label, folder):
    """Compare one mode and corner; return its table rows and the number of failures."""
    flat_reports = Path(folder) / "flat"
    model_reports = Path(folder) / "model"
    flat = read_worst(flat_reports)
    model = read_worst(model_reports)
    if set(flat) != set(model):
        fail(f"{label}: the two sides report different groups")
    ports = {}
    for side in (flat_reports, model_reports):
        for line in (side / "ports.txt").read_text().splitlines():
            ports.setdefault(line.split()[0], set()).add(line)
    for group, lines in ports.items():
        if len(lines) != 1:
            fail(f"{label}: group {group} holds other ports in the model than in the routed level")
    early = early_port_arrivals(flat_reports, flat)
    rows = []
    failures = 0
    for group in dict.fromkeys(group for group, _ in flat):
        words = []
        failed = False
        for check in ("setup", "hold"):
            row = compare_check(label, group, check, flat, model, flat_reports, model_reports, early)
            rows.append(row)
            model_slack, flat_slack, difference, tolerance, note, verdict = row[3], row[4], row[5], row[6], row[7], row[9]
            if model_slack is None and flat_slack is None:
                words.append(f"{check} n/a")
            elif difference is None:
                words.append(f"{check} model {number(model_slack)} flat {number(flat_slack)}, one side has no path")
            else:
                words.append(f"{check} model {model_slack:.3f} flat {flat_slack:.3f} difference {difference:+.3f}"
                             f" tolerance {tolerance:.3f}" + (f" ({note})" if note else ""))
            failed = failed or verdict == "FAIL"
        if failed:
            failures += 1
        prefix = "check: FAIL" if failed else "check:"
        print(f"{prefix} {label} {group}: " + ", ".join(words))
    return rows, failures


def compare_check(label, group, check, flat, model, flat_reports, model_reports, early):
    """One table row: label, group, check, model, flat, difference, tolerance, note, cut, verdict."""
    flat_best = worst_of(flat[(group, check)])
    model_best = worst_of(model[(group, check)])
    cut = sum(row[5] for row in flat[(group, check)])
    if flat_best is None and model_best is None:
        return (label, group, check, None, None, None, None, "", cut, "")
    if flat_best is None or model_best is None:
        return (label, group, check, slack_of(model_best), slack_of(flat_best), None, None, "", cut, "FAIL")
    flat_entry = read_path(flat_reports, group, check, flat_best[0])
    model_entry = read_path(model_reports, group, check, model_best[0])
    flat_slack = flat_best[1]
    note = ""
    latency = 0.0
    if flat_best[2] is not None:
        clock = flat_entry.get("target_clock") or "clk"
        if clock not in early:
            fail(f"{label}: no input path gives the early arrival at the {clock} port")
        latency = flat_best[2] - early[clock]
        flat_slack += latency
        note = f"flat {flat_best[1]:.3f} plus capture latency {latency:.3f}"
    tolerance = path_tolerance(flat_entry, model_entry, latency)
    difference = model_best[1] - flat_slack
    verdict = "FAIL" if abs(difference) > tolerance else ""
    return (label, group, check, model_best[1], flat_slack, difference, tolerance, note, cut, verdict)


def number(value):
    return "n/a" if value is None else f"{value:.3f}"


def worst_of(rows):
    timed = [row for row in rows if row[1] is not None]
    return min(timed, key=lambda row: row[1]) if timed else None


def slack_of(row):
    return None if row is None else row[1]


def path_tolerance(flat, model, latency):
    """Port arrivals that differ between the sides, plus a share of the flat path's delay."""
    flat_clock = clock_path(flat)
    model_clock = clock_path(model)
    clock_shift = 0.0
    block_latency = latency
    if flat_clock and model_clock:
        clock_shift = abs(model_clock[0]["arrival"] - flat_clock[0]["arrival"]) * 1e9
        block_latency = (flat_clock[-1]["arrival"] - flat_clock[0]["arrival"]) * 1e9
    data_shift = 0.0
    if flat.get("target_clock_path") is not None or flat["type"] == "path_delay":
        data_shift = abs(model["source_path"][0]["arrival"] - flat["source_path"][0]["arrival"]) * 1e9
        data = (flat["data_arrival_time"] - flat["source_path"][0]["arrival"]) * 1e9
    else:
        data = (flat["data_arrival_time"] - flat_clock[-1]["arrival"]) * 1e9
    return clock_shift + data_shift + PATH_SHARE * (data + block_latency)


def compare(pairs, table):
    rows = []
    failures = 0
    for pair in pairs:
        name, _, folder = pair.partition("=")
        if not folder:
            fail(f"no folder in {pair}")
        label = " ".join(name.split("_"))
        set_rows, set_failures = compare_set(label, folder)
        rows += set_rows
        failures += set_failures
    if table:
        write_table(rows, table)
    compared = sum(1 for row in rows if row[5] is not None)
    empty = sum(1 for row in rows if row[3] is None and row[4] is None)
    print(f"check: {compared} slacks compared, {empty} n/a, {failures} groups failed")
    if failures:
        print("check: FAIL")
        sys.exit(1)
    print("check: PASS")


def write_table(rows, table):
    lines = []
    for label, group, check, model, flat, difference, tolerance, note, cut, verdict in rows:
        lines.append("\t".join([label, group, check, number(model), number(flat),
                                "" if difference is None else f"{difference:+.3f}",
                                number(tolerance) if tolerance is not None else "",
                                str(cut), verdict, note or ""]))
    Path(table).write_text("\n".join(lines) + "\n")


# Arc counts

ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "setup", "removal_rising": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "combinational": "through",
}


def count_arcs(pairs):
    """Print the arcs of each model by port group, early copies left out."""
    kinds = ["setup", "hold", "clock to output", "through"]
    print("arcs: model, group, " + ", ".join(kinds))
    for pair in pairs:
        model, _, ports = pair.partition("=")
        if not Path(ports).exists():
            fail(f"no port list {ports}")
        group_of = {}
        for line in Path(ports).read_text().splitlines():
            words = line.replace("{", "").replace("}", "").split()
            for port in words[1:]:
                group_of[port] = words[0]
        _, pins, _ = read_cell(model)
        counts = {}
        for name, _, timings in pins:
            group = group_of.get(name)
            for kind, _, early, _ in timings:
                if early or kind not in ARC_KINDS:
                    continue
                if group is None:
                    fail(f"{model}: pin {name} with arcs is in no group")
                row = counts.setdefault(group, dict.fromkeys(kinds, 0))
                row[ARC_KINDS[kind]] += 1
        for group in dict.fromkeys(words.split()[0] for words in Path(ports).read_text().splitlines()):
            row = counts.get(group, dict.fromkeys(kinds, 0))
            print(f"arcs: {Path(model).stem}, {group}, " + ", ".join(str(row[kind]) for kind in kinds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that instantiates the model")
    wrapper.add_argument("model")
    wrapper.add_argument("out")
    check = commands.add_parser("compare", help="compare model and flat slack of every group")
    check.add_argument("pairs", nargs="+", help="NAME=FOLDER, with flat/ and model/ in FOLDER")
    check.add_argument("--table")
    arcs = commands.add_parser("arcs", help="count each model's arcs by port group")
    arcs.add_argument("pairs", nargs="+", help="MODEL=PORTS, PORTS being a port list of the model's check")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.model, arguments.out)
    elif arguments.command == "arcs":
        count_arcs(arguments.pairs)
    else:
        compare(arguments.pairs, arguments.table)


if __name__ == "__main__":
    main()
