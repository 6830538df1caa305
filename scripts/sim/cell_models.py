#!/usr/bin/env python3
# =====================================================================
# cell_models.py
# Run-time cell models of all three Vt flavours
# =====================================================================

"""The platform ships Verilog models of the RVT cells only. The LVT and
SLVT cells share their functions, so each model is written once for each
flavour with the name's suffix changed. Modules named by --drop are left
out, for cells whose model the project keeps itself."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder of the platform's RVT cell models")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--drop", default="", help="module names to leave out, separated by spaces")
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.source, "asap7sc7p5t_*_RVT_*.v")))
    physical = os.path.join(arguments.source, "empty.v")
    if not files or not os.path.isfile(physical):
        print(f"cell-models: FAIL, no cell models in {arguments.source}")
        sys.exit(1)
    files.append(physical)

    dropped = set(arguments.drop.split())
    module = re.compile(r"^module\s+(\w+)")
    written = 0
    with open(arguments.output, "w") as output:
        for flavour in FLAVOURS:
            for path in files:
                with open(path) as handle:
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read())
                skipping = False
                for line in text.splitlines():
                    match = module.match(line)
                    if match:
                        skipping = match.group(1) in dropped
                        written += not skipping
                    if not skipping:
                        output.write(line + "\n")
                    if skipping and line.startswith("endmodule"):
                        skipping = False
    print(f"cell-models: {written} cell models from {len(files)} files in {arguments.output}")


if __name__ == "__main__":
    main()
