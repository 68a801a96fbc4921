"""Spare-cell islands held to their settings: contents, ties, isolation and reach."""
import csv
import fnmatch
import math
import os
import re
import sys

PREFIX = "spare_"
CLOCK_REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def clock_repeater(inst):
    """A buffer or inverter of the clock tree. A fix in metal adds no logic to
    the tree, and the root buffer beside the clock pin stands in the corner
    that the trunk keep-out leaves without islands."""
    if not CLOCK_REPEATER.match(inst.getMaster().getName()):
        return False
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return bool(outputs) and all(net.getSigType() == "CLOCK" for net in outputs)


def spare_name(name):
    return name.startswith(PREFIX)


def check_spares(block, settings, fail, final=False, table=None, taken=()):
    """Appends each fault through fail() and, given a list, one line per
    island to table; returns the summary line. The cells named in taken
    serve a metal fix and are held to that instead."""
    dbu = block.getDbUnitsPerMicron()
    words = settings.words("spare_cells")
    contents = {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)}
    high_pins = settings.words("spare_high_pins")
    tie_masters = {"tielow": settings.words("tie_low")[0], "tiehigh": settings.words("tie_high")[0]}
    tie_fanout = int(settings.number("spare_tie_fanout"))
    limit = settings.number("spare_reach_limit")
    lane_limit = settings.number("spare_lane_reach_limit")
    words = settings.words(f"spare_reach_waivers_{os.environ.get('REV', 'base')}")
    waived = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    edge = settings.number("spare_edge_clearance") * dbu
    macro_clearance = settings.number("spare_macro_clearance")
    island_rows = int(settings.number("spare_island_rows"))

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

    # A fix takes cells out of an island, and a tie cell whose loads it took
    # all is left open
    taken = set(taken)
    used = {name.split("_")[1] for name in taken}
    for name in sorted(taken):
        inst = block.findInst(name)
        if inst is None or not spare_name(name):
            fail(f"taken cell {name} is not a spare cell")
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not any(net is not None and any(other.isInputSignal() for other in net.getITerms()) for net in outputs):
            fail(f"taken cell {name} drives nothing")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or net.getName().startswith(PREFIX)):
                fail(f"taken cell {name} has {iterm.getMTerm().getName()} on {net.getName() if net else 'nothing'}")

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
            if inst.getName() in taken:
                continue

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
                    if not (function in tie_masters and island in used):
                        fail(f"{inst.getName()}/{term.getName()} is open")
                    continue
                others = [other.getInst().getName() for other in net.getITerms()
                          if other.getInst().getName() not in taken]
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

    # Island shape and keep-outs
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for island, members in sorted(islands.items()):
        boxes = [inst.getBBox() for _, inst in members]
        low_x, low_y = min(b.xMin() for b in boxes), min(b.yMin() for b in boxes)
        high_x, high_y = max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)
        width = sum(b.xMax() - b.xMin() for b in boxes)
        widest = max(b.xMax() - b.xMin() for b in boxes)
        row_height = boxes[0].yMax() - boxes[0].yMin()
        if high_y - low_y > island_rows * row_height or high_x - low_x > width / island_rows + widest:
            fail(f"island {island} is spread over {(high_x - low_x) / dbu:.1f} x {(high_y - low_y) / dbu:.1f} um")
        if min(low_x - core.xMin(), low_y - core.yMin(), core.xMax() - high_x, core.yMax() - high_y) < edge:
            fail(f"island {island} is within {edge / dbu:.0f} um of the core edge")
        for macro in macros:
            dx = max(macro.xMin() - high_x, low_x - macro.xMax(), 0)
            dy = max(macro.yMin() - high_y, low_y - macro.yMax(), 0)
            if math.hypot(dx, dy) < macro_clearance * dbu:
                fail(f"island {island} is within {macro_clearance:.0f} um of a macro")
                break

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
    # The lanes lie between the macro columns and the core edges
    lane_west = min(m.xMin() for m in macros) if macros else core.xMin()
    lane_east = max(m.xMax() for m in macros) if macros else core.xMax()
    free_centres = [centre for (island, _), centre in zip(sorted(islands.items()), centres) if island not in used]
    farthest = (0.0, None)
    farthest_free = (0.0, None)
    waived_over = []
    over = (0.0, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or spare_name(inst.getName()) or master.getType() != "CORE":
            continue
        if clock_repeater(inst):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in blocked):
            continue
        distance = min(math.hypot(x / dbu - cx, y / dbu - cy) for cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
        if used:
            free_distance = min(math.hypot(x / dbu - cx, y / dbu - cy) for cx, cy in free_centres)
            if free_distance > farthest_free[0]:
                farthest_free = (free_distance, inst.getName())
        allowed = lane_limit if x < lane_west or x > lane_east else limit
        if inst.getName() in waived and distance > allowed:
            waived_over.append(f"{inst.getName()} {distance:.1f} um")
            allowed = waived[inst.getName()]
        if distance - allowed > over[0]:
            over = (distance - allowed, inst.getName(), distance, allowed)
    if over[1] is not None:
        fail(f"logic cell {over[1]} is {over[2]:.1f} um from the nearest spare island, limit {over[3]:.0f} um")

    if table is not None:
        table.append("island,x_um,y_um,cells,taken")
        for (island, members), (x, y) in zip(sorted(islands.items()), centres):
            names = sorted(inst.getName() for _, inst in members)
            table.append(f"{PREFIX}{island},{x:.2f},{y:.2f},{' '.join(names)},"
                         f"{' '.join(name for name in names if name in taken)}")

    cells = sum(types.values())
    listed = ", ".join(f"{count} {master}" for master, count in sorted(types.items()))
    summary = (f"spares: {len(islands)} islands, {cells} cells ({listed}); "
               f"farthest logic cell {farthest[0]:.1f} um from an island ({farthest[1]})")
    if waived_over:
        summary += f"; waived beyond the limit: {', '.join(waived_over)}"
    if used:
        summary += (f"; {len(taken)} cells taken from {len(used)} islands ({' '.join(sorted(taken))}); "
                    f"farthest logic cell {farthest_free[0]:.1f} um from an untouched island ({farthest_free[1]})")
    return summary


if __name__ == "__main__":
    from openroad import Design, Tech

    sys.path.insert(0, os.path.dirname(__file__))
    from flow_settings import Settings

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN_DB"])
    settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/spares.tcl",
                        "flow/settings/spare_waivers.tcl")
    failures = []
    table = []
    taken = []
    if os.environ.get("TAKEN"):
        with open(os.environ["TAKEN"]) as text:
            taken = [row["cell"] for row in csv.DictReader(text)]
    summary = check_spares(design.getBlock(), settings, failures.append, final=True, table=table, taken=taken)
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
