#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

views = os.environ.get("VIEWS_DIR", "build/views")


def command_line(variable, default):
    words = os.environ.get(variable, default).split()
    settings = dict(word.split("=", 1) for word in words if "=" in word)
    return [word for word in words if "=" not in word], settings


openroad = command_line("OPENROAD_CMD", "openroad -no_init -no_splash -exit")
sta = command_line("STA_CMD", "sta -no_init -no_splash -exit")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
corners = ("slow", "typical", "fast")
supplies = {"VDD", "VSS"}
failures = []


def fail(view, text):
    failures.append(view)
    print(f"FAIL {view}: {text}")


# GDS
# Pin names are the labels on each metal's label layer, and each must sit on
# a pin shape of the same metal.
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
layer_map = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", technology))
layout = db.Layout()
gds_pins = {}
outline = None
try:
    layout.read(os.path.join(views, "vsc.gds"))
    top = layout.cell("vsc_top")
    if top is None or [cell.name for cell in layout.top_cells()] != ["vsc_top"]:
        raise RuntimeError("vsc_top is not the only top cell")
    for name, number in layer_map.items():
        layer, datatype = map(int, number.split("/"))
        metal = name[: -len(".LABEL")]
        if name.endswith(".LABEL") and f"{metal}.PIN" in layer_map:
            pin_layer = layout.find_layer(*map(int, layer_map[f"{metal}.PIN"].split("/")))
            pin_shapes = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
            label_layer = layout.find_layer(layer, datatype)
            if label_layer is None:
                continue
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                point = shape.text.trans.disp
                spot = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
                if spot.interacting(pin_shapes).is_empty():
                    fail("gds", f"label {shape.text_string} on {metal} has no pin shape under it")
                gds_pins.setdefault(shape.text_string, []).append(
                    (metal, point.x * layout.dbu, point.y * layout.dbu))
    die_layer = layout.find_layer(*map(int, layer_map["DIEAREA"].split("/")))
    box = db.Region(top.shapes(die_layer)).bbox()
    outline = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    print(f"gds: {len(gds_pins)} pins, outline {outline[0]} x {outline[1]} um")
except Exception as error:
    fail("gds", f"does not load: {error}")

# OPEN TOOLS
# The abstract and the timing models in one session; the netlist with each
# corner's parasitics and each mode's constraints in sessions of their own.
sessions = [("abstract", openroad, {"READ": "abstract"})]
sessions += [(f"{mode} at {corner}", sta, {"READ": "netlist", "CORNER": corner, "MODE": mode})
             for corner, mode in (("slow", "func"), ("slow", "capture"), ("slow", "mbist"),
                                  ("fast", "shift_comp"), ("fast", "shift_bypass"))]
sessions += [("typical", sta, {"READ": "netlist", "CORNER": "typical"})]


def run(session):
    name, (command, environment), settings = session
    result = subprocess.run(command + ["scripts/read_views.tcl"],
                            env=dict(os.environ, VIEWS_DIR=views, **environment, **settings),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return name, result.returncode, result.stdout


with ThreadPoolExecutor(max_workers=int(os.environ.get("CHECK_THREADS", "3"))) as pool:
    results = list(pool.map(run, sessions))

pins = {}
lef_shapes = {}
m7_obstructions = []
loaded = set()
for name, status, text in results:
    if status != 0 or "views read" not in text.splitlines():
        fail(name, f"session ended early (exit {status}): {text.strip().splitlines()[-1:]}")
    view = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("reading "):
            view = words[1]
        elif line.startswith("read ") and view == words[1]:
            loaded.add(view)
            view = None
        elif view is not None:
            if re.search(r"warning|error|not found|unconstrained|unclocked|loop", line, re.IGNORECASE):
                fail(view, line.strip())
        if words[:1] == ["pin"]:
            pins.setdefault(words[1], {})[words[2]] = words[3]
        elif words[:2] == ["shape", "lef"]:
            lef_shapes.setdefault(words[2], []).append((words[3], *map(float, words[4:8])))
        elif words[:2] == ["obstruction", "lef"]:
            m7_obstructions.append(tuple(map(float, words[3:7])))
        elif words[:2] == ["size", "lef"]:
            if outline is not None and (round(float(words[2]), 3), round(float(words[3]), 3)) != outline:
                fail("lef", f"size {words[2]} x {words[3]} differs from the GDS outline")
        elif words[:1] == ["unannotated"]:
            fail(f"spef_{words[1]}", f"loaded net driven by {words[2]} has no parasitics")
        elif words[:2] == ["worst", "slack"]:
            print(f"{name}: {line}")

expected = ["lef", "netlist"] + [f"liberty_{corner}" for corner in corners] + [f"spef_{corner}" for corner in corners]
expected += [f"sdc_{mode}" for mode in ("func", "capture", "mbist", "shift_comp", "shift_bypass")]
for view in expected:
    if view not in loaded:
        fail(view, "does not load")

# SPEF PORTS
for corner in corners:
    path = os.path.join(views, f"vsc_{corner}.spef")
    names = {}
    ports = pins.setdefault(f"spef_{corner}", {})
    with open(path) as spef:
        section = None
        for line in spef:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
                continue
            words = line.split()
            if len(words) == 2 and section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif len(words) == 2 and section == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])

# CONSTRAINTS ARE SELF-CONTAINED
for mode in ("func", "capture", "mbist", "shift_comp", "shift_bypass"):
    path = os.path.join(views, f"vsc_{mode}.sdc")
    if os.path.exists(path):
        for number, line in enumerate(open(path), 1):
            if re.search(r"(^|\[)\s*(source|read_sdc)\b", line):
                fail(f"sdc_{mode}", f"line {number} reads another file: {line.strip()}")

# PINS
# Signal pins and directions against the netlist; the supply pins against the
# GDS in the abstract and the timing models, which carry them.
netlist = pins.get("netlist", {})
signals = set(gds_pins) - supplies
if set(netlist) != signals:
    fail("netlist", f"pins differ from the GDS: only in the netlist {sorted(set(netlist) - signals)[:5]}, "
                    f"only in the GDS {sorted(signals - set(netlist))[:5]}")
for view in ["lef"] + [f"liberty_{corner}" for corner in corners] + [f"spef_{corner}" for corner in corners]:
    found = pins.get(view, {})
    wanted = signals | (supplies if not view.startswith("spef") else set())
    if set(found) != wanted:
        fail(view, f"pins differ from the GDS: only in the view {sorted(set(found) - wanted)[:5]}, "
                   f"only in the GDS {sorted(wanted - set(found))[:5]}")
    turned = sorted(name for name in signals & set(found) & set(netlist) if found[name] != netlist[name])
    if turned:
        fail(view, f"direction differs from the netlist: {turned[:5]}")

# Each GDS label lies on its pin's shape in the abstract, on the same metal.
for name in sorted(signals | supplies):
    shapes = lef_shapes.get(name, [])
    for metal, x, y in gds_pins.get(name, []):
        if not any(layer == metal and x0 <= x <= x1 and y0 <= y <= y1 for layer, x0, y0, x1, y1 in shapes):
            fail("lef", f"{name} has no shape on {metal} at the GDS label ({x:.3f}, {y:.3f})")

# RESERVED M7 CHANNELS
# The abstract leaves the GPU's M7 channels open: no obstruction enters one.
settings = open("flow/settings.tcl").read()
pitch = float(re.search(r"set m7_reserve_pitch ([\d.]+)", settings).group(1))
width = float(re.search(r"set m7_reserve_width ([\d.]+)", settings).group(1))
if not m7_obstructions:
    fail("lef", "no M7 obstruction, so the block's own M7 metal is not shown")
if outline is not None:
    channels = [(pitch * index, pitch * index + width) for index in range(int(outline[0] // pitch) + 1)
                if pitch * index + width <= outline[0]]
    for x0, y0, x1, y1 in m7_obstructions:
        for left, right in channels:
            if x0 < right and x1 > left:
                fail("lef", f"M7 obstruction ({x0}, {y0}) to ({x1}, {y1}) enters the channel at {left} um")
    print(f"lef: {len(m7_obstructions)} M7 obstructions checked against {len(channels)} reserved channels")

checked = len(expected) + 1
failed = len(set(failures))
print(f"views: {checked} checked, {len(signals)} signal pins, {failed} failed")
sys.exit(1 if failed else 0)
