#!/usr/bin/env python3
# =====================================================================
# manifest.py
# Manifest of the hand-off folder
# =====================================================================

import argparse
import hashlib
import json
import pathlib
import subprocess

NOTES = """\
Netlists. netlist/LEVEL.v is the flow's final netlist of the routed
level. netlist/LEVEL_pg.v is written from the same routed database with
every supply pin connected, after each pin was held to its rail in the
UPF (reports/LEVEL_supply_pins.csv counts them). The slice's own supply
port VDD is VDD_SW at the top. The power-aware netlists leave out fill,
tap and decap cells, which have no signal pin.

What sign-off read. LVS reads the GDS (gds/LEVEL.gds) and holds it to the
routed DEF (def/LEVEL.def), and reads no netlist. The gate-level runs
read the synthesized netlist (the sign-off configuration's files.synth,
which is not handed over) and a final netlist that sign-off writes
itself from the routed DEF, as netlist/LEVEL.v is written from the
same routed layout. Neither reads the power-aware netlists.

Estimates. The drop reports rest on SRAM power at a stated figure per
bank, so their figures are estimates.
"""


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path, help="the hand-off folder")
parser.add_argument("signoff", type=pathlib.Path, help="the folder of the sign-off runs")
parser.add_argument("levels", nargs="+")
parser.add_argument("--output", default="MANIFEST.txt")
arguments = parser.parse_args()

# ---------------------------------------------------------------------
# Commit
# ---------------------------------------------------------------------

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
if changes:
    commit += "-dirty"

# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------

output = arguments.folder / arguments.output
files = sorted(path for path in arguments.folder.rglob("*") if path.is_file() and path != output)
rows = []
for path in files:
    name = path.relative_to(arguments.folder).as_posix()
    level = next((level for level in sorted(arguments.levels, key=len, reverse=True)
                  if path.name.startswith(level)), None)
    if level is None:
        raise SystemExit(f"manifest: {name} names no level")
    rows.append((name, path.stat().st_size, sha256(path), level))
hashes = {name: digest for name, _, digest, _ in rows}

# ---------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------

# A run counts as being of this layout when the DEF that it read is the
# one handed over.
runs = {}
for level in arguments.levels:
    report = arguments.signoff / level / "report.json"
    if not report.is_file():
        runs[level] = ("none", "none", "no sign-off run")
        continue
    content = json.loads(report.read_text())
    read = [digest for path, digest in content.get("inputs", {}).items() if path.endswith("6_final.def")]
    handed = hashes.get(f"def/{level}.def")
    layout = "on this layout" if handed and handed in read else "on another layout"
    runs[level] = (content.get("name") or "none", f"SIGNOFF {content.get('verdict') or 'none'}", layout)

# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------

width = max(len(name) for name, *_ in rows)
with output.open("w") as out:
    out.write("Hand-off views of the scratchpad gateway\n\n")
    out.write(f"{'commit':<12}{commit}\n")
    for level, (name, verdict, layout) in runs.items():
        out.write(f"{level:<12}sign-off run {name}, {verdict}, {layout}\n")
    out.write("\n" + NOTES + "\n")
    out.write(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'level':<10}  sign-off\n")
    for name, size, digest, level in rows:
        out.write(f"{name:<{width}}  {size:>10}  {digest}  {level:<10}  {runs[level][1]}\n")
print(f"manifest: {len(rows)} files, commit {commit}")
