#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_list.py : signal pins of an abstract, edge by edge
# ------------------------------------------------------------------

import argparse
import re
import sys

EDGE_ORDER = ("south", "west", "east", "north")


def read_abstract(path):
    size = None
    pins = []
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL",
                       "layer": None, "rect": None}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[1]
            elif words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL":
                    pins.append(pin)
                pin = None
    if size is None or not pins:
        sys.exit(f"pin_list: no outline or no signal pin in {path}")
    return size, pins


def place(size, pin):
    if pin["rect"] is None or pin["layer"] is None:
        sys.exit(f"pin_list: pin {pin['name']} has no shape")
    width, height = size
    x0, y0, x1, y1 = pin["rect"]
    x = round((x0 + x1) / 2, 3)
    y = round((y0 + y1) / 2, 3)
    touching = []
    if abs(x0) < 1e-6:
        touching.append("west")
    if abs(x1 - width) < 1e-6:
        touching.append("east")
    if abs(y0) < 1e-6:
        touching.append("south")
    if abs(y1 - height) < 1e-6:
        touching.append("north")
    if len(touching) != 1:
        sys.exit(f"pin_list: pin {pin['name']} touches {len(touching)} edges")
    return touching[0], x, y


# Buses keep their bit order: names sort by their text and then by index.
def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def edges_of(size, pins):
    edges = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        edge, x, y = place(size, pin)
        edges[edge].append((pin, x, y))
    for edge, members in edges.items():
        if edge in ("south", "north"):
            members.sort(key=lambda item: (item[1], name_key(item[0]["name"])))
        else:
            members.sort(key=lambda item: (-item[2], name_key(item[0]["name"])))
    return edges


def main():
    parser = argparse.ArgumentParser(description="List the signal pins of a LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--names", action="store_true",
                        help="edge and name only, in order along each edge")
    parser.add_argument("--summary", action="store_true",
                        help="count, layers and extent of each edge")
    options = parser.parse_args()

    size, pins = read_abstract(options.lef)
    edges = edges_of(size, pins)

    if options.summary:
        print(f"outline {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} signal pins")
        for edge in EDGE_ORDER:
            members = edges[edge]
            if not members:
                print(f"{edge:6s} 0 pins")
                continue
            layers = ",".join(sorted({pin["layer"] for pin, _, _ in members}))
            along = [x if edge in ("south", "north") else y for _, x, y in members]
            axis = "x" if edge in ("south", "north") else "y"
            print(f"{edge:6s} {len(members):5d} pins  {layers:7s} {axis} = {along[0]:.3f} to "
                  f"{along[-1]:.3f} um  first {members[0][0]['name']}  last {members[-1][0]['name']}")
        return

    for edge in EDGE_ORDER:
        for index, (pin, x, y) in enumerate(edges[edge]):
            if options.names:
                print(f"{edge}\t{index}\t{pin['name']}")
            else:
                print(f"{edge}\t{index}\t{pin['name']}\t{pin['direction']}\t{pin['layer']}"
                      f"\t{x:.3f}\t{y:.3f}")


if __name__ == "__main__":
    main()
