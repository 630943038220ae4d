#!/usr/bin/env python3
# Utilization, hold-buffer and SLVT shares

import argparse
import os
import re
import shutil
import subprocess
import sys

# Targets of the specification; the floorplan check holds placement to the same band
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


def check(level, figures):
    """Print the figures against their targets; return the failures."""
    failures = []
    utilization = 100.0 * figures["placed"] / figures["core"]
    hold_share = 100.0 * figures["hold"] / figures["cells"]
    slvt_share = 100.0 * figures["slvt_count"] / figures["cell_count"]
    say(f"core {figures['core']:.0f} um2, cells {figures['cells']:.0f} um2 ({figures['cell_count']}), "
        f"macros {figures['macros']:.0f} um2")
    say(f"{'figure':<24}{'measured':>10}  target")
    if level == PARTITION:
        say(f"{'utilization':<24}{utilization:>9.1f}%  {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}%")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}%")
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


def selftest(level, database, work):
    """Write a copy that breaks every target and check that each one fails."""
    import odb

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

    # remove a fifth of the cells, which leaves the partition far below its utilization
    removed = 0
    if level == PARTITION:
        for inst in cells[1::5]:
            odb.dbInst.destroy(inst)
            removed += 1
        cells = [inst for number, inst in enumerate(cells) if number % 5 != 1]

    # give every third remaining cell a hold buffer's name
    renamed = 0
    for inst in cells[::3]:
        inst.rename(f"hold{900000 + renamed}")
        renamed += 1

    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "shares_broken.odb")
    odb.write_db(db, broken)
    say(f"Self-test: {swapped} cells made SLVT, {renamed} cells renamed hold<N>, "
        f"{removed} cells removed, written to {broken}")
    failures = check(level, measure(read_block(broken)[1]))
    for failure in failures:
        say(f"  expected failure: {failure}")
    return len(failures) == (3 if level == PARTITION else 2)


def main():
    parser = argparse.ArgumentParser(description="Utilization, hold-buffer and SLVT shares of a level")
    parser.add_argument("--level", required=True, choices=[PARTITION, "huchen_ge"])
    parser.add_argument("--database", required=True)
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

    if args.selftest:
        work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.database)), "shares_selftest")
        try:
            passed = selftest(args.level, args.database, work)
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
        failures = check(args.level, measure(read_block(args.database)[1]))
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
