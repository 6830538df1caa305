#!/usr/bin/env python3
# =====================================================================
# vt_mix.py
# Share of SLVT cells in a netlist or DEF
# =====================================================================

"""Count the standard cells of a flat netlist (.v) or a placed or routed
DEF by threshold voltage and hold the SLVT share to a limit. Macros, and
tap, filler and decap cells, which hold no logic, are not counted."""

import argparse
import re
import sys

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"vt-mix: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------

def netlist_cells(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        fail(f"the netlist holds {len(modules)} modules, not one flat module")
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split(" ", 1)[0]
        if word in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"^(\S+) (\\\S+ |\S+) ?\(", statement)
        if not match:
            fail(f"statement not read: {statement[:80]}")
        yield match.group(1)


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        fail("the DEF has no COMPONENTS section")
    count = int(section.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            fail(f"component not read: {entry[:80]}")
        cells.append(match.group(2))
    if len(cells) != count:
        fail(f"the DEF announces {count} components and lists {len(cells)}")
    return cells


# ---------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="", help="macro names, separated by spaces")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no design at {arguments.design} ({error.strerror})")

    if arguments.design.endswith(".def"):
        cells = def_cells(text)
    else:
        cells = list(netlist_cells(text))

    macros = set(arguments.macros.split())
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macro_count = 0
    for cell in cells:
        if cell in macros:
            macro_count += 1
            continue
        match = KIT_CELL.match(cell)
        if not match:
            fail(f"cell {cell} is neither a kit cell nor a listed macro")
        if PHYSICAL.match(cell):
            physical += 1
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell found in {arguments.design}")
    share = 100.0 * counts["SL"] / total
    print(f"vt-mix: {arguments.design}")
    print(f"vt-mix: {total} logic cells, {macro_count} macros and {physical} tap, filler and decap cells not counted")
    for vt in ("SL", "L", "R"):
        print(f"vt-mix: {VT_NAMES[vt]:<5} {counts[vt]:>7} cells  {100.0 * counts[vt] / total:5.1f}%")
    print(f"vt-mix: slvt_cell_share_pct {share:.1f}")
    if share > arguments.limit:
        fail(f"SLVT share {share:.1f}% is over the limit of {arguments.limit:g}%")
    print(f"vt-mix: PASS, SLVT share {share:.1f}% within {arguments.limit:g}%")


if __name__ == "__main__":
    main()
