#!/usr/bin/env python3
# Channel and core reset reach at the partition pins
#
# Sign-off's crossings group stops at a hardened partition's pins and reads each as 'no flip-flop'. This
# check stands in at those pins: each rst_chN_n reaches u_channelN/rst_ch_n alone, rst_core_n reaches
# every partition's rst_core_n pin and no other partition pin, neither inverted, and the partition's
# last sign-off report passes its crossings group on the partition files of this build. The core
# reset's other loads are the top's own registers, which the crossings group judges itself.

import argparse
import hashlib
import json
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import PARTITION, PARTITIONS, CheckError, Design, load, say  # noqa: E402

TOP = "huchen_ge"

# The partition's own files, whose digests the sign-off report must share with the build
OWN_INPUTS = ("build/huchen_channel/", "constraints/huchen_channel.", "rtl/channel/", "rtl/common/")


def trace(design, channel):
    """Follow rst_chN_n forward through buffers and inverters; return the failures and what it reached."""
    return trace_port(design, f"rst_ch{channel}_n", {f"u_channel{channel}": "rst_ch_n"}, False)


def trace_core(design):
    """Follow rst_core_n to the partition pins; the top's own loads are left to sign-off."""
    expected = {f"u_channel{channel}": "rst_core_n" for channel in range(len(PARTITIONS))}
    return trace_port(design, "rst_core_n", expected, True)


def trace_port(design, port, expected, other_loads):
    """Follow a reset port forward through buffers and inverters. It must reach exactly the partition
    pins in expected (instance to pin), not inverted; other_loads lets it reach cells of the top too."""
    top = design.modules[TOP]
    failures = []
    reached = []
    cells = 0
    stack = [(port, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = design.drivers[TOP].get(net, [])
        if len(drivers) != 1:
            failures.append(f"{port}: net {net} has {len(drivers)} drivers")
        for load in design.loads[TOP].get(net, []):
            if load[0] == "port":
                failures.append(f"{port} reaches the output {load[1]}")
                continue
            if load[0] == "assign":
                stack.append((load[1], inverted))
                continue
            _, index, pin = load
            cell, instance, connections = top.instances[index]
            kind = design.kind(cell)
            if cell == PARTITION:
                reached.append((instance, pin, inverted))
            elif kind in ("buffer", "inverter"):
                cells += 1
                _, output = design.single_pins(cell)
                for bit in connections.get(output, []):
                    stack.append((bit, inverted ^ (kind == "inverter")))
            elif not other_loads:
                failures.append(f"{port} reaches {instance} ({cell}) pin {pin}")

    for instance, pin, inverted in reached:
        if expected.get(instance) != pin:
            failures.append(f"{port} reaches {instance}/{pin}")
        elif inverted:
            failures.append(f"{port} reaches {instance}/{pin} inverted")
    pins = [(instance, pin) for instance, pin, _ in reached]
    for instance, pin in sorted(expected.items()):
        if (instance, pin) not in pins:
            failures.append(f"{port} does not reach {instance}/{pin}")
    return failures, cells, reached


def check_netlist(design):
    failures = []
    for channel in range(len(PARTITIONS)):
        found, cells, reached = trace(design, channel)
        pins = ", ".join(f"{instance}/{pin}" for instance, pin, _ in reached) or "no partition pin"
        say(f"rst_ch{channel}_n: {cells} buffers and inverters, reaches {pins}")
        failures += found
    found, cells, reached = trace_core(design)
    pins = ", ".join(f"{instance}/{pin}" for instance, pin, _ in reached) or "no partition pin"
    say(f"rst_core_n: {cells} buffers and inverters on the way to the partitions, reaches {pins}")
    failures += found
    return failures


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_report(path, build, repository):
    """The crossings verdict of the partition's sign-off report, for the files that this build holds."""
    if not os.path.exists(path):
        return [f"the partition's sign-off report {path} is missing"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{path} cannot be read: {error}"]
    if report.get("name") != PARTITION:
        return [f"{path} is the report of {report.get('name')}, not {PARTITION}"]
    group = report.get("checks", {}).get("crossings")
    if not isinstance(group, dict) or "status" not in group:
        return [f"{path} has no crossings group"]
    items = group.get("items", [])
    say(f"{path}: signoff {report.get('version')}, verdict {report.get('verdict')}, "
        f"crossings {group['status']} with {len(items)} items")
    for item in items:
        say(f"  {item.get('status', '?'):<5} {item.get('name')}: {item.get('text')}")
    failures = []
    if group["status"] != "pass":
        failures.append(f"the partition's crossings group reads {group['status']} in {path}")

    # The verdict holds for this build only if the partition's own files are the ones it read
    compared = 0
    for name, expected in sorted(report.get("inputs", {}).items()):
        if not name.startswith(OWN_INPUTS):
            continue
        local = os.path.join(build, name[len("build/"):]) if name.startswith("build/") else \
            os.path.join(repository, name)
        if not os.path.exists(local):
            failures.append(f"{name}, which the report read, is missing here ({local})")
        elif digest(local) != expected:
            failures.append(f"{local} differs from the {name} that the report read")
        compared += 1
    say(f"{compared} of the partition's own inputs compared with the report")
    if compared == 0:
        failures.append(f"{path} lists none of the partition's own inputs")
    return failures


# Self-tests: u_channel1's reset pin moved to rst_ch0_n, u_channel2's core reset pin moved to rst_ch2_n, and
# reports without a passing crossings group

def selftest(design, report, build, repository, work):
    passed = True
    top = design.modules[TOP]
    for number, (cell, instance, connections) in enumerate(top.instances):
        if instance == "u_channel1":
            moved = dict(connections, rst_ch_n=["rst_ch0_n"])
            top.instances[number] = (cell, instance, moved)
    broken = Design(design.modules, TOP, design.library)
    say("Self-test: u_channel1/rst_ch_n driven by rst_ch0_n")
    failures = check_netlist(broken)
    for failure in failures:
        say(f"  expected failure: {failure}")
    if not any("rst_ch0_n reaches u_channel1/rst_ch_n" in failure for failure in failures):
        say("FAIL channel resets self-test: a reset reaching another partition passed")
        passed = False

    # u_channel2's core reset pin moved to rst_ch2_n: the core reset misses it, the channel reset
    # reaches a pin that is not its own
    for number, (cell, instance, connections) in enumerate(top.instances):
        if instance == "u_channel2":
            top.instances[number] = (cell, instance, dict(connections, rst_core_n=["rst_ch2_n"]))
    broken = Design(design.modules, TOP, design.library)
    say("Self-test: u_channel2/rst_core_n driven by rst_ch2_n")
    failures = check_netlist(broken)
    for failure in failures:
        say(f"  expected failure: {failure}")
    if not any("rst_core_n does not reach u_channel2/rst_core_n" in failure for failure in failures):
        say("FAIL channel resets self-test: a partition without the core reset passed")
        passed = False

    os.makedirs(work, exist_ok=True)
    try:
        with open(report) as handle:
            original = json.load(handle)
        original["checks"]["crossings"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        say(f"FAIL channel resets self-test: the report {report} has no crossings group to break ({error})")
        return False
    for name, change in (("no_crossings", lambda data: data["checks"].pop("crossings")),
                         ("crossings_fail", lambda data: data["checks"]["crossings"].update(status="fail"))):
        data = json.loads(json.dumps(original))
        change(data)
        path = os.path.join(work, f"report_{name}.json")
        with open(path, "w") as handle:
            json.dump(data, handle)
        say(f"Self-test: {path}")
        failures = check_report(path, build, repository)
        for failure in failures:
            say(f"  expected failure: {failure}")
        if not any("crossings" in failure for failure in failures):
            say(f"FAIL channel resets self-test: the report {name} passed")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Each channel reset reaches its own partition's reset pin alone, "
                                     "and the core reset every partition's core reset pin")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--report", required=True, help="report.json of the partition's last sign-off run")
    parser.add_argument("--build", required=True, help="the build folder that the report's build/ paths stand for")
    parser.add_argument("--work", help="scratch folder of the self-test")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    started = time.time()
    repository = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

    try:
        design, _ = load(TOP, args.netlist, args.partition_netlist)
    except CheckError as error:
        say(f"FAIL channel resets: {error}")
        sys.exit(1)

    if args.selftest:
        work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "channel_resets_selftest")
        shutil.rmtree(work, ignore_errors=True)
        if not selftest(design, args.report, args.build, repository, work):
            sys.exit(1)
        say(f"PASS channel resets self-test ({time.time() - started:.0f} s)")
        return

    failures = check_netlist(design)
    failures += check_report(args.report, args.build, repository)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL channel resets: {len(failures)} problems ({time.time() - started:.0f} s)")
        sys.exit(1)
    say(f"PASS channel resets ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
