#!/usr/bin/env python3
"""Damaged copies of a timing model: one check arc removed, one raised."""

import re
import sys
from pathlib import Path

# Read Liberty groups as the model check does
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from model_check import group_end  # noqa: E402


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
    sys.exit(f"damage: pin {pin} has no {kind} arc")


def raise_values(block, amount):
    def raised(match):
        numbers = [f"{float(value) + amount:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', raised, block)


# Read the model
if len(sys.argv) != 4:
    sys.exit("usage: model_damage.py MODEL ARC_REMOVED DELAY_RAISED")
model, removed_out, raised_out = sys.argv[1:]
text = Path(model).read_text()

# Remove the only check arc of rst_n
start, end = find_arc(text, "rst_n", "setup_rising")
Path(removed_out).parent.mkdir(parents=True, exist_ok=True)
Path(removed_out).write_text(text[:start] + text[end:])
print(f"damage: {removed_out} lacks the setup arc of rst_n")

# Raise the setup arc of cfg_hash_key[21] by 0.2 ns
start, end = find_arc(text, "cfg_hash_key[21]", "setup_rising")
Path(raised_out).parent.mkdir(parents=True, exist_ok=True)
Path(raised_out).write_text(text[:start] + raise_values(text[start:end], 0.2) + text[end:])
print(f"damage: {raised_out} has the setup arc of cfg_hash_key[21] 0.2 ns higher")
