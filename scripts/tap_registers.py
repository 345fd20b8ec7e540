#!/usr/bin/env python3
import re
import sys

# TAP register in the RTL, bench signal and width
REGISTERS = {
    "state": ("tap_state", 4),
    "instruction": ("tap_instruction", 4),
    "instruction_shift": ("tap_instruction_shift", 4),
    "data_shift": ("tap_data_shift", 32),
    "tdo": ("tap_tdo_register", 1),
    "u_reset_sync.stages": ("tap_reset_stages", 2),
    "start_toggle": ("tap_start_toggle", 1),
    "done_seen_before": ("tap_done_seen_before", 1),
    "fail_held": ("tap_fail_held", 20),
    "u_status_sync.first_stage": ("tap_status_first", 3),
    "u_status_sync.later_stages[0]": ("tap_status_later", 3),
}

FLOP = re.compile(r"^\s*(DFF\w+)\s+\\(u_tap\.\S+)\s+\(")


def main():
    netlist, output = sys.argv[1:3]
    found = {register: {} for register in REGISTERS}
    for line in open(netlist):
        match = FLOP.match(line)
        if not match:
            continue
        name = match.group(2)
        register = name[len("u_tap."):].split("$", 1)[0]
        bit = 0
        indexed = re.match(r"^(.*)\[(\d+)\]$", register)
        if indexed and indexed.group(1) in REGISTERS:
            register, bit = indexed.group(1), int(indexed.group(2))
        if register in REGISTERS:
            found[register][bit] = name

    # Each flop has a QN output only, and synthesis kept every register in its
    # own polarity, so the register bit is the inverse of QN.
    lines = [f"// Written by scripts/tap_registers.py from {netlist}."]
    missing = []
    for register, (signal, width) in REGISTERS.items():
        bits = found[register]
        for bit in range(width):
            if bit not in bits:
                missing.append(f"u_tap.{register}[{bit}]")
                continue
            lines.append(f"assign {signal}[{bit}] = ~u_dut.\\{bits[bit]} .QN;")
    if missing:
        print(f"FAIL: {len(missing)} TAP register bits not found in {netlist}: {' '.join(missing[:8])}")
        return 1
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} TAP register bits mapped from {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
