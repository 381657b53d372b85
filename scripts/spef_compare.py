#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_compare.py : capacitance and resistance of two SPEF files
# ------------------------------------------------------------------
"""Compares two extractions of one layout, net by net.

Usage: spef_compare.py FIRST SECOND [--scale cap|res OUTPUT]

Totals are over the nets that both files hold, binned by the second
file's total capacitance. With --scale, OUTPUT is a copy of FIRST with each
net's capacitance (or resistance) scaled to the second file's total for
that net, so that timing can tell the two apart.
"""

import sys

BINS = ((0.0, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, float("inf")))


def read_nets(path):
    """Net name -> total, coupling and ground capacitance (fF), resistance (ohm)."""
    names, nets = {}, {}
    section, net = None, None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = {"total": float(words[2]) * 1e3, "coupling": 0.0, "ground": 0.0, "ohms": 0.0}
                section = None
            elif words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
            elif section == "*CAP" and len(words) == 3:
                nets[net]["ground"] += float(words[2]) * 1e3
            elif section == "*CAP" and len(words) == 4:
                nets[net]["coupling"] += float(words[3]) * 1e3
            elif section == "*RES" and len(words) == 4:
                nets[net]["ohms"] += float(words[3])
    return nets


def scaled_copy(path, first, second, quantity, output):
    """FIRST with each net's capacitance or resistance scaled to SECOND's."""
    names, section, factor = {}, None, 1.0
    key = "total" if quantity == "cap" else "ohms"
    with open(path) as spef, open(output, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words and words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                mine, theirs = first[net][key], second.get(net, first[net])[key]
                factor = theirs / mine if mine > 0 else 1.0
                section = None
                if quantity == "cap":
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            elif words and words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
            elif (section, quantity) in (("*CAP", "cap"), ("*RES", "res")) and len(words) in (3, 4):
                if section == "*RES" and len(words) != 4:
                    out.write(line)
                    continue
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)


def main():
    if len(sys.argv) not in (3, 6) or (len(sys.argv) == 6 and sys.argv[3] != "--scale"):
        raise SystemExit(__doc__)
    first, second = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    common = [net for net in first if net in second]

    def total(nets, names, key):
        return sum(nets[name][key] for name in names)

    print(f"spef_compare: {sys.argv[1]} against {sys.argv[2]}, {len(common)} nets in both")
    print(f"{'net capacitance, second':<26}{'nets':>8}{'first fF':>12}{'second fF':>12}{'C ratio':>9}{'R ratio':>9}")
    rows = [(f"{low:g} to {high:g} fF" if high < float("inf") else f"{low:g} fF and more",
             [n for n in common if low <= second[n]["total"] < high]) for low, high in BINS]
    rows.append(("all nets", common))
    rows.append(("clock nets", [n for n in common if "clk" in n]))
    for label, names in rows:
        cap_first, cap_second = total(first, names, "total"), total(second, names, "total")
        ohm_first, ohm_second = total(first, names, "ohms"), total(second, names, "ohms")
        print(f"{label:<26}{len(names):>8}{cap_first:>12.1f}{cap_second:>12.1f}"
              f"{cap_first / cap_second:>9.3f}{ohm_first / ohm_second:>9.3f}")
    for key in ("coupling", "ground"):
        print(f"{key + ' capacitance':<26}{'':>8}{total(first, common, key):>12.1f}{total(second, common, key):>12.1f}")

    if len(sys.argv) == 6:
        scaled_copy(sys.argv[1], first, second, sys.argv[4], sys.argv[5])
        print(f"spef_compare: wrote {sys.argv[5]}, {sys.argv[4]} scaled to the second file")


if __name__ == "__main__":
    main()
