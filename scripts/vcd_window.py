#!/usr/bin/env python3
# ------------------------------------------------------------------
# vcd_window.py : cut a VCD to the workload's traffic
# ------------------------------------------------------------------
"""Writes the part of a VCD that holds the workload's traffic.

Usage: vcd_window.py INPUT OUTPUT [FROM_PS TO_PS]

Without a window the traffic is found on the block's own pins: from the
first rising l2_<i>_valid or cu_<j>_arm_valid after core_rst_n is released
to the last falling cu_<j>_valid. The testbench drives noise on the pins
while the core reset is asserted, which the window leaves out.
"""

import re
import sys

SCOPE = ("mcb_tb", "dut")


def header_and_ports(path):
    """Header lines and the codes of the valid pins at the block's ports."""
    header, scope, starts, ends, resets = [], [], set(), set(), set()
    with open(path) as vcd:
        for line in vcd:
            header.append(line)
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and tuple(scope) == SCOPE:
                if re.fullmatch(r"l2_\d_valid|cu_\d_arm_valid", words[4]):
                    starts.add(words[3])
                elif words[4] == "core_rst_n":
                    resets.add(words[3])
                elif re.fullmatch(r"cu_\d_valid", words[4]):
                    ends.add(words[3])
            elif words[:1] == ["$enddefinitions"]:
                return header, starts, ends, resets
    raise SystemExit(f"vcd_window: no $enddefinitions in {path}")


def changes(path):
    """Time and (code, value) of every change after the header."""
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[0] in "01xzXZ":
                yield time, line[1:].strip(), line[0]
            elif line[0] in "bBrR":
                value, code = line.split()
                yield time, code, value
            elif line[0] == "$":
                continue


def traffic(path, starts, ends, resets):
    first, last, released = None, None, False
    for time, code, value in changes(path):
        if code in resets:
            released = value == "1"
            first = None if not released else first
        if released and first is None and code in starts and value == "1":
            first = time
        if code in ends and value == "0":
            last = time
    if first is None or last is None or last <= first:
        raise SystemExit("vcd_window: no traffic on l2_<i>_valid and cu_<j>_valid")
    return first, last


def write(path, output, header, first, last):
    state = {}
    current = None
    with open(output, "w") as out:
        out.writelines(header)
        started = False
        for time, code, value in changes(path):
            if time > last:
                break
            if not started and time >= first:
                out.write(f"#{first}\n$dumpvars\n")
                for held, word in state.items():
                    out.write(f"{word} {held}\n" if len(word) > 1 else f"{word}{held}\n")
                out.write("$end\n")
                started = True
            if started:
                if time != current:
                    out.write(f"#{time}\n")
                out.write(f"{value} {code}\n" if len(value) > 1 else f"{value}{code}\n")
            else:
                state[code] = value
            current = time
        out.write(f"#{last}\n")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5):
        raise SystemExit(__doc__)
    source, target = sys.argv[1:3]
    header, starts, ends, resets = header_and_ports(source)
    if len(sys.argv) == 5:
        first, last = int(sys.argv[3]), int(sys.argv[4])
    else:
        first, last = traffic(source, starts, ends, resets)
    write(source, target, header, first, last)
    print(f"vcd_window: {source}: {first} ps to {last} ps, {(last - first) / 1000:.3f} ns")
