#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

UNITS = [
    ("encoders", ("vsc_encoder", "vsc_packer")),
    ("banks", ("vsc_bank", "vsc_group")),
    ("arbiter", ("vsc_arbiter", "vsc_reader")),
    ("axi buffers", ("vsc_axi_buffer",)),
    ("checkpoint", ("vsc_ckpt",)),
    ("input and expander", ("vsc_input", "vsc_expand")),
    ("ring", ("vsc_ring", "vsc_handshake_reset")),
    ("tap", ("vsc_tap",)),
    ("mbist", ("vsc_mbist",)),
    ("codec", ("vsc_scan_codec",)),
    ("wrappers", ("vsc_sram_2p", "vsc_sram_1p", "vsc_sync", "vsc_reset_sync", "vsc_clock_gate")),
    ("top", ("vsc_top",)),
]


def unit_of(module):
    base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)
    for unit, modules in UNITS:
        if base in modules:
            return unit
    return "other: " + base


def read_report(path):
    """Leaf cells and submodule counts of each module."""
    modules = {}
    module = None
    for line in open(path):
        heading = re.match(r"=== (.+?) ===", line)
        if heading:
            module = None if " " in heading.group(1) else heading.group(1)
            if module:
                modules[module] = {"cells": defaultdict(int), "children": defaultdict(int)}
            continue
        if module is None:
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        row = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if child and child.group(2) not in ("submodules", "ports"):
            modules[module]["children"][child.group(2)] += int(child.group(1))
        elif row and ("_ASAP7_" in row.group(2) or row.group(2).startswith("fake")):
            modules[module]["cells"][row.group(2)] += int(row.group(1))
    return modules


def main(path, top="vsc_top"):
    modules = read_report(path)
    cells = defaultdict(int)
    flops = defaultdict(int)
    macros = 0

    def walk(module, times):
        nonlocal macros
        unit = unit_of(module)
        for cell, count in modules[module]["cells"].items():
            if cell.startswith("fake"):
                macros += count * times
                continue
            cells[unit] += count * times
            if re.match(r"(SDF|DFF)", cell):
                flops[unit] += count * times
        for child, count in modules[module]["children"].items():
            walk(child, times * count)

    walk(top, 1)
    total = sum(cells.values())
    print(f"{'unit':24} {'cells':>8} {'flops':>8} {'share':>6}")
    for unit in [name for name, _ in UNITS] + sorted(u for u in cells if u.startswith("other")):
        if unit in cells:
            print(f"{unit:24} {cells[unit]:8d} {flops[unit]:8d} {100 * cells[unit] / total:5.1f}%")
    print(f"{'total':24} {total:8d} {sum(flops.values()):8d}")
    print(f"macros: {macros}")


if __name__ == "__main__":
    main(sys.argv[1])
