#!/usr/bin/env python3
# =====================================================================
# scan_chains.py
# Scan chain lengths and polarity of a netlist
# =====================================================================

"""Trace every chain of a flat netlist from its scan output back to its
scan input, and write the lengths and polarities for the shift harness."""

import re
import sys

# ---------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------

# Scan flops of the kit invert from SI to QN.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def fail(message):
    print(f"scan-chains: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_netlist(path):
    drivers = {}
    instances = {}
    aliases = {}
    ports = {}
    instance_pattern = re.compile(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$")
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        word = statement.split(" ", 1)[0]
        if word == "module":
            continue
        if word in ("input", "output"):
            match = re.match(r"^(input|output) (\[(\d+):(\d+)\] )?(.+)$", statement)
            for name in match.group(5).split(","):
                ports[name.strip()] = (match.group(1), match.group(3), match.group(4))
            continue
        if word in ("wire", "supply0", "supply1"):
            continue
        if word == "assign":
            match = re.match(r"^assign (\S+) = (\S+)$", statement)
            if not match:
                fail(f"assignment not read: {statement[:80]}")
            aliases[match.group(1)] = match.group(2)
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"statement not read: {statement[:80]}")
        cell, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict(pin_pattern.findall(pins_text))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers[net] = (name, pin)
    return instances, drivers, aliases, ports


# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------

def trace(chain, instances, drivers, aliases):
    """Walk from scan_out[chain] back to scan_in[chain]. Returns the flops
    in shift order and whether the chain inverts."""
    net = f"scan_out[{chain}]"
    flops = []
    inverts = False
    source = f"scan_in[{chain}]"
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == source:
            break
        if net in seen:
            fail(f"chain {chain} runs in a loop at net {net}")
        seen.add(net)
        if net not in drivers:
            fail(f"chain {chain} is cut at net {net}, which nothing drives")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            inverts = not inverts
            net = pins.get("SI", "")
        elif INVERTER.match(cell):
            inverts = not inverts
            net = pins.get("A", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} passes through {name} ({cell}), which is not a scan flop or buffer")
    flops.reverse()
    return flops, inverts


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py NETLIST OUTPUT")
    netlist, output = sys.argv[1], sys.argv[2]
    try:
        instances, drivers, aliases, ports = read_netlist(netlist)
    except OSError as error:
        fail(f"no netlist at {netlist} ({error.strerror})")

    if "scan_out" not in ports or ports["scan_out"][1] is None:
        fail(f"{netlist} has no scan_out bus")
    chains = int(ports["scan_out"][1]) + 1
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        fail(f"{netlist} has no scan flop")

    lengths = []
    inversions = []
    on_chains = set()
    for chain in range(chains):
        flops, inverts = trace(chain, instances, drivers, aliases)
        if not flops:
            fail(f"chain {chain} holds no flop")
        lengths.append(len(flops))
        inversions.append(inverts)
        on_chains.update(flops)
        print(f"scan-chains: chain {chain}: {len(flops)} flops, {'inverting' if inverts else 'not inverting'}")

    left_out = sorted(scan_flops - on_chains)
    if left_out:
        fail(f"{len(left_out)} of {len(scan_flops)} scan flops are on no chain, first {left_out[0]}")

    with open(output, "w") as handle:
        handle.write(f"// Traced from {netlist}\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = "
                     f"'{{{', '.join('1' if value else '0' for value in inversions)}}};\n")
    print(f"scan-chains: PASS, {len(on_chains)} scan flops on {chains} chains")


if __name__ == "__main__":
    main()
