#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_compare.py : hold slack of two timings, endpoint by endpoint
# ------------------------------------------------------------------

import re
import sys

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
PORT_ENDPOINT = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
PORT = re.compile(r"^port (\S+) (\S+)$")


# Port slack is in ps; an unconstrained port reads as a huge number and is
# left out.
def read_timing(path):
    endpoints = {}
    ports = {}
    declared = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            header = re.match(r"^# .* endpoints (\d+)$", line)
            if header:
                declared = int(header.group(1))
                continue
            match = ENDPOINT.match(line) or PORT_ENDPOINT.match(line)
            if match:
                endpoints[match.group(1)] = float(match.group(4))
                continue
            match = PORT.match(line)
            if match:
                value = float(match.group(2))
                if abs(value) < 1e6:
                    ports[match.group(1)] = value
                continue
            if line and not line.startswith(("min_delay", "Endpoint", "---", " ")) and "Required" not in line:
                sys.exit(f"hold_compare: cannot read '{line}' in {path}")
    if declared is None or not endpoints:
        sys.exit(f"hold_compare: no endpoint table in {path}")
    return endpoints, ports


def worst_optimism(views, signoff, names):
    worst = None
    for name in names:
        difference = views[name] - signoff[name]
        if worst is None or difference > worst[0]:
            worst = (difference, name, views[name], signoff[name])
    return worst


# Hold slack of each port from the timing model, the seventh column of the
# load step's model report
def read_model(path):
    ports = {}
    with open(path) as report:
        lines = report.read().splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("port ")]
    if len(header) != 1:
        sys.exit(f"hold_compare: no port table in {path}")
    for line in lines[header[0] + 1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 8:
            sys.exit(f"hold_compare: cannot read '{line}' in {path}")
        if words[6] != "--":
            ports[words[0]] = float(words[6])
    return ports


def compare_ports(label, view_ports, signoff_ports):
    ports = sorted(set(view_ports) & set(signoff_ports))
    if not ports:
        sys.exit("hold_compare: no port slack in both timings")
    for suffix, bound in (("", None), (" with sign-off hold below 20 ps", 20.0)):
        names = [name for name in ports if bound is None or signoff_ports[name] < bound]
        if not names:
            print(f"{label}{suffix}: none")
            continue
        difference, name, view_slack, signoff_slack = worst_optimism(view_ports, signoff_ports, names)
        print(f"{label}{suffix}: {len(names)}, views at most {difference:+.3f} ps against sign-off "
              f"at {name} (views {view_slack:.3f}, sign-off {signoff_slack:.3f})")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: hold_compare.py VIEWS_TIMING SIGNOFF_TIMING [MODEL_REPORT]")
    views, view_ports = read_timing(sys.argv[1])
    signoff, signoff_ports = read_timing(sys.argv[2])
    common = sorted(set(views) & set(signoff))
    if set(views) != set(signoff):
        print(f"endpoints only in the views: {len(set(views) - set(signoff))}, "
              f"only in sign-off: {len(set(signoff) - set(views))}")
    print(f"endpoints compared: {len(common)}")
    optimistic = [name for name in common if views[name] > signoff[name]]
    print(f"views above sign-off: {len(optimistic)} endpoints")

    for label, bound in (("all endpoints", None), ("sign-off hold below 20 ps", 20.0)):
        names = [name for name in common if bound is None or signoff[name] < bound]
        difference, name, view_slack, signoff_slack = worst_optimism(views, signoff, names)
        print(f"{label}: {len(names)}, views at most {difference:+.3f} ps against sign-off at {name} "
              f"(views {view_slack:.3f}, sign-off {signoff_slack:.3f})")

    worst_views = min(common, key=lambda name: views[name])
    worst_signoff = min(common, key=lambda name: signoff[name])
    print(f"worst in the views: {views[worst_views]:.3f} ps at {worst_views} "
          f"(sign-off {signoff[worst_views]:.3f})")
    print(f"worst in sign-off: {signoff[worst_signoff]:.3f} ps at {worst_signoff} "
          f"(views {views[worst_signoff]:.3f})")

    compare_ports("ports", view_ports, signoff_ports)
    ports = sorted(set(view_ports) & set(signoff_ports))
    worst_port = min(ports, key=lambda name: signoff_ports[name])
    print(f"worst port in sign-off: {signoff_ports[worst_port]:.3f} ps at {worst_port} "
          f"(views {view_ports[worst_port]:.3f})")
    if len(sys.argv) == 4:
        compare_ports("ports, timing model", read_model(sys.argv[3]), signoff_ports)


if __name__ == "__main__":
    main()
