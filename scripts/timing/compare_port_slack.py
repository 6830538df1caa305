#!/usr/bin/env python3
# =====================================================================
# compare_port_slack.py
# Port slacks of the hand-off SDCs against sign-off's
# =====================================================================

import argparse
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path, help="the sessions' folder, LEVEL/MODE/CORNER/SIDE.tsv")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
arguments = parser.parse_args()

# A message of the timer while it reads the hand-off SDC means a line it
# did not take as written.
MESSAGE = re.compile(r"^\[(WARNING|ERROR)|^(Warning|Error)\b")


def number(text):
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def read_session(path):
    ports = {}
    endpoints = []
    worst = unconstrained = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst = tuple(number(field) * 1e12 for field in fields[1:3])
        elif fields[0] == "port":
            ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "unconstrained":
            unconstrained = int(fields[1])
        elif fields[0] == "endpoint":
            endpoints.append(fields[1])
        else:
            raise ValueError(f"unparsed line: {line}")
    if worst is None or unconstrained is None or not ports:
        raise ValueError("incomplete report")
    return worst, ports, unconstrained, endpoints


def read_messages(path, sdc_name):
    inside = False
    found = []
    for line in path.read_text(errors="replace").splitlines():
        if line == f"port slack: reading {sdc_name}":
            inside = True
        elif line == f"port slack: read {sdc_name}":
            return found
        elif inside and MESSAGE.match(line):
            found.append(line)
    found.append(f"the log does not show {sdc_name} read to its end")
    return found


def slack(text):
    if text in ("clock", "constant", "none"):
        return text
    if text in ("INF", "inf"):
        return math.inf
    return number(text)


def gap(first, second):
    if isinstance(first, str) or isinstance(second, str):
        return 0.0 if first == second else math.inf
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def worst_of(values):
    finite = [value for value in values if not isinstance(value, str) and not math.isinf(value)]
    return min(finite) if finite else math.inf


failures = []
rows = []
for level in arguments.levels:
    for mode in arguments.modes:
        for corner in arguments.corners:
            place = arguments.folder / level / mode / corner
            label = f"{level} {mode} {corner}"
            try:
                signoff = read_session(place / "signoff.tsv")
                handoff = read_session(place / "handoff.tsv")
            except (OSError, ValueError) as error:
                failures.append(f"{label}: no result ({error})")
                for side in ("signoff", "handoff"):
                    log = place / f"{side}.log"
                    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
                    failures += [f"{label}: {side}: {line}" for line in lines if line.startswith("port slack: error:")]
                continue
            messages = read_messages(place / "handoff.log", f"{level}_{mode}_{corner}.sdc")
            failures += [f"{label}: hand-off SDC: {message}" for message in messages]

            (_, signoff_ports, signoff_count, signoff_ends) = signoff
            (_, handoff_ports, handoff_count, handoff_ends) = handoff
            for port in sorted(set(signoff_ports) ^ set(handoff_ports)):
                failures.append(f"{label}: port {port} is timed on one side only")
            setup_gap = hold_gap = 0.0
            for port in sorted(set(signoff_ports) & set(handoff_ports)):
                before = [slack(value) for value in signoff_ports[port]]
                after = [slack(value) for value in handoff_ports[port]]
                for side, first, second in (("setup", before[0], after[0]), ("hold", before[1], after[1])):
                    difference = gap(first, second)
                    if difference > arguments.tolerance:
                        failures.append(f"{label}: port {port} {side} slack {first} ps against {second} ps")
                setup_gap = max(setup_gap, gap(before[0], after[0]))
                hold_gap = max(hold_gap, gap(before[1], after[1]))
            if signoff_count != handoff_count or signoff_ends != handoff_ends:
                failures.append(f"{label}: {signoff_count} unconstrained endpoints against {handoff_count}")
            port_setup = worst_of(slack(values[0]) for values in handoff_ports.values())
            port_hold = worst_of(slack(values[1]) for values in handoff_ports.values())
            rows.append((level, mode, corner, len(handoff_ports), port_setup, port_hold,
                         setup_gap, hold_gap, signoff_count, handoff_count,
                         signoff[0][0], handoff[0][0], signoff[0][1], handoff[0][1]))

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

print(f"{'level':<11}{'mode':<11}{'corner':<7}{'ports':>6}{'setup':>9}{'hold':>9}"
      f"{'d setup':>9}{'d hold':>9}{'unconstrained':>15}{'worst setup':>19}{'worst hold':>19}")
for (level, mode, corner, ports, port_setup, port_hold, setup_gap, hold_gap,
     signoff_count, handoff_count, signoff_setup, handoff_setup, signoff_hold, handoff_hold) in rows:
    print(f"{level:<11}{mode:<11}{corner:<7}{ports:>6}{port_setup:>9.2f}{port_hold:>9.2f}"
          f"{setup_gap:>9.3f}{hold_gap:>9.3f}{f'{signoff_count} / {handoff_count}':>15}"
          f"{f'{signoff_setup:.2f} / {handoff_setup:.2f}':>19}{f'{signoff_hold:.2f} / {handoff_hold:.2f}':>19}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL hand-off SDC: {len(failures)} differences")
    sys.exit(1)
print(f"PASS hand-off SDC: {len(rows)} modes and corners, every port within {arguments.tolerance} ps")
