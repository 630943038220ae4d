#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the specification and the plan. The outline has been a locked goal since RTL freeze, so the
# placed utilization now moves with the cell area alone. Three points either way (about 5.6% of the
# placed area) is the change from synthesis and placement repair that the outline absorbs before the
# partition must be sized again.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 3.0
MAX_CHAIN = 6500
LEVELS = {
    "huchen_channel": {
        "routing_layer": "M6",
        "grid_pin_layer": "M6",
        "chains": 2,
        "north": ["in_req_*", "out_elem_*", "ctrl_*", "status_*", "clk_core", "rst_core_n"],
        "south": ["ch_*", "clk_ch", "rst_ch_n"],
        "middle": {"clk_core": "north", "clk_ch": "south"},
        "column": ["u_staging", "u_bucket_store", "u_pending_fifo"],
    },
}


def read_settings(path):
    """Return the exported settings of a config.mk."""
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*:?\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(level, settings):
    """Hold the flow's settings to the targets."""
    target = LEVELS[level]
    failures = []
    if float(settings.get("FLOOR_UTILIZATION", "0")) != UTILIZATION:
        failures.append(f"FLOOR_UTILIZATION is {settings.get('FLOOR_UTILIZATION')}, the target is {UTILIZATION:g}")
    if settings.get("MAX_ROUTING_LAYER") != target["routing_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the target is {target['routing_layer']}")
    if settings.get("GRID_PIN_LAYER") != target["grid_pin_layer"]:
        failures.append(f"GRID_PIN_LAYER is {settings.get('GRID_PIN_LAYER')}, the target is {target['grid_pin_layer']}")
    for halo in ("MACRO_HALO_X", "MACRO_HALO_Y"):
        if float(settings.get(halo, "0")) <= 0:
            failures.append(f"{halo} is not set")
    return failures


def layer_rank(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def trace_chains(block, flops):
    """Follow SI to QN from each scan_in: a list of (port, flops in chain order)."""
    loads = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            loads.setdefault(net.getName(), []).append(inst)

    # Step over a port or hold buffer that is the only load of a chain net
    def pass_buffers(net):
        for _ in range(64):
            if net is None or net.getName() in loads:
                return net
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(sinks) != 1 or not re.match(r"(BUF|HB)", sinks[0].getInst().getMaster().getName()):
                return net
            outputs = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        return net

    chains = []
    seen = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        chain = []
        net = pass_buffers(bterm.getNet())
        while net is not None and net.getName() in loads:
            following = [inst for inst in loads[net.getName()] if inst.getName() not in seen]
            if len(following) != 1:
                break
            inst = following[0]
            seen.add(inst.getName())
            chain.append(inst)
            net = pass_buffers(inst.findITerm("QN").getNet())
        chains.append((bterm.getName(), chain))
    return chains


def join_chains(block):
    """Hang the second chain behind the last flop of the first, as a bad input for the self-test."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = sorted((name, chain) for name, chain in trace_chains(block, flops) if chain)
    if len(chains) < 2:
        raise ValueError("fewer than two stitched chains to join")
    (first_name, first), (second_name, second) = chains[:2]
    scan_input = second[0].findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(first[-1].findITerm("QN").getNet())
    return f"{second_name} ({len(second)} flops) behind {first_name} ({len(first)} flops)"


def check_layout(level, block, settings):
    """Hold the placed database to the floorplan and scan targets."""
    target = LEVELS[level]
    failures = []
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # utilization: cells, taps and memories over the core
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.1f}% (target {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}")

    # memory column: order, west edge, pins facing east, halos and keep-outs
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    column = []
    for unit in target["column"]:
        found = [inst for inst in macros if re.search(rf"(^|/){unit}/", inst.getName())]
        if len(found) != 1:
            failures.append(f"expected one memory in {unit}, found {len(found)}")
            continue
        column.append(found[0])
    tops = [inst.getBBox().yMax() for inst in column]
    if tops != sorted(tops, reverse=True):
        failures.append("memories are not stacked north to south in the order " + ", ".join(target["column"]))
    halo_x = round(float(settings.get("MACRO_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_HALO_Y", "0")) * dbu)
    rows = [row.getBBox() for row in block.getRows()]
    for inst in column:
        box = inst.getBBox()
        name = inst.getName()
        if box.xMin() != core.xMin():
            failures.append(f"{name} is not on the core's west edge")
        pins_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            pins_x.append((pin_box.xMin() + pin_box.xMax()) / 2)
        if not pins_x or min(pins_x) < box.xMax() - 0.1 * dbu:
            failures.append(f"{name} ({inst.getOrient()}) does not face its pins east into the logic")
        for row in rows:
            if row.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < row.xMax() and \
               row.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < row.yMax():
                failures.append(f"a row enters the halo of {name}")
                break
    blockages = list(block.getBlockages())
    print(f"memories {len(column)}, keep-outs {len(blockages)}")
    if len(column) > 1 and len(blockages) < len(column) - 1:
        failures.append(f"{len(blockages)} keep-outs between {len(column)} memories")

    # pin sides and clock pins at mid-edge
    sides = {}
    for bterm in block.getBTerms():
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        if not boxes:
            failures.append(f"pin {bterm.getName()} is not placed")
            continue
        pin = boxes[0]
        if pin.yMax() >= die.yMax():
            sides[bterm.getName()] = ("north", pin)
        elif pin.yMin() <= die.yMin():
            sides[bterm.getName()] = ("south", pin)
        else:
            sides[bterm.getName()] = ("east or west", pin)
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer_rank(layer) > layer_rank(target["routing_layer"]):
                    failures.append(f"pin {bterm.getName()} is on {layer}")
    misplaced = 0
    for side in ("north", "south"):
        for name, (found, _) in sides.items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in target[side]) and found != side:
                misplaced += 1
                if misplaced <= 5:
                    failures.append(f"pin {name} is on the {found} edge, not {side}")
    middle_x = (die.xMin() + die.xMax()) / 2
    for name, side in target["middle"].items():
        if name in sides:
            found, pin = sides[name]
            offset = abs((pin.xMin() + pin.xMax()) / 2 - middle_x) / dbu
            if found != side or offset > 1.0:
                failures.append(f"{name} is {offset:.2f} um from the middle of the {found} edge")
    print(f"pins {len(sides)}, misplaced {misplaced}")

    # supply wires stay within the level's layers
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer_rank(layer.getName()) > layer_rank(target["routing_layer"]):
                    failures.append(f"{net.getName()} has a wire on {layer.getName()}")
                    break

    # scan chains, once stitched
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"scan flops {len(flops)}, chains not stitched yet")
        return failures
    traced = trace_chains(block, flops)
    seen = {inst.getName() for _, chain in traced for inst in chain}
    chains = [(name, len(chain)) for name, chain in traced]
    for name, length in chains:
        print(f"chain {name}: {length} flops")
        if length > MAX_CHAIN:
            failures.append(f"chain {name} holds {length} flops, more than {MAX_CHAIN}")
    if len(chains) != target["chains"]:
        failures.append(f"{len(chains)} chains, the plan has {target['chains']}")
    if len(seen) != len(flops):
        failures.append(f"{len(flops) - len(seen)} scan flops are on no chain")
    return failures


def item_key(level, failure):
    """The open-item key of a failure: own checks use keys without a colon."""
    kind = "chain_length" if re.search(r"chain .* holds \d+ flops", failure) else "other"
    return f"{level}.floorplan.{kind}"


def open_items(level):
    """Rows of signoff/pending under this check's own keys."""
    listed = {}
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split(None, 1)
            if words and words[0].startswith(f"{level}.floorplan."):
                listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


def run_checks(level, database, settings):
    import odb

    failures = check_settings(level, settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    failures += check_layout(level, db.getChip().getBlock(), settings)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="huchen_channel", choices=sorted(LEVELS))
    parser.add_argument("--database", default=None)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    database = args.database or f"build/{args.level}/6_detail_place.odb"
    config = f"flow/{args.level}/config.mk"

    # re-enter through OpenROAD's Python, which carries the database reader
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.call(command))

    if not os.path.exists(database):
        print(f"FAIL {database} does not exist")
        sys.exit(1)
    settings = read_settings(config)

    if args.selftest:
        print("Self-test: a wrong utilization and routing layer must fail")
        wrong = dict(settings, FLOOR_UTILIZATION="60", MAX_ROUTING_LAYER="M8")
        failures = check_settings(args.level, wrong)
        for failure in failures:
            print(f"  expected failure: {failure}")
        if len(failures) != 2:
            print("FAIL self-test: the check passed a wrong setting")
            sys.exit(1)
        print("Self-test: a memory turned to face the die edge must fail")
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        memory = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        memory.setPlacementStatus("PLACED")
        memory.setOrient("R0" if memory.getOrient() == "MY" else "MY")
        failures = [failure for failure in check_layout(args.level, block, settings) if "does not face" in failure]
        for failure in failures:
            print(f"  expected failure: {failure}")
        if not failures:
            print("FAIL self-test: the check passed a memory facing the wrong way")
            sys.exit(1)

        print(f"Self-test: a chain of more than {MAX_CHAIN} flops must fail")
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        try:
            print(f"  joined {join_chains(block)}")
        except ValueError as error:
            print(f"FAIL self-test: {error}")
            sys.exit(1)
        failures = [failure for failure in check_layout(args.level, block, settings) if "more than" in failure]
        for failure in failures:
            print(f"  expected failure: {failure}")
        if not failures:
            print("FAIL self-test: the check passed a chain over the limit")
            sys.exit(1)
        print("PASS self-test")

    print(f"Checking {database} against {config}")
    failures = run_checks(args.level, database, settings)
    listed = open_items(args.level)
    missed = 0
    for failure in failures:
        key = item_key(args.level, failure)
        if key in listed:
            print(f"OPEN {failure} ({key}: {listed[key]})")
        else:
            print(f"FAIL {failure}")
            missed += 1
    keys = {item_key(args.level, failure) for failure in failures}
    for key in sorted(set(listed) - keys):
        print(f"FAIL open item {key} is listed, but nothing fails under it")
        missed += 1
    if missed:
        sys.exit(1)
    print("OPEN floorplan and scan targets" if failures else "PASS floorplan and scan targets")


if __name__ == "__main__":
    main()
