#!/usr/bin/env python3
# Utilization, hold-buffer and SLVT shares

import argparse
import os
import re
import shutil
import subprocess
import sys

# Targets of the specification. Utilization is counted on the placed partition, as the floorplan check
# counts it; the tree, repair and hold buffers that routing adds are reported beside it and bounded by
# the hold-buffer share instead. The outline has been a locked goal since RTL freeze, so the placed
# figure moves with the cell area alone, and three points either way (about 5.6% of the placed area)
# is the change from synthesis and placement repair that the outline absorbs before the partition must
# be sized again.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 3.0
HOLD_SHARE = 8.0
SLVT_SHARE = 28.0
PARTITION = "huchen_channel"

# OpenROAD's repair_timing -hold names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SLVT_NAME = re.compile(r"_SL$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    print(text, flush=True)


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAME.match(master.getName()))


def is_filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def measure(block):
    """Areas in um2 and cell counts of one level."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    figures = {"core": core.dx() * core.dy() / dbu ** 2, "placed": 0.0, "macros": 0.0, "cells": 0.0,
               "hold": 0.0, "cell_count": 0, "hold_count": 0, "slvt_count": 0}
    if figures["core"] <= 0:
        raise ValueError("the database has no core area")
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2

        # cells, taps and macros fill the core; fillers and decaps do not
        if not is_filler(master):
            figures["placed"] += area
        if master.isBlock():
            figures["macros"] += area
            continue
        if is_physical(master):
            continue

        # logic cells only below
        figures["cells"] += area
        figures["cell_count"] += 1
        if HOLD_NAME.search(inst.getName()):
            figures["hold"] += area
            figures["hold_count"] += 1
        if SLVT_NAME.search(master.getName()):
            figures["slvt_count"] += 1
    if figures["cell_count"] == 0:
        raise ValueError("the database has no standard cells")
    return figures


def check(level, figures, placed=None):
    """Print the figures of the routed database, and the placed utilization, against their targets; return the failures."""
    failures = []
    utilization = 100.0 * figures["placed"] / figures["core"]
    hold_share = 100.0 * figures["hold"] / figures["cells"]
    slvt_share = 100.0 * figures["slvt_count"] / figures["cell_count"]
    say(f"core {figures['core']:.0f} um2, cells {figures['cells']:.0f} um2 ({figures['cell_count']}), "
        f"macros {figures['macros']:.0f} um2")
    if placed is not None:
        say(f"placed: core {placed['core']:.0f} um2, cells {placed['cells']:.0f} um2 ({placed['cell_count']}), "
            f"macros {placed['macros']:.0f} um2")
    say(f"{'figure':<24}{'measured':>10}  target")
    if level == PARTITION:
        placed_utilization = 100.0 * placed["placed"] / placed["core"]
        say(f"{'utilization, placed':<24}{placed_utilization:>9.1f}%  {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}%")
        say(f"{'utilization, routed':<24}{utilization:>9.1f}%  none (reported)")
        if abs(placed_utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"placed utilization {placed_utilization:.1f}% is outside "
                            f"{UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}%")
    else:
        say(f"{'utilization':<24}{utilization:>9.1f}%  none at this level (partitions included as blocks)")
    say(f"{'hold-buffer area':<24}{hold_share:>9.2f}%  under {HOLD_SHARE:g}% ({figures['hold_count']} buffers)")
    if hold_share >= HOLD_SHARE:
        failures.append(f"hold buffers take {hold_share:.2f}% of standard-cell area, the limit is under {HOLD_SHARE:g}%")
    say(f"{'SLVT cells':<24}{slvt_share:>9.2f}%  at most {SLVT_SHARE:g}% ({figures['slvt_count']} cells)")
    if slvt_share > SLVT_SHARE:
        failures.append(f"SLVT cells are {slvt_share:.2f}% of cells, the limit is {SLVT_SHARE:g}%")
    return failures


def read_block(path):
    import odb

    if not os.path.exists(path):
        raise FileNotFoundError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return db, chip.getBlock()


def selftest(level, database, placed_database, work):
    """Write copies that break every target and check that each one fails."""
    import odb

    os.makedirs(work, exist_ok=True)
    db, block = read_block(database)
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]

    # move half of the logic cells to their SLVT twins
    swapped = 0
    for inst in cells[::2]:
        twin = re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName())
        if twin in masters and inst.swapMaster(masters[twin]):
            swapped += 1

    # give every third cell a hold buffer's name
    renamed = 0
    for inst in cells[::3]:
        inst.rename(f"hold{900000 + renamed}")
        renamed += 1

    broken = os.path.join(work, "shares_broken.odb")
    odb.write_db(db, broken)
    say(f"Self-test: {swapped} cells made SLVT and {renamed} cells renamed hold<N> in {broken}")

    # remove a fifth of the placed cells, which leaves the partition far below its utilization
    placed = None
    if level == PARTITION:
        placed_db, placed_block = read_block(placed_database)
        placed_cells = [inst for inst in placed_block.getInsts()
                        if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
        for inst in placed_cells[1::5]:
            odb.dbInst.destroy(inst)
        placed_broken = os.path.join(work, "shares_placed_broken.odb")
        odb.write_db(placed_db, placed_broken)
        say(f"Self-test: {len(placed_cells[1::5])} placed cells removed in {placed_broken}")
        placed = measure(read_block(placed_broken)[1])
    failures = check(level, measure(read_block(broken)[1]), placed)
    for failure in failures:
        say(f"  expected failure: {failure}")
    return len(failures) == (3 if level == PARTITION else 2)


def main():
    parser = argparse.ArgumentParser(description="Utilization, hold-buffer and SLVT shares of a level")
    parser.add_argument("--level", required=True, choices=[PARTITION, "huchen_ge"])
    parser.add_argument("--database", required=True, help="routed database")
    parser.add_argument("--placed-database", help="placed database of the partition, for its utilization")
    parser.add_argument("--work", default=None, help="scratch folder of the self-test")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    # re-enter through OpenROAD's Python, which carries the database reader
    try:
        import odb  # noqa: F401
    except ImportError:
        if shutil.which("openroad") is None:
            say("FAIL shares: openroad is not installed")
            sys.exit(1)
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.call(command))

    if args.level == PARTITION and not args.placed_database:
        say("FAIL shares: the partition's utilization needs --placed-database")
        sys.exit(1)

    if args.selftest:
        work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.database)), "shares_selftest")
        try:
            passed = selftest(args.level, args.database, args.placed_database, work)
        except (OSError, ValueError) as error:
            say(f"FAIL shares self-test: {error}")
            sys.exit(1)
        if not passed:
            say("FAIL shares self-test: a copy beyond the limits passed")
            sys.exit(1)
        say("PASS shares self-test")
        return

    say(f"Shares of {args.level} in {args.database}")
    try:
        placed = None
        if args.level == PARTITION:
            say(f"Utilization of {args.placed_database}")
            placed = measure(read_block(args.placed_database)[1])
        failures = check(args.level, measure(read_block(args.database)[1]), placed)
    except (OSError, ValueError) as error:
        say(f"FAIL shares: {error}")
        sys.exit(1)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL shares {args.level}")
        sys.exit(1)
    say(f"PASS shares {args.level}")


if __name__ == "__main__":
    main()
