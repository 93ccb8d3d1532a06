#!/usr/bin/env python3
# Timer comparison of budget references and paths

import argparse
import re
import sys


# Stop with a reason
def fail(reason):
    print(f"timer: FAIL {reason}")
    sys.exit(1)


# Read a whole file, failing if it is missing
def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read each clock's reference pin from the hand-off writer's facts
def project_picks(facts):
    picks = {}
    for line in read_text(facts).splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] == "clock" and words[4] == "reference":
            picks[words[1]] = None if words[5] == "none" else words[5]
    if not picks:
        fail(f"{facts} names no clock")
    return picks


# Read each clock's reference pin from the constraints as sign-off read them
def signoff_picks(sdc):
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in read_text(sdc).splitlines():
        for clock, pin in pattern.findall(line):
            found.setdefault(clock, set()).add(pin)
    picks = {}
    for clock, pins in found.items():
        if len(pins) != 1:
            fail(f"{sdc} counts the budgets of {clock} from {len(pins)} registers")
        picks[clock] = pins.pop()
    return picks


# Read the middle arrival at each pin from a timer session's results
def arrivals(results):
    found = {}
    for line in read_text(results).splitlines():
        words = line.split()
        if len(words) == 9 and words[0] == "arrival":
            found[(words[1], words[2])] = float(words[8])
    return found


# List both reference pins of every clock for a timer session
def write_pins(args):
    project = project_picks(args.facts)
    signoff = signoff_picks(args.signoff_sdc)
    lines = []
    for clock in sorted(set(project) | set(signoff)):
        for pin in (project.get(clock), signoff.get(clock)):
            if pin and f"{clock} {pin}" not in lines:
                lines.append(f"{clock} {pin}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"timer: {len(lines)} reference registers of {args.label} into {args.out}")


# Compare the arrivals at both reference pins of every clock, in each session
# The difference is sign-off's register less the router's.
def compare_references(args):
    project = project_picks(args.facts)
    signoff = signoff_picks(args.signoff_sdc)
    sessions = [("router", arrivals(args.project)), ("sign-off", arrivals(args.signoff))]
    over = 0
    for clock in sorted(set(project) | set(signoff)):
        ours = project.get(clock)
        theirs = signoff.get(clock)
        if not ours or not theirs:
            print(f"timer: {args.label} {clock} router {ours or 'none'} sign-off {theirs or 'none'}: no pair to compare")
            continue
        figures = []
        for name, found in sessions:
            for pin in (ours, theirs):
                if (clock, pin) not in found:
                    fail(f"the {name} session of {args.label} has no arrival of {clock} at {pin}")
            difference = found[(clock, theirs)] - found[(clock, ours)]
            figures.append((name, found[(clock, ours)], found[(clock, theirs)], difference))
        same = "same register" if ours == theirs else "other register"
        worst = max(abs(figure[3]) for figure in figures)
        verdict = "over" if args.bound is not None and worst > args.bound else "ok"
        if verdict == "over":
            over += 1
        print(f"timer: {verdict} {args.label} {clock} {same}: router picks {ours}, sign-off picks {theirs}")
        for name, at_ours, at_theirs, difference in figures:
            print(f"timer:     {name:8} session {at_ours:.6f} {at_theirs:.6f} difference {difference * 1000:+.3f} ps")
        if args.table:
            with open(args.table, "a") as stream:
                row = [args.label.replace(" ", "\t"), clock, ours, theirs]
                row += [f"{figure[1]:.6f}\t{figure[2]:.6f}\t{figure[3] * 1000:+.3f}" for figure in figures]
                stream.write("\t".join(row) + "\n")
    if over:
        fail(f"{over} clocks of {args.label} count their budgets from registers more than "
             f"{args.bound * 1000:g} ps apart")


# Lines of a path report
POINT = re.compile(r"^\s*(?P<numbers>(?:-?[0-9.]+\s+)+)(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
ADJUSTMENT = re.compile(r"^\s*(?P<delay>-?[0-9.]+)\s+(?P<time>-?[0-9.]+)\s+(?P<what>clock uncertainty|clock reconvergence pessimism|library setup time|clock source latency)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


# Match a name given for a path's end to the point or one of its pins
def names_point(name, point):
    return not name or name == point or name.startswith(point + "/")


# Read the points of the first path, or of the path from start to end
def parse_path(text, start=None, end=None):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        first = block.splitlines()[0].split()[1]
        last = re.search(r"(?m)^Endpoint: (\S+)", block).group(1)
        if not names_point(start, first) or not names_point(end, last):
            continue
        points = []
        section = "launch"
        for line in block.splitlines():
            if re.search(r"clock \S+ \((rise|fall) edge\)", line):
                section = "launch" if not points else "capture"
            match = POINT.match(line)
            if match:
                numbers = [float(number) for number in match.group("numbers").split()]
                slew = numbers[-3] if len(numbers) >= 3 else None
                points.append({"section": section, "pin": match.group("pin"), "cell": match.group("cell"),
                               "edge": match.group("edge"), "slew": slew, "delay": numbers[-2],
                               "time": numbers[-1], "output": len(numbers) >= 4})
                continue
            match = ADJUSTMENT.match(line)
            if match:
                points.append({"section": section, "pin": match.group("what"), "cell": "", "edge": "",
                               "slew": None, "delay": float(match.group("delay")),
                               "time": float(match.group("time")), "output": False})
                continue
            match = SLACK.match(line)
            if match:
                return first, last, points, float(match.group("slack"))
    fail(f"no path from {start or 'any start'} to {end or 'any end'}")


# Set two reports of one path side by side
def compare_paths(args):
    start, end, signoff, signoff_slack = parse_path(read_text(args.signoff_report), args.start, args.end)
    _, _, project, project_slack = parse_path(read_text(args.project_report), start, end)
    print(f"timer: path from {start} to {end}")
    print(f"timer: slack sign-off {signoff_slack:.4f} router {project_slack:.4f} difference "
          f"{(project_slack - signoff_slack) * 1000:+.1f} ps")

    # A report without input pins gives each output the wire and the cell
    # together, so points are compared by arrival and the step since the last
    # point that both reports hold
    keys = {(point["section"], point["pin"]) for point in signoff}
    shared = [point for point in project if (point["section"], point["pin"]) in keys]
    times = {(point["section"], point["pin"]): point for point in signoff}
    only_project = [point for point in project if (point["section"], point["pin"]) not in keys]
    project_keys = {(point["section"], point["pin"]) for point in project}
    only_signoff = [point for point in signoff if (point["section"], point["pin"]) not in project_keys]
    print(f"{'section':8} {'point':58} {'slew s/r':>15} {'step s/r':>15} {'time s/r':>17} {'diff ps':>8}")
    previous = None
    differing = 0
    for point in shared:
        theirs = times[(point["section"], point["pin"])]
        if previous and previous[0] == point["section"]:
            step_ours = point["time"] - previous[1]
            step_theirs = theirs["time"] - previous[2]
        else:
            step_ours = point["delay"]
            step_theirs = theirs["delay"]
        previous = (point["section"], point["time"], theirs["time"])
        difference = (step_ours - step_theirs) * 1000
        if abs(difference) < args.threshold * 1000 and not args.all:
            continue
        differing += 1
        slews = "" if point["slew"] is None or theirs["slew"] is None else f"{theirs['slew']:.4f}/{point['slew']:.4f}"
        label = f"{point['edge']} {point['pin']} {point['cell']}".strip()
        print(f"{point['section']:8} {label[:58]:58} {slews:>15} {step_theirs:.4f}/{step_ours:.4f} "
              f"{theirs['time']:.4f}/{point['time']:.4f} {difference:+8.1f}")
    print(f"timer: {differing} of {len(shared)} shared points differ by {args.threshold * 1000:g} ps or more")
    for name, points in (("sign-off", only_signoff), ("router", only_project)):
        pins = [point["pin"] for point in points if point["output"]]
        if pins:
            print(f"timer: only the {name} report passes {' '.join(pins)}")


def main():
    parser = argparse.ArgumentParser(description="Timer comparison of budget references and paths")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="list both timers' reference registers for a session")
    pins.add_argument("--facts", required=True)
    pins.add_argument("--signoff-sdc", required=True)
    pins.add_argument("--label", default="")
    pins.add_argument("--out", required=True)

    references = commands.add_parser("references", help="compare the arrivals at both reference registers")
    references.add_argument("--facts", required=True)
    references.add_argument("--signoff-sdc", required=True)
    references.add_argument("--project", required=True)
    references.add_argument("--signoff", required=True)
    references.add_argument("--label", default="")
    references.add_argument("--bound", type=float)
    references.add_argument("--table")

    paths = commands.add_parser("paths", help="set two reports of one path side by side")
    paths.add_argument("--signoff-report", required=True)
    paths.add_argument("--project-report", required=True)
    paths.add_argument("--start")
    paths.add_argument("--end")
    paths.add_argument("--threshold", type=float, default=0.0005)
    paths.add_argument("--all", action="store_true")

    args = parser.parse_args()
    {"pins": write_pins, "references": compare_references, "paths": compare_paths}[args.command](args)


if __name__ == "__main__":
    main()
