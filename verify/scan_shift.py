"""Scan shift check: a marked pattern must leave every chain after exactly its traced length.

Usage: scan_shift.py NETLIST MODELS_DIR WORK_DIR
"""
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist
import scan_chains
import simulate

CHAIN_COUNT = 8
MARGIN = 96
TIMEOUT = 1800


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def marked_pattern(number, length):
    """A chain's own marker, then 0011 repeated."""
    marker = [1, 1, 1, 0, 0, 1, 0, 1] + [(number >> bit) & 1 for bit in (2, 1, 0)] + [0]
    return [marker[index] if index < len(marker) else (index >> 1) & 1 for index in range(length)]


def delays_matching(sent, received, inverted):
    """Every delay at which the received stream repeats the sent one to its end."""
    found = []
    for delay in range(1, len(sent) - MARGIN // 2):
        if all(received[index] == str(sent[index - delay] ^ inverted) for index in range(delay, len(sent))):
            found.append(delay)
    return found


netlist_path, models_dir, work_dir = sys.argv[1:4]
if not os.path.isfile(netlist_path):
    fail(f"no netlist {netlist_path}")

# Chains as stitched in the netlist
top = netlist.top_module(netlist.read(netlist_path))
chains, scan_flops = scan_chains.trace(top, CHAIN_COUNT)
broken = [f"chain {chain.number}: {chain.error}" for chain in chains if chain.error]
if broken:
    fail("; ".join(broken))
on_chains = sum(len(chain.flops) for chain in chains)
for chain in chains:
    print(f"scan_shift: chain {chain.number} traced, {len(chain.flops)} flops"
          f"{', inverting' if chain.inverted else ''}, {chain.flops[0]} to {chain.flops[-1]}")

# Shift
shifts = max(len(chain.flops) for chain in chains) + MARGIN
patterns = [marked_pattern(chain.number, shifts) for chain in chains]
os.makedirs(work_dir, exist_ok=True)
pattern_file = os.path.join(work_dir, "scan_shift_pattern.txt")
trace_file = os.path.join(work_dir, "scan_shift_trace.txt")
with open(pattern_file, "w") as handle:
    for index in range(shifts):
        handle.write("".join(str(patterns[number][index]) for number in reversed(range(CHAIN_COUNT))) + "\n")
if os.path.exists(trace_file):
    os.remove(trace_file)
try:
    _, seconds = simulate.run("scan_shift", "verify/scan_shift_tb.sv", netlist_path, models_dir, work_dir,
                              [f"shifts={shifts}", f"pattern={pattern_file}", f"trace={trace_file}"], TIMEOUT)
except (simulate.SimulationError, OSError) as error:
    fail(str(error))

rows = open(trace_file).read().split()
if len(rows) != shifts or any(len(row) != CHAIN_COUNT for row in rows):
    fail(f"trace has {len(rows)} rows, expected {shifts} of {CHAIN_COUNT} bits")

# Each chain's delay against its traced length
problems = []
found_lengths = []
for chain in chains:
    received = [row[CHAIN_COUNT - 1 - chain.number] for row in rows]
    delays = delays_matching(patterns[chain.number], received, int(chain.inverted))
    expected = len(chain.flops)
    if delays == [expected]:
        found_lengths.append(str(expected))
    else:
        found_lengths.append("?" if not delays else "/".join(map(str, delays)))
        first_known = next((index for index, bit in enumerate(received) if bit in "01"), None)
        problems.append(f"chain {chain.number} traced {expected}, pattern back after "
                        f"{found_lengths[-1]} shifts (first known bit at shift {first_known})")
    print(f"scan_shift: chain {chain.number} pattern back after {found_lengths[-1]} shifts, traced {expected}")

spares = sum(1 for instance in top.instances
             if scan_chains.SCAN_FLOP.match(instance.cell_type) and scan_chains.free_spare(instance))
figures = (f"chains {' '.join(found_lengths)}; {on_chains} of {scan_flops} scan flops on chains, "
           f"{spares} spare flops apart; "
           f"{shifts} shifts in {seconds:.0f} s")
if on_chains != scan_flops:
    problems.append(f"{scan_flops - on_chains} scan flops on no chain")
if problems:
    fail(f"{'; '.join(problems)}; {figures}")
print(f"scan_shift: PASS {figures}")
