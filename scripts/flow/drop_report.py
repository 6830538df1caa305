#!/usr/bin/env python3
# =====================================================================
# drop_report.py
# Worst static drop per rail from a sign-off run
# =====================================================================

import argparse
import csv
import json
import pathlib
import re
import sys


def fail(message):
    print(f"drop report: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path, help="the level's sign-off folder")
parser.add_argument("config", type=pathlib.Path, help="the level's sign-off configuration")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--worst", type=int, default=20)
arguments = parser.parse_args()

report_file = arguments.run / "report.json"
if not report_file.is_file():
    fail(f"no sign-off report at {report_file}")
report = json.loads(report_file.read_text())
ir_check = report["checks"].get("ir")
if not ir_check or not ir_check.get("items"):
    fail(f"the run in {arguments.run} has no ir check")

# SRAM power stated in the configuration
stated = re.findall(r"^macro_mw\.(\w+)\s*=\s*([0-9.]+)", arguments.config.read_text(), re.M)

# ---------------------------------------------------------------------
# Worst instances
# ---------------------------------------------------------------------

# A ground rail's drop is its rise above 0 V. An instance with several
# supply nodes counts once, at its worst.
rails = {}
for item in ir_check["items"]:
    net = item["name"].split("/", 1)[1]
    voltages = arguments.run / "ir" / f"{net}.voltage.csv"
    log = arguments.run / "ir" / f"{net}.log"
    if not voltages.is_file() or not log.is_file():
        fail(f"the ir check of {net} left no {voltages.name} or {log.name}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+)", log.read_text())
    if not supply:
        fail(f"{log} gives no supply voltage")
    supply = float(supply.group(1))
    worst = {}
    with voltages.open() as channel:
        for row in csv.DictReader(channel):
            drop = abs(supply - float(row["Voltage"]))
            name = row["Instance"]
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, row)
    if not worst:
        fail(f"{voltages} lists no instance")
    ranked = sorted(worst.values(), key=lambda entry: -entry[0])[: arguments.worst]
    rails[net] = (item, supply, ranked)

# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------

verdict = report.get("verdict", "none")
with arguments.output.open("w") as out:
    out.write(f"Static drop of {report.get('name', 'none')}, sign-off run {arguments.run}, SIGNOFF {verdict}\n")
    if stated:
        figures = ", ".join(f"{name} at {mw} mW" for name, mw in stated)
        out.write(f"Estimate: the SRAMs count at their stated power ({figures}), not from a model.\n")
    else:
        out.write("Estimate: each hardened block counts at the power of its own run, "
                  "whose SRAMs count at a stated figure.\n")
    for note in ir_check.get("notes", []):
        out.write(f"Note: {note}\n")
    for net, (item, supply, ranked) in rails.items():
        out.write(f"\n{net} ({supply:.3f} V): {item['status']}, {item['text']}\n")
        out.write(f"{'instance':<48} {'pin':<6} {'layer':<5} {'x_um':>10} {'y_um':>10} {'volts':>9} {'drop_mv':>8}\n")
        for drop, row in ranked:
            out.write(f"{row['Instance']:<48} {row['Terminal']:<6} {row['Layer']:<5} "
                      f"{float(row['X location']):>10.3f} {float(row['Y location']):>10.3f} "
                      f"{float(row['Voltage']):>9.6f} {1000 * drop:>8.3f}\n")
print(f"drop report: {', '.join(rails)} in {arguments.output}")
