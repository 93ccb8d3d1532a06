#!/usr/bin/env python3
# Hand-off constraints in plain SDC

import argparse
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_fanout",
    "set_max_transition", "set_max_capacitance",
}
GETTERS = ("get_ports", "get_pins", "get_clocks", "get_cells", "get_nets")
OBJECT = re.compile(r"\[(%s) \{[^{}]*\}\]" % "|".join(GETTERS))
WORD = re.compile(r"\{\w+\}")
BUDGET = re.compile(r"^(set_(?:input|output)_delay) (.+) \[get_ports \{([^{}]*)\}\]$")
ON_PORT = re.compile(r"^(set_load|set_driving_cell) (.+) \[get_ports \{([^{}]*)\}\]$")
LISTED = re.compile(r"\[list ((?:\[(?:%s) \{[^{}]*\}\]\s*)+)\]" % "|".join(GETTERS))

# Reasons for the exceptions, by what they start from, and for the case
# analysis, each for the modes named or for every mode (None)
ASYNC_INPUTS = {"pwr_good", "rst_n", "aresetn", "trst_n"}
REASONS = [
    ({"capture"}, lambda line, design: "-from [get_clocks" in line and "-to [get_clocks" in line,
     "tck stays a free clock, asynchronous to the capture clocks. The MBIST start and status crossings "
     "between tck and clk keep a bound of one shift period and no hold check."),
    ({"capture"}, lambda line, design: design == "frg_top" and set(ports_in(line)) <= ASYNC_INPUTS and ports_in(line),
     "In test mode every reset reaches its reset pins straight from its pin, and the tester holds pwr_good "
     "and the resets still through a capture. Each keeps a bound of one shift period and no hold check."),
    ({"capture"}, lambda line, design: design == "frg_engine" and ports_in(line) == ["rst_n"],
     "In test mode rst_n reaches every reset pin past the engine's reset synchronizer, and the tester holds "
     "it still through a capture, so it keeps the engine's share of a cycle as a bound and no hold check."),
    (None, lambda line, design: "-from [get_clocks" in line and "-to [get_clocks" in line,
     "MBIST start and status cross between tck and clk through two-stage synchronizers. "
     "Each crossing is bound by one period of the capturing side and has no hold check."),
    (None, lambda line, design: design == "frg_top" and set(ports_in(line)) <= ASYNC_INPUTS and ports_in(line),
     "pwr_good and the resets reach only two-stage synchronizers (and, in test mode, the reset pins). "
     "Each is bound by one period of the clock that samples it and has no hold check."),
    (None, lambda line, design: design == "frg_engine" and ports_in(line) == ["rst_n"],
     "rst_n is released through the engine's reset synchronizer, so it gets the engine's share "
     "of a cycle as a bound and no hold check."),
]
CASES = [
    ({"capture"}, re.compile(r"^set_case_analysis (0 \[get_ports \{scan_en\}\]|1 \[get_ports \{test_mode\}\])$"),
     "The tester holds test_mode high and scan_en low for the capture cycle."),
    (None, re.compile(r"^set_case_analysis 0 \[get_ports \{(scan_en|test_mode)\}\]$"),
     "Scan is held off in this mode."),
    (None, re.compile(r"^set_case_analysis 1 \[get_ports \{(scan_en|test_mode)\}\]$"),
     "The tester holds scan_en and test_mode high for the whole of a shift."),
    (None, re.compile(r"^set_case_analysis 0 \[get_pins \{u_clamp\S*/B\}\]$"),
     "Every clamp enable is held low, as the power sequencer holds it while the engines are off."),
]
SECTIONS = [
    ("Clocks", {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                "set_clock_transition", "set_propagated_clock"}),
    ("Port budgets", {"set_input_delay", "set_output_delay"}),
    ("Exceptions", {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                    "set_clock_groups", "set_disable_timing"}),
    ("Case analysis", {"set_case_analysis"}),
    ("On-chip variation", {"set_timing_derate"}),
    ("Drivers and loads", {"set_driving_cell", "set_input_transition", "set_load"}),
    ("Design rules", {"set_max_fanout", "set_max_transition", "set_max_capacitance"}),
]


def ports_in(line):
    names = []
    for match in re.finditer(r"\[get_ports \{([^{}]*)\}\]", line):
        names.extend(match.group(1).split())
    return names


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def commands(text):
    """The SDC's commands, one a line, comments dropped and continuations joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    found = []
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            found.append(re.sub(r"\s+", " ", line))
    return found


def unlist(line):
    """[list [get_ports {a}] [get_ports {b}]] as [get_ports {a b}]."""
    def merge(match):
        parts = re.findall(r"\[(%s) \{([^{}]*)\}\]" % "|".join(GETTERS), match.group(1))
        kinds = {kind for kind, _ in parts}
        if len(kinds) != 1:
            fail(f"a list mixes {sorted(kinds)}: {line}")
        return "[%s {%s}]" % (kinds.pop(), " ".join(names for _, names in parts))
    return LISTED.sub(merge, line)


def plain_faults(line):
    """Why a command is not plain SDC, or an empty list."""
    faults = []
    word = line.split()[0]
    if word not in COMMANDS:
        faults.append(f"'{word}' is no SDC command of the hand-off")
    rest = WORD.sub("", OBJECT.sub("", line)).replace("[current_design]", "")
    for mark, what in (("$", "a variable"), ("[", "a command substitution"), (";", "a second command"),
                       ("\\", "a continuation"), ("{", "a brace outside an object")):
        if mark in rest:
            faults.append(f"{what} ('{mark}')")
    return faults


def read_facts(path):
    facts = {"clocks": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock":
                facts["clocks"].append(dict(zip(words[2::2], words[3::2]), name=words[1]))
            else:
                facts[words[0]] = " ".join(words[1:])
    return facts


def grouped(lines, pattern):
    """Commands that differ only in their port merged into one, in first-seen order."""
    order = []
    ports = {}
    others = []
    for line in lines:
        match = pattern.match(line)
        if not match:
            others.append(line)
            continue
        key = (match.group(1), match.group(2))
        if key not in ports:
            order.append(key)
            ports[key] = []
        ports[key].extend(match.group(3).split())
    merged = [f"{command} {options} [get_ports {{{' '.join(ports[(command, options)])}}}]"
              for command, options in order]
    return merged + others


def reference_comment(clock, corner, stage):
    if clock.get("reference", "none") == "none":
        return [f"# {clock['name']}: budgets count from the clock port {clock['port']}"]
    return [
        f"# {clock['name']}: budgets count from {clock['reference']}, the register clock pin nearest",
        f"# the mean arrival of {clock['name']} at this corner. {clock['name']} reaches it "
        f"{float(clock['arrival']):.3f} ns after the {clock['port']} port",
        f"# (mean of the registers {float(clock['mean']):.3f} ns). The pin belongs to this routed layout "
        f"({stage}) and this corner alone.",
    ]


def compose(args):
    facts = read_facts(args.facts)
    design = facts["design"]
    mode = facts["mode"]
    with open(args.raw) as stream:
        lines = [unlist(line) for line in commands(stream.read())]

    # Sort the commands into sections
    bodies = {title: [] for title, _ in SECTIONS}
    for line in lines:
        word = line.split()[0]
        if word == "current_design":
            continue
        for title, words in SECTIONS:
            if word in words:
                bodies[title].append(line)
                break
        else:
            fail(f"no section for '{word}': {line}")
    bodies["Port budgets"] = grouped(bodies["Port budgets"], BUDGET)
    bodies["Drivers and loads"] = grouped(bodies["Drivers and loads"], ON_PORT)

    # Header
    out = [
        f"# {design} constraints, {facts['mode']} mode, {facts['corner']} corner",
        "#",
        f"# Generated by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py from the routed layout",
        f"# ({facts['stage']}, commit {args.commit}) and {args.source}. Don't edit this file:",
        "# it changes with the layout.",
        "",
        f"current_design {design}",
    ]

    # Sections, with a reason above every exception and case analysis
    for title, _ in SECTIONS:
        if not bodies[title]:
            continue
        out += ["", f"# {title}"]
        if title == "Port budgets":
            for clock in facts["clocks"]:
                on_clock = [line for line in bodies[title] if f"-clock [get_clocks {{{clock['name']}}}]" in line]
                if on_clock:
                    out += reference_comment(clock, facts["corner"], facts["stage"]) + on_clock
            rest = [line for line in bodies[title]
                    if not any(f"-clock [get_clocks {{{clock['name']}}}]" in line for clock in facts["clocks"])]
            if rest:
                fail(f"budgets on no known clock: {rest[0]}")
            continue
        told = None
        for line in bodies[title]:
            reason = None
            if title == "Exceptions":
                reasons = [reason for modes, test, reason in REASONS
                           if (modes is None or mode in modes) and test(line, design)]
                if not reasons:
                    fail(f"no reason for the exception: {line}")
                reason = reasons[0]
            elif title == "Case analysis":
                reasons = [reason for modes, pattern, reason in CASES
                           if (modes is None or mode in modes) and pattern.match(line)]
                if not reasons:
                    fail(f"no reason for the case analysis: {line}")
                reason = reasons[0]
            if reason and reason != told:
                out += wrap(reason)
                told = reason
            out.append(line)

    # Every command must be plain
    faults = [(line, plain_faults(line)) for line in out if line and not line.startswith("#")]
    faults = [(line, why) for line, why in faults if why]
    for line, why in faults:
        print(f"handoff: FAIL not plain SDC, {', '.join(why)}: {line[:160]}")
    if faults:
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    count = sum(1 for line in out if line and not line.startswith("#"))
    print(f"handoff: {args.out}, {count} commands")


def wrap(text, width=76):
    lines, line = [], "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "#"
        line += " " + word
    return lines + [line]


def check(args):
    faults = 0
    for path in args.files:
        with open(path) as stream:
            text = stream.read()
        found = 0
        if re.search(r"\\\n", text):
            print(f"handoff: FAIL {path}: a line is continued")
            found += 1
        for line in commands(text):
            why = plain_faults(line)
            if why:
                print(f"handoff: FAIL {path}: {', '.join(why)}: {line[:160]}")
                found += 1
        print(f"handoff: {path} {'is not' if found else 'is'} plain SDC")
        faults += found
    return 1 if faults else 0


def read_results(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "source":
                continue
            if words[0] == "overall" and len(words) == 6:
                figures[("overall", words[1])] = {"paths": None, "wns": words[3], "tns": words[5]}
            elif words[0] == "group" and len(words) == 9:
                figures[(words[1], words[2])] = {"paths": words[4], "wns": words[6], "tns": words[8]}
            else:
                fail(f"{path}: unread line '{line.strip()}'")
    if not figures:
        fail(f"{path}: no figures")
    return figures


def compare(args):
    project = read_results(args.project)
    handoff = read_results(args.handoff)
    faults = 0
    for key in sorted(set(project) | set(handoff), key=lambda item: (item[0] != "overall", item)):
        if key not in project or key not in handoff:
            print(f"handoff: FAIL {args.label} {key[0]} {key[1]}: timed by one side alone")
            faults += 1
            continue
        ours, theirs = project[key], handoff[key]
        why = []
        if ours["paths"] != theirs["paths"]:
            why.append(f"endpoints {ours['paths']} against {theirs['paths']}")
        for figure in ("wns", "tns"):
            if "n/a" in (ours[figure], theirs[figure]):
                if ours[figure] != theirs[figure]:
                    why.append(f"{figure} {ours[figure]} against {theirs[figure]}")
            elif abs(float(ours[figure]) - float(theirs[figure])) > args.tolerance:
                why.append(f"{figure} {ours[figure]} against {theirs[figure]}")
        line = (f"{args.label} {key[0]:<14} {key[1]:<5} endpoints {str(ours['paths'] or '-'):>6} "
                f"wns {ours['wns']:>10} {theirs['wns']:>10} tns {ours['tns']:>10} {theirs['tns']:>10}")
        if why:
            print(f"handoff: FAIL {line}: {', '.join(why)}")
            faults += 1
        else:
            print(f"handoff: same {line}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="action", required=True)
    make = sub.add_parser("compose")
    make.add_argument("--raw", required=True)
    make.add_argument("--facts", required=True)
    make.add_argument("--source", required=True)
    make.add_argument("--commit", required=True)
    make.add_argument("--out", required=True)
    plain = sub.add_parser("check")
    plain.add_argument("files", nargs="+")
    same = sub.add_parser("compare")
    same.add_argument("--label", required=True)
    same.add_argument("--tolerance", type=float, default=0.001)
    same.add_argument("project")
    same.add_argument("handoff")
    args = parser.parse_args()
    if args.action == "compose":
        compose(args)
        return 0
    if args.action == "compare":
        return compare(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
