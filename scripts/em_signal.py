#!/usr/bin/env python3
"""A bound on the current of a level's busiest signal and clock wires.

The kit gives no limit for alternating or RMS current. Each net chosen by
scripts/em_signal.tcl (every clock net, and the hundred other nets with the
highest transition density in sign-off's power run) is bounded by the
average current that charging it draws: every transition moves the net's
charge C x V through the wire next to its driver, so the average current
there is C x V x (transitions per second). C is the larger of the net's
rise and fall capacitance in sign-off's typical parasitics with its pins,
V is the highest supply of the timing corners (1.32 V), and the density is
scaled by the drop target's 1.25 times the flood. The current is held to
the kit's DC limit of the net's narrowest wire (technology LEF and the
process specification's narrow-width figures, as scripts/em.py reads them).
This is a bound, not the kit's rule: the charge flows both ways, so its
DC average is zero, and an RMS or peak limit, which the kit does not give,
is not judged. A bound over 100% fails the run, as does a file that cannot
be read.
"""

import argparse
import os
import sys

import em

SUPPLY_V = 1.32
KEEP = 10


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", required=True, help="output of scripts/em_signal.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    order, density = em.read_limits(args.tech_lef)
    if not os.path.isfile(args.nets):
        em.stop(f"{args.nets} is missing")
    rows = []
    with open(args.nets) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] != "net" or len(fields) < 6 or fields[2] not in ("clock", "signal"):
                    raise ValueError
                name, kind = fields[1], fields[2]
                rate, cap = float(fields[3]), float(fields[4])
                widths = {}
                for item in fields[5:]:
                    layer, width = item.split(":")
                    if layer not in em.SPEC_WIRE:
                        raise ValueError
                    widths[layer] = float(width)
            except ValueError:
                em.stop(f"{args.nets} line {number} cannot be read: {line.strip()}")
            ma = cap * 1e-12 * SUPPLY_V * rate * em.LOAD_SCALE * 1000.0
            limits = {layer: em.wire_limit_ma(density, layer, width) for layer, width in widths.items()}
            layer = min(limits, key=lambda name: limits[name])
            rows.append((ma / limits[layer], name, kind, rate, cap, ma, layer, widths[layer], limits[layer]))
    clocks = [r for r in rows if r[2] == "clock"]
    others = [r for r in rows if r[2] == "signal"]
    if not clocks:
        em.stop(f"{args.nets} names no clock net")
    if len(others) != args.count:
        em.stop(f"{args.nets} names {len(others)} other nets, not {args.count}")

    out = [f"Signal current bound of {args.level} (C x {SUPPLY_V} V x transitions per second x {em.LOAD_SCALE})",
           f"nets: {os.path.abspath(args.nets)}", ""]
    for title, group in (("Clock nets", clocks), (f"The {args.count} other nets that switch most", others)):
        group = sorted(group, key=lambda r: -r[0])
        over = sum(r[0] > 1.0 for r in group)
        high = sum(r[0] > 0.8 for r in group)
        out.append(f"{title}: {len(group)} nets, worst {100 * group[0][0]:.2f}% of the DC limit, "
                   f"{over} over 100%, {high} over 80% ({KEEP} worst below)")
        out.append(f"  {'net':40} {'MHz':>8} {'pF':>8} {'mA':>8}  narrowest wire, limit, share")
        for ratio, name, kind, rate, cap, ma, layer, width, limit in group[:KEEP]:
            out.append(f"  {name:40} {rate / 1e6:8.2f} {cap:8.4f} {ma:8.4f}  {layer} {width:.2f} um, "
                       f"{limit:.2f} mA, {100 * ratio:.2f}%")
        out.append("")
        for r in group:
            if r[0] > 1.0:
                em.fail(f"{args.level} {r[1]}: {r[5]:.4f} mA bound over the {r[8]:.2f} mA of its {r[6]} wire")
    worst = max(rows, key=lambda r: r[0])
    verdict = "FAIL" if em.failures else "PASS"
    out.append(f"em: {verdict} {args.level} signal bound: worst {100 * worst[0]:.2f}% ({worst[2]} net {worst[1]}, "
               f"{worst[5]:.4f} mA on {worst[6]} {worst[7]:.2f} um), over {len(clocks)} clock nets and {len(others)} others")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(out[-1])
    sys.exit(1 if em.failures else 0)


if __name__ == "__main__":
    main()
