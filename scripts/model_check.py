#!/usr/bin/env python3
"""Timing models against flat timing of their routed levels."""

import argparse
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

FIELDS = ("port group direction check kind cut slack start_arrival end_arrival launch_clock launch_arrival"
          " capture_clock capture_port capture_pin latency startpoint endpoint").split()
PORT_HEADER = ("set", "group", "port", "direction", "check", "model", "flat", "difference", "tolerance", "cut",
               "verdict", "note")
GROUP_HEADER = ("set", "group", "check", "model", "flat", "difference", "tolerance", "verdict", "note")
TIMES = ("slack", "start_arrival", "end_arrival", "launch_arrival", "capture_port", "capture_pin", "latency")


def read_paths(reports):
    """Return {(port, check): row} of one side, each row a dict of FIELDS."""
    listing = Path(reports) / "paths.txt"
    if not listing.exists():
        fail(f"no report {listing}")
    lines = listing.read_text().splitlines()
    if not lines or not re.fullmatch(r"# end of \d+ ports", lines[-1]):
        fail(f"{listing} is cut short")
    rows = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 6 and words[4] in ("none", "clock"):
            row = dict(zip(FIELDS, words))
        elif len(words) == len(FIELDS) and words[4] == "path":
            row = dict(zip(FIELDS, words))
            for name in TIMES:
                row[name] = None if row[name] == "-" else float(row[name])
        else:
            fail(f"{listing} has a line it cannot read: {line}")
        row["cut"] = int(row["cut"])
        rows[(row["port"], row["check"])] = row
    if not rows:
        fail(f"{listing} is empty")
    groups = []
    group_list = Path(reports) / "ports.txt"
    if not group_list.exists():
        fail(f"no port list {group_list}")
    for line in group_list.read_text().splitlines():
        group, *ports = line.replace("{", "").replace("}", "").split()
        groups.append(group)
        for port in ports:
            for check in ("setup", "hold"):
                if rows.get((port, check), {}).get("group") != group:
                    fail(f"{listing} has no {check} line of {port} in group {group}")
    return rows, groups


def path_tolerance(flat, model):
    """Port arrivals that differ between the sides, plus a share of the flat path's delay."""
    shift = 0.0
    for name in ("launch_arrival", "capture_port"):
        if flat[name] is not None and model[name] is not None:
            shift += abs(model[name] - flat[name])
    if flat["launch_arrival"] is None and model["launch_arrival"] is None:
        shift += abs(model["start_arrival"] - flat["start_arrival"])
    origin = flat["start_arrival"] if flat["launch_arrival"] is None else flat["launch_arrival"]
    latency = flat["latency"] or 0.0
    if flat["capture_pin"] is not None:
        latency = flat["capture_pin"] - flat["capture_port"]
    return shift + PATH_SHARE * (flat["end_arrival"] - origin + latency)


def compare_path(flat, model):
    """Return model slack, flat slack, difference, tolerance, verdict and note of one port and check."""
    flat_timed = flat["kind"] == "path"
    model_timed = model["kind"] == "path"
    if not flat_timed and not model_timed:
        note = "clock port" if "clock" in (flat["kind"], model["kind"]) else "no path on either side"
        return None, None, None, None, "n/a", note
    if not flat_timed or not model_timed:
        flat_slack = flat["slack"] if flat_timed else None
        model_slack = model["slack"] if model_timed else None
        return model_slack, flat_slack, None, None, "FAIL", "one side has no path"
    note = ""
    flat_slack = flat["slack"]
    if flat["latency"] is not None:
        flat_slack += flat["latency"]
        note = f"flat {flat['slack']:.3f} plus capture latency {flat['latency']:.3f}"
    for name in ("launch_clock", "capture_clock"):
        if flat[name] != model[name]:
            return (model["slack"], flat_slack, None, None, "FAIL",
                    f"{name.replace('_', ' ')} {model[name]} in the model, {flat[name]} in the routed level")
    tolerance = path_tolerance(flat, model)
    difference = model["slack"] - flat_slack
    verdict = "FAIL" if abs(difference) > tolerance else "pass"
    return model["slack"], flat_slack, difference, tolerance, verdict, note


def describe(check, result):
    model_slack, flat_slack, difference, tolerance, verdict, note = result
    if verdict == "n/a":
        return f"{check} n/a"
    if difference is None:
        return f"{check} model {number(model_slack)} flat {number(flat_slack)}, {note}"
    return (f"{check} model {model_slack:.3f} flat {flat_slack:.3f} difference {difference:+.3f}"
            f" tolerance {tolerance:.3f}" + (f" ({note})" if note else ""))


def group_worst(rows):
    timed = [row for row in rows if row["kind"] == "path"]
    if timed:
        return min(timed, key=lambda row: row["slack"])
    return rows[0]


def compare_set(label, folder):
    """Compare every port of one mode and corner; return table rows, group rows and counts."""
    flat, order = read_paths(Path(folder) / "flat")
    model, _ = read_paths(Path(folder) / "model")
    if set(flat) != set(model):
        only = sorted(" ".join(key) for key in set(flat) ^ set(model))
        fail(f"{label}: the two sides list other ports: {', '.join(only[:5])}")
    groups = {}
    for key, row in flat.items():
        if model[key]["group"] != row["group"]:
            fail(f"{label}: port {row['port']} is in group {row['group']} in the routed level"
                 f" and {model[key]['group']} in the model")
        groups.setdefault(row["group"], set()).add(row["port"])
    order += sorted(set(groups) - set(order))
    groups = {group: groups[group] for group in order if group in groups}

    # Port by port
    rows = []
    ports = {"compared": 0, "n/a": 0, "FAIL": 0, "in": 0, "out": 0}
    nearest = None
    for group in groups:
        for port in sorted(groups[group], key=natural):
            verdicts = set()
            for check in ("setup", "hold"):
                result = compare_path(flat[(port, check)], model[(port, check)])
                verdicts.add(result[4])
                rows.append((label, group, port, flat[(port, check)]["direction"], check)
                            + result[:4] + (flat[(port, check)]["cut"],) + result[4:])
                if result[4] == "FAIL":
                    print(f"check: FAIL {label} port {port} {describe(check, result)} ({group})")
                if result[3] is not None:
                    share = abs(result[2]) / result[3]
                    if nearest is None or share > nearest[0]:
                        nearest = (share, port, check, result[2], result[3])
            ports["in" if flat[(port, "setup")]["direction"] == "input" else "out"] += 1
            if "FAIL" in verdicts:
                ports["FAIL"] += 1
            elif verdicts == {"n/a"}:
                ports["n/a"] += 1
            else:
                ports["compared"] += 1

    # Group by group, as a summary
    group_rows = []
    for group in groups:
        words = []
        verdicts = set()
        for check in ("setup", "hold"):
            flat_worst = group_worst([flat[(port, check)] for port in groups[group]])
            model_worst = group_worst([model[(port, check)] for port in groups[group]])
            result = compare_path(flat_worst, model_worst)
            verdicts.add(result[4])
            words.append(describe(check, result))
            group_rows.append((label, group, check) + result)
        outcome = "outside tolerance" if "FAIL" in verdicts else "n/a" if verdicts == {"n/a"} else "within tolerance"
        print(f"check: {label} group {group}: " + ", ".join(words) + f"; {outcome}")

    total = ports["in"] + ports["out"]
    summary = (f"check: {label}: {total} ports ({ports['in']} in, {ports['out']} out), {ports['compared']} compared,"
               f" {ports['n/a']} n/a, {ports['FAIL']} failed")
    if nearest:
        share, port, check, difference, tolerance = nearest
        summary += f"; nearest its tolerance {port} {check} {difference:+.3f} of {tolerance:.3f}"
    print(summary)
    return rows, group_rows, ports


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(value):
    return "n/a" if value is None else f"{value:.3f}"


def compare(pairs, table, group_table):
    rows = []
    group_rows = []
    totals = {"compared": 0, "n/a": 0, "FAIL": 0}
    for pair in pairs:
        name, _, folder = pair.partition("=")
        if not folder:
            fail(f"no folder in {pair}")
        label = " ".join(name.split("_"))
        set_rows, set_groups, ports = compare_set(label, folder)
        rows += set_rows
        group_rows += set_groups
        for key in totals:
            totals[key] += ports[key]
    if table:
        write_table(rows, table, PORT_HEADER)
    if group_table:
        write_table(group_rows, group_table, GROUP_HEADER)
    print(f"check: {len(pairs)} models, {totals['compared']} ports compared, {totals['n/a']} n/a,"
          f" {totals['FAIL']} failed")
    if totals["FAIL"]:
        print("check: FAIL")
        sys.exit(1)
    print("check: PASS")


def write_table(rows, table, header):
    """Write rows as tab-separated text, n/a or empty where there is no value."""
    lines = ["\t".join(header)]
    for row in rows:
        cells = []
        for name, value in zip(header, row):
            if value is None:
                cells.append("n/a" if name in ("model", "flat") else "")
            elif name == "difference":
                cells.append(f"{value:+.3f}")
            elif isinstance(value, float):
                cells.append(f"{value:.3f}")
            else:
                cells.append(str(value))
        lines.append("\t".join(cells))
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
    check = commands.add_parser("compare", help="compare model and flat slack of every port")
    check.add_argument("pairs", nargs="+", help="NAME=FOLDER, with flat/ and model/ in FOLDER")
    check.add_argument("--table", help="write every port's slacks here")
    check.add_argument("--groups", help="write each group's worst slacks here")
    arcs = commands.add_parser("arcs", help="count each model's arcs by port group")
    arcs.add_argument("pairs", nargs="+", help="MODEL=PORTS, PORTS being a port list of the model's check")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.model, arguments.out)
    elif arguments.command == "arcs":
        count_arcs(arguments.pairs)
    else:
        compare(arguments.pairs, arguments.table, arguments.groups)


if __name__ == "__main__":
    main()
