#!/usr/bin/env python3
# =====================================================================
# added_cells.py
# Tables of the cells added after synthesis
# =====================================================================

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

# ---------------------------------------------------------------------
# Names and masters
# ---------------------------------------------------------------------

KINDS = [
    ("hold buffer", r"hold\d"),
    ("setup repeater", r"(rebuffer|split)\d"),
    ("setup remap", r"remap\d"),
    ("gate clone", r"clone\d"),
    ("slew, load and length repair", r"(wire|max_length|load_slew|max_cap)\d"),
    ("input port buffer", r"input\d"),
    ("output port buffer", r"(output\d|eco_output_)"),
    ("clock tree buffer", r"(clkbuf|clkload|clkinv|cts)"),
]
PHYSICAL = [
    ("tap", r"TAPCELL"),
    ("endcap", r"ENDCAP|BOUNDARY"),
    ("fill", r"FILL"),
    ("decap", r"DECAP"),
]
STAGE_NAMES = {
    "2_floorplan": "floorplan",
    "3_1_place_gp_skip_io": "global placement",
    "3_2_place_iop": "pin placement",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "3_5_place_dp": "detailed placement",
    "4_1_cts": "clock tree",
    "5_1_grt": "global route",
    "5_2_route": "detailed route",
    "5_3_fillcell": "fill",
    "5_4_eco": "ECO",
    "6_final": "final",
}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")
SRAM = re.compile(r"^fakeram")
SLICE = "bank_slice"


def kind_of(name, master):
    for label, pattern in PHYSICAL:
        if re.search(pattern, master):
            return label
    if master.startswith("TIE"):
        return "tie"
    for label, pattern in KINDS:
        if re.match(pattern, name):
            return label
    return "other"


def synthesized_names(path):
    names = set()
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(path.read_text()):
        if match.group(1) not in skip:
            names.add(match.group(2).replace("\\", ""))
    return names


# The database escapes brackets in names, the timer and the netlist do
# not, so every name is read without its backslashes.
def read_table(path):
    rows = collections.defaultdict(list)
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"added_cells: {path} is incomplete (no end line)")
    for line in lines[:-1]:
        fields = line.replace("\\", "").split("\t")
        rows[fields[0]].append(fields[1:])
    return rows


def number(text):
    return None if text == "none" else float(text)


def ps(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--build", required=True, type=Path)
parser.add_argument("--tables", required=True, type=Path)
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--flat", type=Path, help="folder of the top's flat sessions")
arguments = parser.parse_args()

level = arguments.level
results = arguments.build / level / "results/asap7" / level / "base"
logs = arguments.build / level / "logs/asap7" / level / "base"
structure = read_table(arguments.tables / "func.fast.tsv")
runs = {run: read_table(arguments.tables / f"{run}.tsv") for run in arguments.runs}
stages = read_table(arguments.tables / "stages.tsv")
synthesized = synthesized_names(results / "1_2_yosys.v")

cells = {}
for name, master, kind, area in structure["cell"]:
    cells[name] = (master, kind, float(area))

# Net connections: the driver and the loads of each net, as
# (instance, pin) or ("port", name).
driver = {}
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
pin_net = {}
for inst, pin, direction, net in structure["pin"]:
    pin_net[(inst, pin)] = net
    if direction == "out":
        driver[net] = (inst, pin)
        outputs[inst].append(net)
    else:
        loads[net].append((inst, pin))
        inputs[inst].append(net)
for port, direction, net in structure["port"]:
    if direction == "input":
        driver[net] = ("port", port)
    else:
        loads[net].append(("port", port))

first_stage = {}
for row in stages["stage"]:
    first_stage.setdefault(row[1], row[0])
missing_stages = [row[0] for row in stages.get("missing", [])]

print(f"Cells added after synthesis, level {level}")
print(f"Layout: {results}")

# ---------------------------------------------------------------------
# 1 Cells by kind and stage
# ---------------------------------------------------------------------

added = {name for name in cells if name not in synthesized}
removed = len([name for name in synthesized if name not in cells])
by_kind = collections.defaultdict(lambda: [0, 0.0])
by_stage = collections.defaultdict(collections.Counter)
for name in added:
    master, _, area = cells[name]
    kind = kind_of(name, master)
    by_kind[kind][0] += 1
    by_kind[kind][1] += area
    by_stage[kind][STAGE_NAMES.get(first_stage.get(name), first_stage.get(name, "unknown"))] += 1

synthesized_kept = len([name for name in synthesized if name in cells])
order = [label for label, _ in KINDS] + ["tie", "other", "tap", "endcap", "fill", "decap"]
rows = []
for kind in order:
    if kind not in by_kind:
        continue
    count, area = by_kind[kind]
    split = ", ".join(f"{stage} {n}" for stage, n in by_stage[kind].most_common())
    rows.append([kind, count, f"{area:.1f}", split])
table("Table 1: added cells by kind, with the stage whose database first holds them (area um2)",
      ["Kind", "Cells", "Area", "Stage"], rows)
standard = sum(1 for name in cells if cells[name][1] == "CORE"
               and kind_of(name, cells[name][0]) not in {"tap", "endcap", "fill", "decap"})
logic_added = sum(by_kind[k][0] for k in by_kind if k not in {"tap", "endcap", "fill", "decap"})
logic_area = sum(by_kind[k][1] for k in by_kind if k not in {"tap", "endcap", "fill", "decap"})
print(f"Synthesized cells {len(synthesized)}, of which {synthesized_kept} kept and {removed} removed by repair")
print(f"Standard cells of the layout without tap, endcap, fill and decap: {standard}")
print(f"Added standard cells: {logic_added}, {logic_area:.1f} um2")
if missing_stages:
    print(f"Stage databases not found: {' '.join(missing_stages)}")

# Stage logs' own counts
patterns = {
    "hold buffers": r"Inserted (\d+) hold buffers",
    "input port buffers": r"Inserted (\d+) \S+ input buffers",
    "output port buffers": r"Inserted (\d+) \S+ output buffers",
    "timing repair buffers": r"RSZ-0040\] Inserted (\d+) buffers",
    "timing repair removals": r"RSZ-0059\] Removed (\d+) buffers",
    "design repair buffers": r"RSZ-0038\] Inserted (\d+) buffers",
    "clock buffers": r"Created (\d+) clock buffers",
}
rows = []
for log in sorted(logs.glob("[2-5]_*.log")):
    text = log.read_text(errors="replace")
    for label, pattern in patterns.items():
        found = [int(n) for n in re.findall(pattern, text)]
        if found:
            rows.append([log.stem, label, sum(found)])
table("Table 2: the stage logs' own counts (before later removals)", ["Log", "Figure", "Count"], rows)

# ---------------------------------------------------------------------
# 2 Hold chains by start and end
# ---------------------------------------------------------------------

hold = {name for name in added if kind_of(name, cells[name][0]) == "hold buffer"}


def master(inst):
    return cells[inst][0] if inst in cells else ""


def input_driver(inst):
    for net in inputs[inst]:
        if net in driver:
            return driver[net]
    return None


def traces_to_slice(inst, depth=0):
    for net in inputs[inst]:
        source = driver.get(net)
        while source and source[0] != "port" and BUFFER.match(master(source[0])) and depth < 20:
            source = input_driver(source[0])
            depth += 1
        if source and source[0] != "port" and master(source[0]) == SLICE:
            return True
    return False


def origin(source):
    while source and source[0] != "port" and BUFFER.match(master(source[0])):
        source = input_driver(source[0])
    return source


def origin_kind(source):
    if source is None:
        return "undriven"
    inst, pin = source
    if inst == "port":
        return "input port"
    name = master(inst)
    if REGISTER.match(name):
        return "register"
    if SRAM.match(name):
        return "SRAM output"
    if name == SLICE:
        return "slice output"
    return None


# Hold buffers split by a port buffer or a repeater are one path, so
# the start is looked for through every buffer. Logic that is no clamp
# is named by what feeds it, up to four gates back.
def start_class(source):
    source = origin(source)
    kind = origin_kind(source)
    if kind:
        return kind, source[1] if kind == "input port" else source[0]
    if traces_to_slice(source[0]):
        return "slice output through clamp", source[0]
    feeds, waiting, seen = set(), [(source[0], 0)], set()
    while waiting:
        inst, depth = waiting.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for net in inputs[inst]:
            upstream = origin(driver.get(net))
            kind = origin_kind(upstream)
            if kind:
                feeds.add(kind)
            elif upstream and depth < 4:
                waiting.append((upstream[0], depth + 1))
    label = " and ".join(sorted(feeds)) if feeds else "constants"
    return f"logic after {label}", source[0]


def end_class(target):
    inst, pin = target
    if inst == "port":
        return "output port"
    name = master(inst)
    if REGISTER.match(name):
        return {"D": "register D", "SI": "scan input SI", "SE": "scan enable"}.get(pin, f"register {pin}")
    if SRAM.match(name):
        return "SRAM pin"
    if name == SLICE:
        return "slice input pin"
    if BUFFER.match(name):
        ends = {end_class(load) for net in outputs[inst] for load in loads[net]}
        return ends.pop() if len(ends) == 1 else "several"
    return "logic"


chains = []
for head in sorted(hold):
    source = input_driver(head)
    if source and source[0] in hold:
        continue
    members, ends, waiting = [], [], [head]
    while waiting:
        inst = waiting.pop()
        members.append(inst)
        for net in outputs[inst]:
            for load in loads[net]:
                if load[0] in hold:
                    waiting.append(load[0])
                else:
                    ends.append(load)
    start, start_at = start_class(source)
    end_kinds = sorted({end_class(end) for end in ends})
    end = end_kinds[0] if len(end_kinds) == 1 else "several"
    if start == "register" and end == "scan input SI":
        start = "scan output"
    port_name = start_at if start == "input port" else None
    chains.append({"members": members, "start": start, "end": end, "port": port_name, "ends": ends})

in_chains = sum(len(chain["members"]) for chain in chains)
print()
print(f"Hold buffers {len(hold)}, in {len(chains)} chains (trees) from their first buffer, {in_chains} reached")

pairs = collections.defaultdict(lambda: [0, 0, 0.0])
for chain in chains:
    entry = pairs[(chain["start"], chain["end"])]
    entry[0] += 1
    entry[1] += len(chain["members"])
    entry[2] += sum(cells[m][2] for m in chain["members"])
rows = [[start, end, n, cellcount, f"{area:.1f}"]
        for (start, end), (n, cellcount, area) in sorted(pairs.items(), key=lambda item: (-item[1][1], item[0]))]
table("Table 3: hold chains by start and end (area um2)", ["Start", "End", "Chains", "Cells", "Area"], rows)

ports = collections.Counter()
for chain in chains:
    if chain["port"]:
        group = re.sub(r"\[\d+\]$", "", chain["port"])
        group = "strobes" if group.endswith("strb") else group
        ports[group] += len(chain["members"])
table("Table 4: hold buffers after input ports, by port bus", ["Port", "Cells"],
      [[port, n] for port, n in ports.most_common()])

# ---------------------------------------------------------------------
# 3 Hold slack kept at the fast corner
# ---------------------------------------------------------------------

def slacks(run):
    found = {}
    for pin, setup, hold_slack in runs[run]["slack"]:
        found[pin] = (number(setup), number(hold_slack))
    return found


fast_runs = [run for run in arguments.runs if run.endswith(".fast")]
hold_runs = [run for run in arguments.runs if not run.endswith(".typical")]
timed = {run: slacks(run) for run in hold_runs}
slow = timed.get("func.slow", {})
bins = [(None, 0), (0, 10), (10, 20), (20, 40), (40, 60), (60, None)]

# Flat timing of the top with its slices, where the build has it: a
# slice's buffer counts by its worst copy of the eight.
flat = {}
flat_dir = arguments.flat or arguments.tables
for path in sorted(flat_dir.glob("flat.*.tsv")):
    for pin, value in read_table(path)["slack"]:
        value = number(value)
        if value is None:
            continue
        key = re.sub(r"^u_slice_\d+/", "", pin) if level == "bank_slice" or pin.startswith("u_slice_") else pin
        if pin.startswith("u_slice_") != (level == "bank_slice"):
            continue
        flat[key] = min(value, flat.get(key, value))
flat_runs = sorted(path.name[5:-4] for path in flat_dir.glob("flat.*.tsv"))


def chain_hold(chain, chosen, with_flat=False):
    worst = None
    for member in chain["members"]:
        values = [timed[run].get(f"{member}/Y", (None, None))[1] for run in chosen]
        if with_flat:
            values.append(flat.get(f"{member}/Y"))
        for value in values:
            if value is not None and (worst is None or value < worst):
                worst = value
    return worst


def chain_setup(chain):
    values = [slow.get(f"{member}/Y", (None, None))[0] for member in chain["members"]]
    values = [value for value in values if value is not None]
    return min(values) if values else None


for chain in chains:
    chain["setup"] = chain_setup(chain)
classes = sorted({(chain["start"], chain["end"]) for chain in chains}, key=lambda key: (-pairs[key][1], key))


def surplus_table(title, field):
    rows = []
    for key in classes:
        members = [chain for chain in chains if (chain["start"], chain["end"]) == key]
        counts = []
        for low, high in bins:
            chosen = [chain for chain in members if chain[field] is not None
                      and (low is None or chain[field] >= low) and (high is None or chain[field] < high)]
            counts.append(f"{len(chosen)}/{sum(len(c['members']) for c in chosen)}")
        untimed = [chain for chain in members if chain[field] is None]
        over20 = [c for c in members if c[field] is not None and c[field] > 20]
        over40 = [c for c in members if c[field] is not None and c[field] > 40]
        rows.append([f"{key[0]} to {key[1]}", *counts, f"{len(untimed)}",
                     f"{sum(len(c['members']) for c in over20)}",
                     f"{sum(cells[m][2] for c in over20 for m in c['members']):.1f}",
                     f"{sum(len(c['members']) for c in over40)}",
                     f"{sum(cells[m][2] for c in over40 for m in c['members']):.1f}"])
    every = [c for c in chains if c[field] is not None]
    rows.append(["all", *[f"{len([c for c in every if (low is None or c[field] >= low) and (high is None or c[field] < high)])}/"
                          f"{sum(len(c['members']) for c in every if (low is None or c[field] >= low) and (high is None or c[field] < high))}"
                          for low, high in bins],
                 f"{len(chains) - len(every)}",
                 f"{sum(len(c['members']) for c in every if c[field] > 20)}",
                 f"{sum(cells[m][2] for c in every if c[field] > 20 for m in c['members']):.1f}",
                 f"{sum(len(c['members']) for c in every if c[field] > 40)}",
                 f"{sum(cells[m][2] for c in every if c[field] > 40 for m in c['members']):.1f}"])
    table(title, ["Class", "<0", "0-10", "10-20", "20-40", "40-60", ">=60", "untimed", ">20 cells", ">20 area",
                  ">40 cells", ">40 area"], rows)


for chain in chains:
    chain["hold_fast"] = chain_hold(chain, fast_runs)
    chain["hold_all"] = chain_hold(chain, hold_runs)
    chain["hold_flat"] = chain_hold(chain, hold_runs, with_flat=True) if flat else None
surplus_table("Table 5: worst hold slack through each chain at sign-off, FF, over " + ", ".join(fast_runs)
              + " (chains/cells per bin, ps), with the cells and area (um2) of chains above 20 and 40 ps", "hold_fast")
surplus_table("Table 5a: the same over " + ", ".join(hold_runs), "hold_all")
if flat:
    surplus_table("Table 5b: the same over " + ", ".join(hold_runs) + " and flat " + ", ".join(flat_runs),
                  "hold_flat")
    drops = [c["hold_all"] - c["hold_flat"] for c in chains if c["hold_all"] is not None and c["hold_flat"] is not None]
    print(f"Flat lowers the chain's hold slack below sign-off for {sum(1 for d in drops if d > 0.05)} of "
          f"{len(drops)} chains, by at most {ps(max(drops) if drops else None)} ps")

rows = []
for key in classes:
    members = [chain for chain in chains if (chain["start"], chain["end"]) == key and chain["setup"] is not None]
    if not members:
        continue
    values = sorted(chain["setup"] for chain in members)
    tight = [c for c in members if c["setup"] < 60]
    rows.append([f"{key[0]} to {key[1]}", len(members), ps(values[0]), ps(statistics.median(values)),
                 len(tight), sum(len(c["members"]) for c in tight)])
table("Table 6: setup slack at SS in func through the same chains (ps)",
      ["Class", "Chains", "Worst", "Median", "Chains < 60 ps", "Their cells"], rows)

# ---------------------------------------------------------------------
# 4 Scan order and clock skew
# ---------------------------------------------------------------------

def arrivals(run):
    found = {}
    for pin, clock, early, late in runs[run]["arrival"]:
        if clock in {"clk"}:
            found[pin] = (float(early), float(late))
    return found


clock_runs = {run.split(".")[1]: arrivals(run) for run in arguments.runs if run.startswith("func.")}


def mid(times):
    return (times[0] + times[1]) / 2


def clock_pin(inst):
    return f"{inst}/CLK"


def leaf(inst):
    net = pin_net.get((inst, "CLK"))
    return driver.get(net, (None, None))[0]


links = []
for inst, (name, _, _) in cells.items():
    if not REGISTER.match(name) or (inst, "SI") not in pin_net:
        continue
    source = driver.get(pin_net[(inst, "SI")])
    buffers = holds = 0
    while source and source[0] != "port" and BUFFER.match(master(source[0])):
        buffers += 1
        holds += source[0] in hold
        source = input_driver(source[0])
    if not source or source[0] == "port" or not REGISTER.match(master(source[0])):
        continue
    links.append({"capture": inst, "launch": source[0], "holds": holds,
                  "same_leaf": leaf(inst) == leaf(source[0]) and leaf(inst) is not None})

rows = []
for corner in ("slow", "fast"):
    if corner not in clock_runs:
        continue
    times = clock_runs[corner]
    skews = []
    for link in links:
        a, b = times.get(clock_pin(link["capture"])), times.get(clock_pin(link["launch"]))
        if a and b:
            link[corner] = mid(a) - mid(b)
            skews.append(link[corner])
    positive = [l for l in links if l.get(corner) is not None and l[corner] > 0]
    rows.append([corner, len(skews), ps(min(skews)), ps(statistics.median(skews)), ps(max(skews)),
                 len(positive), sum(l["holds"] for l in positive),
                 sum(l["holds"] for l in links if l.get(corner) is not None and l[corner] <= 0)])
table("Table 7: clock skew from each scan flop's launch flop to it, capture minus launch (ps)",
      ["Corner", "Links", "Min", "Median", "Max", "Links > 0", "SI hold buffers there", "SI hold buffers at <= 0"],
      rows)
bins_skew = [(-1e9, -20), (-20, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 20), (20, 1e9)]
rows = []
for low, high in bins_skew:
    chosen = [l for l in links if l.get("fast") is not None and low <= l["fast"] < high]
    chosen_slow = [l for l in links if l.get("slow") is not None and low <= l["slow"] < high]
    rows.append([f"{ps(low if low > -1e9 else None, 0)} to {ps(high if high < 1e9 else None, 0)}",
                 len(chosen_slow), sum(l["holds"] for l in chosen_slow),
                 len(chosen), sum(l["holds"] for l in chosen)])
table("Table 8: scan links by skew (ps), with the hold buffers on their scan inputs",
      ["Skew", "Links SS", "Buffers SS", "Links FF", "Buffers FF"], rows)
same = [l for l in links if l["same_leaf"]]
print(f"Scan links {len(links)}: {len(same)} share a clock leaf buffer with their launch flop "
      f"({sum(l['holds'] for l in same)} SI hold buffers), {len(links) - len(same)} do not "
      f"({sum(l['holds'] for l in links if not l['same_leaf'])} SI hold buffers)")
with_holds = [l for l in links if l["holds"]]
print(f"Scan links with SI hold buffers: {len(with_holds)}, sharing a leaf: "
      f"{sum(1 for l in with_holds if l['same_leaf'])}")

# ---------------------------------------------------------------------
# 5 Clock tree and the port capture registers
# ---------------------------------------------------------------------

def register_pins(times):
    return {pin: t for pin, t in times.items() if REGISTER.match(master(pin.rsplit("/", 1)[0]))}


rows = []
for corner in ("slow", "typical", "fast"):
    if corner not in clock_runs:
        continue
    times = register_pins(clock_runs[corner])
    values = [mid(t) for t in times.values()]
    rows.append([corner, len(values), ps(statistics.mean(values)), ps(min(values)), ps(max(values)),
                 ps(max(values) - min(values))])
    for pin, t in clock_runs[corner].items():
        if not REGISTER.match(master(pin.rsplit("/", 1)[0])):
            rows.append([f"  {corner} {pin}", 1, ps(mid(t)), ps(t[0]), ps(t[1]), "-"])
table("Table 9: register clock arrival on clk, midway between early and late (ps); other sinks with early and late",
      ["Corner", "Registers", "Mean", "Min", "Max", "Skew"], rows)

if level == "gateway":
    groups = {"s_axi_*": r"^s_axi_", "rsp_*": r"^rsp_", "core_*": r"^core_"}
    port_inputs = {port: net for port, direction, net in structure["port"] if direction == "input"}
    capture = {}
    for group, pattern in groups.items():
        seen, found = set(), set()
        waiting = [net for port, net in port_inputs.items() if re.match(pattern, port)]
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst == "port":
                    continue
                name = master(inst)
                if REGISTER.match(name):
                    if pin == "D":
                        found.add(inst)
                elif name != SLICE and not SRAM.match(name):
                    waiting.extend(outputs[inst])
        capture[group] = found
    references = {}
    for run in arguments.runs:
        mode, corner = run.split(".")
        for clock, pin in runs[run]["reference"]:
            if clock == "clk" and mode == "func":
                references[corner] = pin
    rows = []
    for corner in ("slow", "typical", "fast"):
        if corner not in clock_runs or corner not in references:
            continue
        times = clock_runs[corner]
        reference = times[references[corner]]
        rows.append([corner, "reference " + references[corner], 1, ps(mid(reference)), ps(reference[0]),
                     ps(reference[1]), "-"])
        setup = slacks(f"func.{corner}") if corner == "slow" else {}
        for group, found in capture.items():
            offsets = [mid(times[clock_pin(inst)]) - mid(reference) for inst in found if clock_pin(inst) in times]
            if not offsets:
                rows.append([corner, group, 0, "-", "-", "-", "-"])
                continue
            rows.append([corner, group, len(offsets), ps(statistics.mean(offsets)), ps(min(offsets)),
                         ps(max(offsets)), "-"])
            if corner == "slow":
                critical = [inst for inst in found if setup.get(f"{inst}/D", (None, None))[0] is not None
                            and setup[f"{inst}/D"][0] < 60]
                offsets = [mid(times[clock_pin(inst)]) - mid(reference) for inst in critical]
                if offsets:
                    rows.append([corner, group + " setup < 60 ps", len(offsets), ps(statistics.mean(offsets)),
                                 ps(min(offsets)), ps(max(offsets)),
                                 ps(min(setup[f'{inst}/D'][0] for inst in critical))])
                # Setup captures on the early arrival, and the input budget
                # counts from the reference's late arrival.
                window = [times[clock_pin(inst)][0] - reference[1] for inst in critical]
                rows.append([corner, group + " setup < 60 ps, early minus reference late", len(window),
                             ps(statistics.mean(window)), ps(min(window)), ps(max(window)), "-"])
    table("Table 10: clock arrival of the port capture registers against the budgets' reference register, "
          "midway, capture minus reference (ps); the reference row gives its own midway, early and late",
          ["Corner", "Group", "Registers", "Mean", "Min", "Max", "Worst setup"], rows)

# ---------------------------------------------------------------------
# Cross-check against sign-off
# ---------------------------------------------------------------------

rows = []
for run in arguments.runs:
    setup, hold_slack = runs[run]["worst"][0]
    reference = " ".join(pin for clock, pin in runs[run]["reference"] if clock == "clk")
    rows.append([run, setup, hold_slack, reference])
table("Table 11: worst setup and hold slack of each session (ps) and the reference register on clk",
      ["Session", "Setup", "Hold", "Reference"], rows)
