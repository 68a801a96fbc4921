"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in."""
import re

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


class Chain:
    def __init__(self, number, flops, inverted, error):
        self.number = number
        self.flops = flops
        self.inverted = inverted
        self.error = error


def trace(top, count=8, limit=100000):
    drivers = {}
    for instance in top.instances:
        if SCAN_FLOP.match(instance.cell_type):
            pin = "Q"
        elif BUFFER.match(instance.cell_type):
            pin = "X"
        elif INVERTER.match(instance.cell_type):
            pin = "Y"
        else:
            continue
        for net in instance.pins.get(pin, []):
            drivers[net] = instance
    aliases = {}
    for left, right in top.assigns:
        if len(left) == len(right):
            aliases.update(zip(left, right))

    chains = []
    for number in range(count):
        source = f"scan_in[{number}]"
        net = f"scan_out[{number}]"
        flops = []
        inverted = False
        error = None
        for _ in range(limit):
            while net in aliases:
                net = aliases[net]
            if net == source:
                break
            instance = drivers.get(net)
            if instance is None:
                error = f"net {net} has no scan flop, buffer or inverter driver"
                break
            if SCAN_FLOP.match(instance.cell_type):
                flops.append(instance.name)
                net = instance.pins["SCD"][0] if instance.pins.get("SCD") else None
            else:
                inverted ^= bool(INVERTER.match(instance.cell_type))
                net = instance.pins["A"][0] if instance.pins.get("A") else None
            if net is None:
                error = f"{instance.name} has an open input"
                break
        else:
            error = f"no scan_in within {limit} cells"
        flops.reverse()
        chains.append(Chain(number, flops, inverted, error))
    # Spare flops sit outside the chains, their clocks tied, until a metal
    # fix clocks them
    scan_flops = sum(1 for instance in top.instances
                     if SCAN_FLOP.match(instance.cell_type) and not free_spare(instance))
    return chains, scan_flops


def free_spare(instance):
    clock = instance.pins.get("CLK", [""])[0]
    return instance.name.startswith("spare_") and clock.startswith("spare_")
