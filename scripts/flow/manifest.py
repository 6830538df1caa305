#!/usr/bin/env python3
# =====================================================================
# manifest.py
# Manifest of the hand-off folder
# =====================================================================

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess

NOTES = """\
GDS. gds/LEVEL.gds is the flow's GDS of the routed level, written again
by KLayout with its timestamps set to zero and read back to confirm the
same layout. Sign-off's DRC and LVS read the flow's GDS itself, whose
checksum stands above.

SPEF. spef/LEVEL.spef is sign-off's extraction of the routed level. The
kit has one set of RC rules, so sign-off extracts once and times every
corner (SS, TT and FF) with this same file, and an integrator uses it at
every corner as well. Its *DATE line is left empty.

Checksums. Each checksum is of the file as handed over. Neither the GDS
nor the SPEF carries a date, so a rebuild of the same layout gives the
same checksums.

Netlists. netlist/LEVEL.v is the flow's final netlist of the routed
level. netlist/LEVEL_pg.v is written from the same routed database with
every supply pin connected, after each pin was held to its rail in the
UPF (reports/LEVEL_supply_pins.csv counts them). The slice's own supply
port VDD is VDD_SW at the top. The power-aware netlists leave out fill,
tap and decap cells, which have no signal pin.

What sign-off read. LVS reads the flow's GDS and holds it to the routed
DEF (def/LEVEL.def), and reads no netlist. The gate-level runs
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

# The build cannot know the record that is written after it, so each
# run is named by its verdict, its start and the checksum of its report.
# The command opens .signoff in the emptied folder as it starts.
runs = {}
for level in arguments.levels:
    folder = arguments.signoff / level
    report = folder / "report.json"
    marker = folder / ".signoff"
    if not report.is_file() or not marker.is_file():
        raise SystemExit(f"manifest: no finished sign-off run in {folder}")
    content = json.loads(report.read_text())
    checks = content.get("checks", {})
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    started = datetime.datetime.fromtimestamp(marker.stat().st_mtime, datetime.timezone.utc)

    # A run counts as being of this layout when the DEF that it read is
    # the one handed over.
    inputs = content.get("inputs", {})
    read = [digest for path, digest in inputs.items() if path.endswith(f"/{level}/base/6_final.def")]
    handed = hashes.get(f"def/{level}.def")
    gds = [(path, digest) for path, digest in inputs.items() if path.endswith(f"/{level}/base/6_final.gds")]
    if not gds:
        raise SystemExit(f"manifest: the run in {folder} read no GDS of {level}")
    source, read_gds = gds[0]
    source = pathlib.Path(source)
    runs[level] = {
        "verdict": f"SIGNOFF {content.get('verdict') or 'none'}",
        "passed": f"{passed} of {len(checks)}",
        "bars": "release" if content.get("release") else "working",
        "started": started.strftime("%Y-%m-%d %H:%M:%S UTC"),
        "layout": "this" if handed and handed in read else "another",
        "report": sha256(report),
        "gds": read_gds,
        "source": "the same" if source.is_file() and sha256(source) == read_gds else "another",
    }

# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------

width = max(len(name) for name, *_ in rows)
with output.open("w") as out:
    out.write("Hand-off views of the scratchpad gateway\n\n")
    out.write(f"{'commit':<12}{commit}\n\n")

    out.write("Each level's sign-off run is named by its verdict, its start (when the\n"
              "command opened the run's folder) and the checksum of its report.json.\n\n")
    out.write(f"{'level':<12}{'verdict':<14}{'passed':<10}{'bars':<9}{'started':<25}{'layout':<9}report.json sha256\n")
    for level, run in runs.items():
        out.write(f"{level:<12}{run['verdict']:<14}{run['passed']:<10}{run['bars']:<9}"
                  f"{run['started']:<25}{run['layout']:<9}{run['report']}\n")

    out.write("\nThe flow's GDS that each run read, and whether gds/LEVEL.gds was written\n"
              "from that same file.\n\n")
    out.write(f"{'level':<12}{'sha256':<66}written from\n")
    for level, run in runs.items():
        out.write(f"{level:<12}{run['gds']:<66}{run['source']}\n")

    out.write("\n" + NOTES + "\n")
    out.write(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'level':<10}  sign-off\n")
    for name, size, digest, level in rows:
        out.write(f"{name:<{width}}  {size:>10}  {digest}  {level:<10}  {runs[level]['verdict']}\n")
print(f"manifest: {len(rows)} files, commit {commit}")
