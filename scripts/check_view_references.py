#!/usr/bin/env python3
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

views = os.environ.get("VIEWS_DIR", "build/views")
layout = os.environ.get("VIEWS_LAYOUT", "build/flow")
reports = os.environ.get("SIGNOFF_REPORTS", "build/signoff/vsc")
tolerance = float(os.environ.get("TOLERANCE_PS", "5"))
sta = os.environ.get("STA_CMD", "sta -no_init -no_splash -exit").split()
modes = ("func", "capture", "mbist", "shift_comp", "shift_bypass")
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# PORT DELAYS
# Every input and output delay that counts from a reference pin, in ps, keyed
# by command, port, clock, clock edge and the side it bounds. A delay given
# without -min or -max bounds both sides.
delay_line = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*)$")


def port_delays(path, scale):
    delays = {}
    for line in open(path):
        match = delay_line.match(line.strip())
        if not match or "-reference_pin" not in line:
            continue
        command, value, options = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options).group(1)
        pin = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", options).group(1)
        port = re.search(r"\[get_ports \{(\S+)\}\]$", options).group(1)
        edge = "fall" if "-clock_fall" in options else "rise"
        sides = [side for side in ("min", "max") if f"-{side} " in options] or ["min", "max"]
        for side in sides:
            delays[(command, port, clock, edge, side)] = (float(value) * scale, pin)
    return delays


def signoff_table(path):
    references, sinks = {}, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "reference":
            references[words[1]] = (words[2], float(words[3]) * 1000)
        elif words[0] == "sink":
            sinks[(words[1], words[2])] = float(words[3]) * 1000
    return references, sinks


# LAYOUT
# Sign-off's figures only hold for the layout that it judged.
try:
    inputs = json.load(open(os.path.join(reports, "report.json")))["inputs"]
    judged = {digest for name, digest in inputs.items() if name.endswith(".def")}
    digest = hashlib.sha256()
    with open(os.path.join(layout, "6_final.def"), "rb") as definition:
        for block in iter(lambda: definition.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() not in judged:
        fail(f"layout: {layout}/6_final.def is not the layout that {reports} judged")
except (OSError, KeyError, ValueError) as error:
    fail(f"layout: {error}")

# INPUTS
cases = []
for mode in modes:
    view_sdc = os.path.join(views, f"vsc_{mode}.sdc")
    try:
        if not re.search(r"^set_units -time ps\b", open(view_sdc).read(), re.MULTILINE):
            fail(f"{mode}: {view_sdc} does not state ps")
            continue
        view_delays = port_delays(view_sdc, 1.0)
    except OSError as error:
        fail(f"{mode}: {error}")
        continue
    for corner, process in corners.items():
        folder = os.path.join(reports, "timing", mode, process)
        try:
            signoff_delays = port_delays(os.path.join(folder, "effective.sdc"), 1000.0)
            references, sinks = signoff_table(os.path.join(folder, "sta.tsv"))
        except OSError as error:
            fail(f"{mode} {corner}: {error}")
            continue
        if not signoff_delays or not references:
            fail(f"{mode} {corner}: sign-off's reports hold no port delay or no reference")
            continue
        cases.append((mode, corner, view_delays, signoff_delays, references, sinks))

# ARRIVALS ON THE VIEWS
# One timing session a mode and corner: the netlist, that corner's parasitics
# and the mode's SDC, all from the views.
def arrivals(case):
    mode, corner, view_delays, signoff_delays = case[:4]
    pins = sorted({pin for _, pin in view_delays.values()} | {pin for _, pin in signoff_delays.values()})
    with tempfile.NamedTemporaryFile("w", suffix=".pins", delete=False) as listing:
        listing.write("\n".join(pins) + "\n")
    result = subprocess.run(sta + ["scripts/view_references.tcl"],
                            env=dict(os.environ, VIEWS_DIR=views, MODE=mode, CORNER=corner,
                                     REFERENCE_PINS=listing.name),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.unlink(listing.name)
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["arrival"] and len(words) == 4:
            found[words[1]] = {"min": float(words[2]), "max": float(words[3])}
        elif words[:1] == ["missing"]:
            found[words[1]] = None
    finished = result.returncode == 0 and "arrivals done" in result.stdout.splitlines()
    return found, finished, result.stdout.strip().splitlines()[-1:]


with ThreadPoolExecutor(max_workers=int(os.environ.get("CHECK_THREADS", "4"))) as pool:
    timed = list(pool.map(arrivals, cases))

# COMPARISON
# For each delay, the arrival at the port that the view assumes (its value
# plus its reference pin's clock arrival, late for -max and early for -min)
# against the one that sign-off's own constraints give on the same views.
# Sign-off's reported arrival at its reference, and its arrival at the view's
# pin, are compared as well.
worst = 0.0
compared = 0
shown = {}
print(f"{'mode':<13} {'corner':<8} {'clock':<9} {'signoff_ps':>10} {'view_ps':>8} {'late_ps':>8} {'early_ps':>8} "
      f"{'worst_ps':>8}  worst delay")
for (mode, corner, view_delays, signoff_delays, references, sinks), (found, finished, tail) in zip(cases, timed):
    if not finished:
        fail(f"{mode} {corner}: timing session ended early: {tail}")
        continue
    for key in sorted(set(signoff_delays) ^ set(view_delays)):
        fail(f"{mode} {corner}: {key[0]} {key[1]} {key[2]} {key[4]} only in "
             f"{'the view' if key in view_delays else 'sign-off'}")
    for pin in sorted(pin for pin, times in found.items() if times is None):
        fail(f"{mode} {corner}: no pin {pin} in the views' netlist")
    clocks = sorted({key[2] for key in view_delays})
    for clock in clocks:
        if clock not in references:
            fail(f"{mode} {corner} {clock}: sign-off reports no reference")
            continue
        signoff_pin, signoff_arrival = references[clock]
        view_pins = sorted({pin for key, (_, pin) in view_delays.items() if key[2] == clock})
        if len(view_pins) != 1:
            fail(f"{mode} {corner} {clock}: the view's delays refer to {len(view_pins)} pins")
        difference = {}
        for pin in view_pins:
            for side in ("max", "min"):
                if found.get(pin) and found.get(signoff_pin):
                    difference.setdefault(side, []).append(found[pin][side] - found[signoff_pin][side])
            if (clock, pin) not in sinks:
                fail(f"{mode} {corner} {clock}: {pin} is not among sign-off's registers")
                view_arrival = float("nan")
            else:
                view_arrival = sinks[(clock, pin)] - signoff_arrival
                if abs(view_arrival) > tolerance:
                    fail(f"{mode} {corner} {clock}: sign-off times {pin} {view_arrival:+.2f} ps from its reference")
        shift = None
        for key, (value, pin) in sorted(view_delays.items()):
            if key[2] != clock or key not in signoff_delays:
                continue
            signoff_value, reference = signoff_delays[key]
            side = key[4]
            if not (found.get(pin) and found.get(reference)):
                continue
            moved = (value + found[pin][side]) - (signoff_value + found[reference][side])
            compared += 1
            if shift is None or abs(moved) > abs(shift[0]):
                shift = (moved, key)
            if abs(moved) > tolerance:
                fail(f"{mode} {corner}: {key[0]} {key[1]} -{side} assumes {value:.1f} ps from {pin}, "
                     f"sign-off {signoff_value:.1f} ps from {reference}: {moved:+.2f} ps")
        if shift is None:
            fail(f"{mode} {corner} {clock}: no delay compared")
            continue
        worst = max(worst, abs(shift[0]), *(abs(value) for values in difference.values() for value in values))
        late = max(difference.get("max", [float("nan")]), key=abs)
        early = max(difference.get("min", [float("nan")]), key=abs)
        print(f"{mode:<13} {corner:<8} {clock:<9} {signoff_arrival:10.2f} {view_arrival:+8.2f} {late:+8.2f} "
              f"{early:+8.2f} {shift[0]:+8.2f}  {shift[1][1]} -{shift[1][4]}")
        pair = f"view {', '.join(view_pins)}, sign-off {signoff_pin}"
        if shown.get((corner, clock)) != pair:
            print(f"{mode:<13} {corner:<8} {clock:<9} {pair}")
            shown[(corner, clock)] = pair

print(f"view references: {len(cases)} of {len(modes) * len(corners)} mode and corner pairs, {compared} delays, "
      f"tolerance {tolerance:g} ps, worst {worst:.2f} ps, {len(failures)} failed")
sys.exit(1 if failures or len(cases) != len(modes) * len(corners) else 0)
