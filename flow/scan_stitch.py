"""Scan chains stitched by location: chain 0 the radio domain, the others the core domain."""
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings
from netlist_query import clock_source

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/scan.tcl", "flow/settings/place.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

scan_masters = set(settings.words("scan_twins")[1::2])
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]

domains = {}
for inst in flops:
    domains.setdefault(clock_source(inst), []).append(inst)
radio = settings.text("radio_clock_port")
core = settings.text("core_clock_port")
strays = {source: len(members) for source, members in domains.items() if source not in (radio, core)}
if strays:
    sys.exit(f"scan_stitch: flip-flops on no known clock: {strays}")


def follower(inst):
    """The flop whose D a synchronizer's first stage drives, so that the two stay together."""
    net = inst.findITerm("Q").getNet()
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    stages = [term.getInst() for term in loads
              if term.getMTerm().getName() == "D" and term.getInst().getMaster().getName() in scan_masters]
    if len(loads) != 1 or len(stages) != 1:
        sys.exit(f"scan_stitch: first stage {inst.getName()} does not feed one flop alone")
    return stages[0]


def units(members):
    """Flops in stitching units; a first stage goes with the stage after it."""
    first_stages = [inst for inst in members
                    if fnmatch.fnmatchcase(inst.getName(), settings.text("sync_first_stage_pattern"))]
    seconds = {follower(inst).getName(): inst for inst in first_stages}
    taken = {inst.getName() for inst in first_stages}
    result = []
    for inst in members:
        if inst.getName() in taken:
            continue
        if inst.getName() in seconds:
            result.append([seconds[inst.getName()], inst])
        else:
            result.append([inst])
    return result


stripe = settings.number("scan_stripe") * dbu


def serpentine(unit):
    x, y = unit[0].getLocation()
    band = int(y // stripe)
    return (band, x if band % 2 == 0 else -x)


def split(ordered, count):
    """Consecutive runs of nearly equal length, never cut inside a unit."""
    total = sum(len(unit) for unit in ordered)
    chains = [[] for _ in range(count)]
    index = 0
    done = 0
    for unit in ordered:
        if index < count - 1 and done >= total * (index + 1) / count:
            index += 1
        chains[index] += unit
        done += len(unit)
    return chains


chain_count = int(settings.number("chain_count"))
chains = [[inst for unit in sorted(units(domains.get(radio, [])), key=serpentine) for inst in unit]]
chains += split(sorted(units(domains.get(core, [])), key=serpentine), chain_count - 1)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


for number, chain in enumerate(chains):
    if not chain:
        sys.exit(f"scan_stitch: chain {number} is empty")
    scan_in_name = f"{settings.text('scan_in_ports')}[{number}]"
    scan_out_name = f"{settings.text('scan_out_ports')}[{number}]"
    _, previous = port_net(scan_in_name)
    for inst in chain:
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
            inst.findITerm("Q").connect(previous)

    # The scan output leaves its tie cell for the last flop of the chain
    scan_out, tied = port_net(scan_out_name)
    scan_out.disconnect()
    scan_out.connect(previous)
    if tied is not previous and not [term for term in tied.getITerms() if term.isInputSignal()] \
            and not list(tied.getBTerms()):
        for term in list(tied.getITerms()):
            tie = term.getInst()
            term.disconnect()
            if all(other.getNet() is None for other in tie.getITerms() if other.isOutputSignal()):
                odb.dbInst_destroy(tie)
        odb.dbNet_destroy(tied)
    domain = radio if number == 0 else core
    print(f"scan_stitch: chain {number} ({domain}) {len(chain)} flops, "
          f"{chain[0].getName()} to {chain[-1].getName()}")

design.writeDb(os.environ["OUT_DB"])
