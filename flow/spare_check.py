"""Spare-cell islands held to their settings: contents, ties, isolation and reach."""
import fnmatch
import math
import os
import sys

PREFIX = "spare_"


def spare_name(name):
    return name.startswith(PREFIX)


def check_spares(block, settings, fail, final=False, table=None):
    """Appends each fault through fail() and, given a list, one line per
    island to table; returns the summary line."""
    dbu = block.getDbUnitsPerMicron()
    words = settings.words("spare_cells")
    contents = {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)}
    high_pins = settings.words("spare_high_pins")
    tie_masters = {"tielow": settings.words("tie_low")[0], "tiehigh": settings.words("tie_high")[0]}
    tie_fanout = int(settings.number("spare_tie_fanout"))
    limit = settings.number("spare_reach_limit")

    # Islands by name
    islands = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not spare_name(name):
            continue
        parts = name.split("_")
        if len(parts) != 4:
            fail(f"spare cell {name} is not named spare_ISLAND_FUNCTION_INDEX")
            continue
        islands.setdefault(parts[1], []).append((parts[2], inst))
    if not islands:
        fail("no spare cells")
        return "spares: none"

    types = {}
    for island, members in sorted(islands.items()):
        found = {}
        for function, inst in members:
            master = inst.getMaster().getName()
            types[master] = types.get(master, 0) + 1
            found[function] = found.get(function, 0) + 1
            wanted = contents.get(function, (tie_masters.get(function), None))[0]
            if master != wanted:
                fail(f"{inst.getName()} is {master}, not {wanted}")
            if final and inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            if not inst.isPlaced():
                fail(f"{inst.getName()} is not placed")

            # Inputs on a tie of the same island, outputs open
            for iterm in inst.getITerms():
                term = iterm.getMTerm()
                if term.getSigType() in ("POWER", "GROUND"):
                    if iterm.getNet() is None:
                        fail(f"{inst.getName()}/{term.getName()} has no supply")
                    continue
                net = iterm.getNet()
                if term.getIoType() == "OUTPUT" and function not in tie_masters:
                    if net is not None:
                        fail(f"{inst.getName()}/{term.getName()} drives {net.getName()}")
                    continue
                if net is None:
                    fail(f"{inst.getName()}/{term.getName()} is open")
                    continue
                others = [other.getInst().getName() for other in net.getITerms()]
                if list(net.getBTerms()) or not all(other.startswith(f"{PREFIX}{island}_") for other in others):
                    fail(f"net {net.getName()} of {inst.getName()} reaches beyond island {island}")
                if term.getIoType() == "INPUT":
                    high = any(fnmatch.fnmatchcase(f"{function}/{term.getName()}", pattern) for pattern in high_pins)
                    driver = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
                    expected = tie_masters["tiehigh" if high else "tielow"]
                    if len(driver) != 1 or driver[0].getMaster().getName() != expected:
                        fail(f"{inst.getName()}/{term.getName()} is not tied by one {expected}")
                elif len([other for other in net.getITerms() if other.isInputSignal()]) > tie_fanout:
                    fail(f"tie {inst.getName()} drives more than {tie_fanout} inputs")
        for function, (master, count) in contents.items():
            if found.get(function, 0) != count:
                fail(f"island {island} holds {found.get(function, 0)} {function}, not {count}")

    # Reach from every logic cell. A cell still inside a macro or a full
    # blockage at global placement is left out, since legalization moves it.
    centres = []
    for island, members in sorted(islands.items()):
        boxes = [inst.getBBox() for _, inst in members]
        centres.append((sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes) / dbu,
                        sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes) / dbu))
    blocked = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked += [blockage.getBBox() for blockage in block.getBlockages()
                if blockage.getMaxDensity() == 0 or blockage.getMaxDensity() >= 100]
    farthest = (0.0, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or spare_name(inst.getName()) or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in blocked):
            continue
        distance = min(math.hypot(x / dbu - cx, y / dbu - cy) for cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
    if farthest[0] > limit:
        fail(f"logic cell {farthest[1]} is {farthest[0]:.1f} um from the nearest spare island, limit {limit:.0f} um")

    if table is not None:
        table.append("island,x_um,y_um,cells")
        for (island, members), (x, y) in zip(sorted(islands.items()), centres):
            table.append(f"{PREFIX}{island},{x:.2f},{y:.2f},{' '.join(sorted(inst.getName() for _, inst in members))}")

    cells = sum(types.values())
    listed = ", ".join(f"{count} {master}" for master, count in sorted(types.items()))
    return (f"spares: {len(islands)} islands, {cells} cells ({listed}); "
            f"farthest logic cell {farthest[0]:.1f} um from an island ({farthest[1]})")


if __name__ == "__main__":
    from openroad import Design, Tech

    sys.path.insert(0, os.path.dirname(__file__))
    from flow_settings import Settings

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN_DB"])
    settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/spares.tcl")
    failures = []
    table = []
    summary = check_spares(design.getBlock(), settings, failures.append, final=True, table=table)
    print(f"spare_check: {summary}")
    if "OUT_CSV" in os.environ:
        with open(os.environ["OUT_CSV"], "w") as out:
            out.write(f"# spare islands of {os.environ['IN_DB']}, written by flow/spare_check.py\n")
            out.write("\n".join(table) + "\n")
    for failure in failures[:20]:
        print(f"spare_check: FAIL {failure}")
    if len(failures) > 20:
        print(f"spare_check: FAIL and {len(failures) - 20} more")
    if failures:
        print(f"spare_check: {len(failures)} failures")
        sys.exit(1)
    print("spare_check: pass")
