#!/usr/bin/env python3
# =====================================================================
# netlist_probes.py
# Flop and clamp references of the top netlist
# =====================================================================

"""Write two includes for a harness of the top's netlist: every flop
cell's output as `TOP_REGISTER(path), and the north and south clamp
enables of each slice instance as `LANE_PASS(slice, north, south). The
enables are found from the clamps on scan_out and core_rsp_valid, whose
gates synthesis keeps as AND gates between the slice pin and the port."""

import argparse
import re
import sys

from scan_chains import BUFFER, OUTPUT_PINS, Netlist, net_bits

FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")
CLAMP = re.compile(r"^AND2x\w+_ASAP7_75t_(R|L|SL)$")

# Clamped outputs of the slice, with their group
CLAMPED_PORTS = {"scan_out": "north", "core_rsp_valid": "south"}


def fail(message):
    print(f"netlist-probes: FAIL, {message}")
    sys.exit(1)


def reference(name, pin=None):
    """A hierarchical reference below the instance of the netlist."""
    text = f"{name} " if name.startswith("\\") else name
    return f"{text}.{pin}" if pin else text


def slice_nets(netlist, cell):
    """Net to (instance, pin) for every clamped output bit of the slices."""
    nets = {}
    for name, (instance_cell, pins) in netlist.instances.items():
        if instance_cell != cell:
            continue
        for pin in CLAMPED_PORTS:
            if pin not in pins:
                fail(f"{name} does not connect {pin}")
            bits = net_bits(pins[pin], 0 if pins[pin].startswith("{") else 1)
            for net in bits:
                nets[net] = (name, pin)
    return nets


def behind_buffers(netlist, net):
    for _ in range(64):
        net = netlist.resolve(net)
        if net not in netlist.drivers:
            return net
        name, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if not BUFFER.match(cell):
            return net
        net = pins.get("A", "")
    return net


def clamp_enables(netlist, cell):
    """The enable net of each slice's north and south clamps."""
    outputs = slice_nets(netlist, cell)
    if not outputs:
        fail(f"{netlist.path} has no instance of {cell}")
    enables = {}
    for port, group in CLAMPED_PORTS.items():
        if port not in netlist.ports or netlist.ports[port][0] != "output":
            fail(f"{netlist.path} has no output {port}")
        top, bottom = int(netlist.ports[port][1]), int(netlist.ports[port][2])
        for bit in range(min(top, bottom), max(top, bottom) + 1):
            net = behind_buffers(netlist, f"{port}[{bit}]")
            if net not in netlist.drivers:
                continue
            name, _ = netlist.drivers[net]
            gate, pins = netlist.instances[name]
            if not CLAMP.match(gate):
                continue
            inputs = [pins[pin] for pin in pins if pin not in OUTPUT_PINS]
            sources = [behind_buffers(netlist, net) for net in inputs]
            from_slice = [index for index, source in enumerate(sources) if source in outputs]
            if len(from_slice) != 1:
                continue
            instance, pin = outputs[sources[from_slice[0]]]
            if pin != port:
                fail(f"{port}[{bit}] is clamped from pin {pin} of {instance}")
            enables.setdefault((instance, group), inputs[1 - from_slice[0]])

    slices = sorted({name for name, _ in outputs.values()})
    for name in slices:
        for group in CLAMPED_PORTS.values():
            if (name, group) not in enables:
                fail(f"no {group} clamp of {name} is an AND gate before a port")
    return [(name, enables[(name, "north")], enables[(name, "south")]) for name in slices]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of the top")
    parser.add_argument("registers", help="include that lists the flops")
    parser.add_argument("clamps", help="include that lists the clamp enables")
    parser.add_argument("--slice", default="bank_slice", help="module of the slice instances")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except OSError as error:
        fail(f"no netlist at {arguments.netlist} ({error.strerror})")

    # Flops
    flops = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not FLOP.match(cell):
            continue
        outputs = [pin for pin in ("QN", "Q") if pin in pins]
        if not outputs:
            fail(f"flop {name} ({cell}) has no Q or QN connection")
        flops.append(reference(name, outputs[0]))
    if not flops:
        fail(f"{arguments.netlist} has no flop")
    with open(arguments.registers, "w") as handle:
        handle.write(f"// {netlist.module}: {len(flops)} flops, listed from {arguments.netlist}\n")
        for flop in flops:
            handle.write(f"`TOP_REGISTER({flop})\n")
    print(f"netlist-probes: {len(flops)} flops of {netlist.module}")

    # Clamp enables
    lanes = clamp_enables(netlist, arguments.slice)
    with open(arguments.clamps, "w") as handle:
        handle.write(f"// Clamp enables of each {arguments.slice}, traced from {arguments.netlist}\n")
        for name, north, south in lanes:
            handle.write(f"`LANE_PASS({name}, {reference(north)}, {reference(south)})\n")
            print(f"netlist-probes: {name} clamps enabled by {north} (north) and {south} (south)")
    print(f"netlist-probes: PASS, {len(flops)} flops and {len(lanes)} slices' clamps")


if __name__ == "__main__":
    main()
