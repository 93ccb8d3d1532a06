#!/usr/bin/env python3
"""Damaged copies of a timing model: one check arc removed, two raised."""

import re
import sys
from pathlib import Path

# Read Liberty groups and port slacks as the model check does
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from model_check import group_end, natural, read_paths  # noqa: E402

# Raise of a setup arc, far above every tolerance of the check (82 ps at most)
RAISE = 0.2


def find_arc(text, pin, kind):
    """Return the start and end of the first timing group of this kind on this pin."""
    found = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*{', text)
    if not found:
        sys.exit(f"damage: no pin {pin}")
    pin_end = group_end(text, found.end())
    for timing in re.finditer(r'timing\(\)\s*{', text[found.end():pin_end]):
        start = found.end() + timing.start()
        end = group_end(text, found.end() + timing.end())
        if re.search(r'timing_type\s*:\s*' + kind + r'\s*;', text[start:end]):
            return start, end
    return None


def raise_values(block, amount):
    def raised(match):
        numbers = [f"{float(value) + amount:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', raised, block)


def write(path, text, message):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
    print(f"damage: {path} {message}")


def behind_worst(text, flat):
    """Pick the input nearest its group's worst setup slack of those at least twice the raise behind it.

    The raise then leaves the group's worst setup slack where it was.
    """
    rows, _ = read_paths(flat)
    worst = {}
    for (port, check), row in rows.items():
        if check == "setup" and row["kind"] == "path":
            worst[row["group"]] = min(worst.get(row["group"], row["slack"]), row["slack"])
    candidates = []
    for (port, check), row in rows.items():
        if check != "setup" or row["kind"] != "path" or row["direction"] != "input" or row["latency"] is not None:
            continue
        behind = row["slack"] - worst[row["group"]]
        if behind >= 2 * RAISE and find_arc(text, port, "setup_rising"):
            candidates.append((behind, natural(port), port, row))
    if not candidates:
        sys.exit(f"damage: no input in {flat} lies {2 * RAISE:.1f} ns behind its group's worst setup slack")
    behind, _, port, row = min(candidates)
    print(f"damage: {port} ({row['group']}) has setup slack {row['slack']:.3f} in the routed level,"
          f" {behind:.3f} behind the group's worst {worst[row['group']]:.3f}")
    return port, row["group"]


# Read the model
if len(sys.argv) != 4:
    sys.exit("usage: model_damage.py MODEL FLAT_REPORTS OUT")
model, flat, out = sys.argv[1:]
text = Path(model).read_text()
name = Path(model).name

# Remove the only check arc of rst_n
span = find_arc(text, "rst_n", "setup_rising")
if not span:
    sys.exit("damage: rst_n has no setup arc")
start, end = span
write(f"{out}/arc_removed/{name}", text[:start] + text[end:], "lacks the setup arc of rst_n")

# Raise the setup arc of cfg_hash_key[21], its group's worst
span = find_arc(text, "cfg_hash_key[21]", "setup_rising")
if not span:
    sys.exit("damage: cfg_hash_key[21] has no setup arc")
start, end = span
write(f"{out}/delay_raised/{name}", text[:start] + raise_values(text[start:end], RAISE) + text[end:],
      f"has the setup arc of cfg_hash_key[21] {RAISE} ns higher")

# Raise the setup arc of a port behind its group's worst
port, group = behind_worst(text, flat)
start, end = find_arc(text, port, "setup_rising")
write(f"{out}/behind_worst/{name}", text[:start] + raise_values(text[start:end], RAISE) + text[end:],
      f"has the setup arc of {port} {RAISE} ns higher")
Path(f"{out}/behind_worst/port.txt").write_text(f"{port} {group}\n")
