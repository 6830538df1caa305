#!/usr/bin/env python3
# =====================================================================
# scan_chains.py
# Scan chain lengths, polarity and clocks of a netlist
# =====================================================================

"""Trace every chain of a flat netlist from its scan output back to its
scan input, and write the lengths, polarities and clocks for the shift
harness. Each --block netlist is a hardened block that the netlist
instantiates: a chain that reaches the scan output of such an instance
goes on through the block's own chain of that number."""

import argparse
import re
import sys

# ---------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------

# Scan flops of the kit invert from SI to QN.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

# Output clamps of a block: the chain follows the input that comes from
# the block, and test_mode must hold the other inputs high.
CLAMP = re.compile(r"^AND[2-5]x\w+_ASAP7_75t_(R|L|SL)$")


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


def port_bits(name, ports):
    """The bit names of a port, most significant first."""
    _, msb, lsb = ports[name]
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def net_bits(text, width):
    """The nets of a connection to a bus pin, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    match = re.match(r"^(\S+)\[(\d+):(\d+)\]$", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if width == 1:
        return [text]
    return [f"{text}[{bit}]" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, blocks=None):
        self.path = path
        self.module = None
        self.drivers = {}
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        self.blocks = blocks or {}
        self.read()

    def read(self):
        instance_pattern = re.compile(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$")
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        with open(self.path) as handle:
            text = handle.read()
        for statement in statements(text):
            word = statement.split(" ", 1)[0]
            if word == "module":
                self.module = re.match(r"^module (\S+?) ?\(", statement).group(1)
                continue
            if word in ("input", "output"):
                match = re.match(r"^(input|output) (\[(\d+):(\d+)\] )?(.+)$", statement)
                for name in match.group(5).split(","):
                    self.ports[name.strip()] = (match.group(1), match.group(3), match.group(4))
                continue
            if word in ("wire", "supply0", "supply1"):
                continue
            if word == "assign":
                match = re.match(r"^assign (\S+) = (\S+)$", statement)
                if not match:
                    fail(f"assignment not read: {statement[:80]}")
                self.aliases[match.group(1)] = match.group(2)
                continue
            match = instance_pattern.match(statement)
            if not match:
                fail(f"statement not read: {statement[:80]}")
            cell, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
            pins = dict(pin_pattern.findall(pins_text))
            if cell in self.blocks:
                pins = self.block_pins(name, self.blocks[cell], pins)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS or (cell in self.blocks and self.blocks[cell].is_output(pin)):
                    self.drivers[net] = (name, pin)

    def block_pins(self, name, block, pins):
        """Bus pins of a block instance, one entry a bit."""
        bits = {}
        for pin, net in pins.items():
            if pin not in block.ports:
                fail(f"{name} connects {pin}, which {block.module} does not have")
            names = port_bits(pin, block.ports)
            nets = net_bits(net, len(names))
            if len(nets) != len(names):
                fail(f"{name} connects {len(nets)} nets to {pin}, which has {len(names)} bits")
            bits.update(zip(names, nets))
        return bits

    def is_output(self, bit):
        return self.ports.get(bit.split("[")[0], ("",))[0] == "output"

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def is_port(self, net):
        name = net.split("[")[0]
        return name in self.ports and self.ports[name][0] == "input" and net in port_bits(name, self.ports)


# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------

def block_source(netlist, net):
    """The block instance and scan output behind a net, through buffers
    and inverters, or None."""
    for _ in range(64):
        net = netlist.resolve(net)
        if net not in netlist.drivers:
            return None
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if cell in netlist.blocks:
            return (name, pin) if pin.startswith("scan_out[") else None
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        net = pins.get("A", "")
    return None


def clock_port(netlist, net, known):
    """The input port whose clock reaches a net, through the clock tree
    and clock gates, or None."""
    path = []
    port = None
    for _ in range(256):
        net = netlist.resolve(net)
        if net in known:
            port = known[net]
            break
        path.append(net)
        if netlist.is_port(net):
            port = net
            break
        if net not in netlist.drivers:
            break
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A", "")
        else:
            break
    for step in path:
        known[step] = port
    return port


class Chain:
    def __init__(self):
        self.flops = []
        self.segments = []
        self.inverts = False
        self.clocks = set()

    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.segments)


def trace(chain, netlist, block_chains, clocks):
    """Walk from scan_out[chain] back to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    result = Chain()
    seen = set()
    while True:
        net = netlist.resolve(net)
        if net == source:
            break
        if net in seen:
            fail(f"chain {chain} runs in a loop at net {net}")
        seen.add(net)
        if net not in netlist.drivers:
            fail(f"chain {chain} is cut at net {net}, which nothing drives")
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if cell in netlist.blocks:
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not match:
                fail(f"chain {chain} passes through pin {pin} of {name}, which is not a scan output")
            inner = block_chains[cell][int(match.group(1))]
            result.segments.append((name, int(match.group(1)), inner.length()))
            result.inverts ^= inner.inverts
            for inner_clock in inner.clocks:
                port = clock_port(netlist, pins.get(inner_clock, ""), clocks)
                if port is None:
                    fail(f"pin {inner_clock} of {name} takes no clock from a port")
                result.clocks.add(port)
            net = pins.get(f"scan_in[{match.group(1)}]", "")
        elif SCAN_FLOP.match(cell):
            result.flops.append(name)
            result.inverts = not result.inverts
            port = clock_port(netlist, pins.get("CLK", ""), clocks)
            if port is None:
                fail(f"scan flop {name} of chain {chain} takes no clock from a port")
            result.clocks.add(port)
            net = pins.get("SI", "")
        elif INVERTER.match(cell):
            result.inverts = not result.inverts
            net = pins.get("A", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif CLAMP.match(cell) and netlist.blocks:
            inputs = [pin for pin in pins if pin not in OUTPUT_PINS and block_source(netlist, pins[pin])]
            if len(inputs) != 1:
                fail(f"chain {chain} reaches {name} ({cell}), which clamps {len(inputs)} block scan outputs")
            net = pins[inputs[0]]
        else:
            fail(f"chain {chain} passes through {name} ({cell}), which is not a scan flop or buffer")
    result.flops.reverse()
    result.segments.reverse()
    return result


def trace_all(netlist, block_chains):
    if "scan_out" not in netlist.ports or netlist.ports["scan_out"][1] is None:
        fail(f"{netlist.path} has no scan_out bus")
    count = int(netlist.ports["scan_out"][1]) + 1
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops and not block_chains:
        fail(f"{netlist.path} has no scan flop")

    clocks = {}
    chains = [trace(chain, netlist, block_chains, clocks) for chain in range(count)]

    on_chains = set()
    for flops in (chain.flops for chain in chains):
        on_chains.update(flops)
    left_out = sorted(scan_flops - on_chains)
    if left_out:
        fail(f"{len(left_out)} of {len(scan_flops)} scan flops are on no chain, first {left_out[0]}")
    return chains


# ---------------------------------------------------------------------
# Checks and report
# ---------------------------------------------------------------------

def check_chains(netlist, chains, block_chains):
    for number, chain in enumerate(chains):
        if chain.length() == 0:
            fail(f"chain {number} holds no flop")
        if len(chain.clocks) != 1:
            fail(f"chain {number} shifts on {len(chain.clocks)} clocks ({', '.join(sorted(chain.clocks))})")
        if len(chain.segments) > 1 or (chain.segments and chain.flops):
            parts = [f"{name} chain {inner}" for name, inner, _ in chain.segments]
            if chain.flops:
                parts.append(f"{len(chain.flops)} flops of {netlist.module}")
            fail(f"chain {number} crosses the block boundary: {', '.join(parts)}")

    # Every chain of every block instance is reached from one top chain.
    reached = {(name, inner) for chain in chains for name, inner, _ in chain.segments}
    for name, (cell, _) in sorted(netlist.instances.items()):
        if cell in block_chains:
            for inner in range(len(block_chains[cell])):
                if (name, inner) not in reached:
                    fail(f"chain {inner} of {name} is on no chain of {netlist.module}")


def describe(chain):
    clock = next(iter(chain.clocks))
    polarity = "inverting" if chain.inverts else "not inverting"
    if chain.segments:
        name, inner, _ = chain.segments[0]
        return f"{chain.length()} flops in {name} chain {inner}, on {clock}, {polarity}"
    return f"{chain.length()} flops, on {clock}, {polarity}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist whose chains are traced")
    parser.add_argument("output", help="include file for the shift harness")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the netlist instantiates")
    arguments = parser.parse_args()

    block_chains = {}
    blocks = {}
    for path in arguments.block:
        try:
            block = Netlist(path)
        except OSError as error:
            fail(f"no block netlist at {path} ({error.strerror})")
        chains = trace_all(block, {})
        check_chains(block, chains, {})
        for number, chain in enumerate(chains):
            print(f"scan-chains: {block.module} chain {number}: {describe(chain)}")
        blocks[block.module] = block
        block_chains[block.module] = chains

    try:
        netlist = Netlist(arguments.netlist, blocks)
    except OSError as error:
        fail(f"no netlist at {arguments.netlist} ({error.strerror})")
    chains = trace_all(netlist, block_chains)
    check_chains(netlist, chains, block_chains)
    for number, chain in enumerate(chains):
        print(f"scan-chains: chain {number}: {describe(chain)}")

    with open(arguments.output, "w") as handle:
        handle.write(f"// Traced from {' and '.join([arguments.netlist] + arguments.block)}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = "
                     f"'{{{', '.join(str(chain.length()) for chain in chains)}}};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = "
                     f"'{{{', '.join('1' if chain.inverts else '0' for chain in chains)}}};\n")
        handle.write("localparam string CHAIN_CLOCK [CHAINS] = "
                     f"'{{{', '.join(chr(34) + next(iter(chain.clocks)) + chr(34) for chain in chains)}}};\n")
    flops = sum(chain.length() for chain in chains)
    print(f"scan-chains: PASS, {flops} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
