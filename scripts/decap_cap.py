#!/usr/bin/env python3
"""Decap cell capacitance and leakage"""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]

# Liberty corner and model section of each corner
CORNERS = [("typical", "typ_1p20V_25C", "mos_tt"),
           ("slow", "slow_1p08V_125C", "mos_ss"),
           ("fast", "fast_1p32V_m40C", "mos_ff")]

# Thin gate oxide thickness, SG13G2 Process Specification, section 2.16
# (TGOXPW over p-well for NMOS, TGOXNW over n-well for PMOS)
OXIDE_NM = {"nmos": 2.65, "pmos": 2.45}
EPSILON_OXIDE = 3.9 * 8.854e-12

# The physical oxide leaves out poly depletion and the inversion layer's depth,
# which lower the capacitance, and overlap and junctions, which raise it. Both
# cells come to 0.86 to 0.95 of it at the three corners, so a factor of 1.5
# catches only a wrong model, bias, unit or device.
OXIDE_FACTOR = 1.5

# A 10 mV step and the AC analysis see the same small-signal capacitance
TRANSIENT_TOLERANCE = 0.05

FREQUENCY = 100e6
STEP = 0.01
SUFFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3,
          "k": 1e3, "meg": 1e6, "g": 1e9, "t": 1e12}


def fail(message):
    print(f"decap_cap: FAIL {message}")
    sys.exit(1)


def number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[fpnumkgt])?", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * SUFFIX.get(match.group(2), 1.0)


def transistors(path, cell):
    """Return the transistors of one cell's subcircuit."""
    body, inside = [], False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if words[0].lower() == ".subckt" and len(words) > 1 and words[1] == cell:
                inside = True
            elif inside and words[0].lower() == ".ends":
                break
            elif inside and words[0] == "+" and body:
                body[-1] += " " + " ".join(words[1:])
            elif inside:
                body.append(line.strip())
    if not inside:
        fail(f"{cell} is missing from {path}")

    devices = []
    for line in body:
        words = line.split()
        try:
            name, drain, gate, source, bulk, model = words[:6]
            parameters = dict(word.split("=", 1) for word in words[6:])
            values = {key.lower(): number(value) for key, value in parameters.items()}
            width, length = values["w"], values["l"]
            kind = re.search(r"[np]mos", model).group(0)
        except (ValueError, KeyError, AttributeError):
            fail(f"cannot parse the transistor line '{line}' of {cell}")
        if name[0] not in "XxMm" or width <= 0 or length <= 0:
            fail(f"cannot parse the transistor line '{line}' of {cell}")
        devices.append({"name": name, "nets": (drain, gate, source, bulk), "model": model, "kind": kind,
                        "w": width, "l": length, "ng": values.get("ng", 1), "m": values.get("m", 1),
                        "text": line})
    if not devices:
        fail(f"{cell} in {path} holds no transistor")
    return devices


def liberty(path, cell):
    """Return the corner's supply, temperature and the cell's leakage in nW."""
    if not os.path.isfile(path):
        fail(f"the Liberty corner {path} is missing")
    text = open(path).read()
    header = {}
    for key in ("nom_voltage", "nom_temperature", "leakage_power_unit"):
        match = re.search(rf"\b{key}\s*:\s*\"?([^\";]+)\"?\s*;", text)
        if not match:
            fail(f"{path} has no {key}")
        header[key] = match.group(1).strip()
    unit = re.fullmatch(r"(\d+)([munpf]?)W", header["leakage_power_unit"])
    if not unit:
        fail(f"{path} has the unknown leakage unit {header['leakage_power_unit']}")
    to_nw = int(unit.group(1)) * SUFFIX.get(unit.group(2), 1.0) / 1e-9

    # Cut out the cell's group by its braces
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*{{", text)
    if not start:
        fail(f"{cell} is missing from {path}")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    group = text[start.end():end]

    # Take the cell's total, or else the mean of its leakage groups
    total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", group)
    values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*{[^}]*?\bvalue\s*:\s*([-\d.eE+]+)", group)]
    if total:
        leakage = float(total.group(1))
    elif values:
        leakage = sum(values) / len(values)
    else:
        fail(f"{cell} in {path} gives no leakage")
    return float(header["nom_voltage"]), float(header["nom_temperature"]), leakage * to_nw


def sites(path, cell):
    """Return the cell's width in row sites."""
    text = open(path).read()
    site = re.search(r"\bSITE\s+CoreSite\b.*?\bSIZE\s+([\d.]+)\s+BY", text, re.S)
    macro = re.search(rf"\bMACRO\s+{cell}\b.*?\bSIZE\s+([\d.]+)\s+BY", text, re.S)
    if not site or not macro:
        fail(f"{path} lacks CoreSite or {cell}")
    return round(float(macro.group(1)) / float(site.group(1)))


def simulate(work, models, cell, devices, section, volts, temperature):
    """Return the AC and transient capacitance in F and the DC current in A."""
    name = f"{cell}_{section}"
    deck = os.path.join(work, name + ".cir")
    subcircuit = "\n".join(device["text"] for device in devices)
    with open(deck, "w") as out:
        out.write(f"""{cell} between VDD and VSS, {section} at {volts} V and {temperature:g} C
.lib {os.path.join(models, "models", "cornerMOSlv.lib")} {section}
.temp {temperature:g}
.subckt {cell} VDD VSS
{subcircuit}
.ends
X1 vdd 0 {cell}
VDD vdd 0 DC {volts} AC 1 PWL(0 {volts} 1n {volts} 1.1n {volts + STEP})
.control
op
echo "RESULT current $&i(VDD)"
ac lin 1 {FREQUENCY} {FREQUENCY}
let cap = -imag(i(VDD)) / (2 * pi * {FREQUENCY})
echo "RESULT ac $&cap"
tran 1p 5n
meas tran charge integ i(VDD) from=0.5n to=5n
meas tran start find i(VDD) at=0.5n
let step = -(charge - start * 4.5e-9) / {STEP}
echo "RESULT transient $&step"
.endc
.end
""")

    # Run beside the kit's start-up file, which loads the device models
    shutil.copy(os.path.join(models, ".spiceinit"), work)
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(PDK), PDK="ihp-sg13g2", OMP_NUM_THREADS="4")
    try:
        run = subprocess.run(["ngspice", "-b", deck], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run on {deck}: {error}")
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.lower().startswith("error")]
    if run.returncode or errors:
        fail(f"ngspice failed on {deck} ({run.returncode}): {errors[:3]}")

    results = {}
    for key in ("current", "ac", "transient"):
        match = re.search(rf"^RESULT {key} (\S+)", run.stdout, re.M)
        try:
            results[key] = float(match.group(1))
        except (AttributeError, ValueError):
            fail(f"ngspice gave no {key} result for {deck}")
    for key in ("ac", "transient"):
        if not math.isfinite(results[key]) or results[key] <= 0:
            fail(f"the {key} capacitance of {cell} at {section} is {results[key]}")
    return results["ac"], results["transient"], -results["current"]


def oxide(devices):
    """Return the gate oxide capacitance in F of gates tied to the other rail."""
    total = 0.0
    for device in devices:
        drain, gate, source, bulk = device["nets"]
        if gate != source and drain == source == bulk:
            area = device["w"] * device["l"] * device["m"]
            total += area * EPSILON_OXIDE / (OXIDE_NM[device["kind"]] * 1e-9)
    return total


def describe(devices):
    return " | ".join(f"{d['name']} {d['model']} w={d['w'] * 1e6:g}u l={d['l'] * 1e6:g}u ng={d['ng']:g} m={d['m']:g} "
                      f"d={d['nets'][0]} g={d['nets'][1]} s={d['nets'][2]} b={d['nets'][3]}" for d in devices)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--work")
    # Read the simulation netlist, because the CDL one uses M devices, which
    # the models define only as subcircuits, and omits the diffusion areas
    parser.add_argument("--netlist", default=os.path.join(PDK, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    parser.add_argument("--liberty-dir", default=os.path.join(PDK, "libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--lef", default=os.path.join(PDK, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--models", default=os.path.join(PDK, "libs.tech/ngspice"))
    args = parser.parse_args()
    # ngspice runs inside the work folder, so every path it reads is absolute
    work = os.path.abspath(args.work or os.path.join(os.path.dirname(os.path.abspath(args.out)), "decap_cap_work"))
    args.models = os.path.abspath(args.models)
    os.makedirs(work, exist_ok=True)
    if not shutil.which("ngspice"):
        fail("ngspice is not on the path")

    rows = []
    for cell in CELLS:
        devices = transistors(args.netlist, cell)
        width = sites(args.lef, cell)
        estimate = oxide(devices)
        if estimate <= 0:
            fail(f"{cell} has no gate between VDD and VSS")
        print(f"decap_cap: {cell} {width} sites, {len(devices)} transistors from {args.netlist}, "
              f"oxide estimate {estimate * 1e15:.2f} fF")
        for corner, suffix, section in CORNERS:
            library = os.path.join(args.liberty_dir, f"sg13g2_stdcell_{suffix}.lib")
            volts, temperature, leakage = liberty(library, cell)
            capacitance, transient, current = simulate(work, args.models, cell, devices, section, volts, temperature)
            print(f"decap_cap: {cell} {corner} {volts} V {temperature:g} C: ac {capacitance * 1e15:.2f} fF, "
                  f"transient {transient * 1e15:.2f} fF, oxide ratio {capacitance / estimate:.2f}, "
                  f"leakage {leakage:.3f} nW in the Liberty and {current * volts * 1e9:.3f} nW simulated")

            # Hold the two measurements and the oxide estimate together
            if abs(transient / capacitance - 1) > TRANSIENT_TOLERANCE:
                fail(f"{cell} {corner}: transient {transient * 1e15:.2f} fF against ac {capacitance * 1e15:.2f} fF")
            if not 1 / OXIDE_FACTOR <= capacitance / estimate <= OXIDE_FACTOR:
                fail(f"{cell} {corner}: simulated {capacitance * 1e15:.2f} fF against the oxide's "
                     f"{estimate * 1e15:.2f} fF, beyond a factor of {OXIDE_FACTOR}")
            rows.append([cell, corner, volts, f"{temperature:g}", f"{capacitance * 1e15:.3f}",
                         f"{capacitance * 1e15 / width:.3f}", f"{leakage:.4f}",
                         f"ac {FREQUENCY / 1e6:g} MHz at the supply", describe(devices)])

    # Write the table
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["cell", "corner", "volts", "temp_c", "capacitance_ff", "capacitance_ff_per_site",
                         "leakage_nw", "method", "transistors"])
        writer.writerows(rows)
    print(f"decap_cap: {len(rows)} rows in {args.out}, decks and ngspice logs in {work}")


if __name__ == "__main__":
    main()
