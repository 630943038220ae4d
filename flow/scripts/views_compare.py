"""Partition views used by the top against the partition's own"""

import argparse
import re
import sys
from pathlib import Path

CELL = "huchen_channel"
TIME_TOLERANCE = 0.01
CAP_TOLERANCE = 0.001


def fail(message):
    print(f"FAIL views compare: {message}")
    sys.exit(1)


def read_lef(path):
    """Size, pins {name: (direction, use, {layer: sorted rectangles})} and obstructions of the macro"""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    target = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": {}}
            target = pins[pin]["shapes"]
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            target = None
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
            target.setdefault(layer, [])
        elif words[0] == "RECT" and target is not None:
            target[layer].append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins:
        fail(f"{path} has no macro size or no pins")
    for pin in pins.values():
        for layer in pin["shapes"]:
            pin["shapes"][layer].sort()
    return size, pins, obstructions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:!*&|^$]+(?<!:)|[(){};:,]', text)


def parse_group(items, index):
    """Parse the body of a group from after its '{'; return (attributes, groups, next index)"""
    attributes = []
    groups = []
    while index < len(items):
        word = items[index]
        if word == "}":
            return attributes, groups, index + 1
        if items[index + 1] == ":":
            value = []
            index += 2
            while items[index] != ";":
                value.append(items[index])
                index += 1
            attributes.append((word, " ".join(value).strip('"')))
            index += 1
        elif items[index + 1] == "(":
            arguments = []
            index += 2
            while items[index] != ")":
                if items[index] != ",":
                    arguments.append(items[index].strip('"'))
                index += 1
            index += 1
            if index < len(items) and items[index] == "{":
                body_attributes, body_groups, index = parse_group(items, index + 1)
                groups.append((word, arguments, body_attributes, body_groups))
            else:
                attributes.append((word, arguments))
                if index < len(items) and items[index] == ";":
                    index += 1
        else:
            index += 1
    return attributes, groups, index


def read_liberty(path):
    """Pins {name: {attribute: value}} and arcs {(pin, related pin, type, sense, when): {table: numbers}}"""
    if not path.is_file():
        fail(f"{path} is missing")
    items = tokens(path.read_text())
    start = items.index("{")
    _, library_groups, _ = parse_group(items, start + 1)
    cells = [group for group in library_groups if group[0] == "cell" and group[1] == [CELL]]
    if len(cells) != 1:
        fail(f"{path} has no cell {CELL}")
    pins = {}
    arcs = {}

    def walk(groups):
        for kind, arguments, attributes, children in groups:
            if kind in ("bus", "bundle"):
                walk(children)
            if kind != "pin":
                continue
            name = arguments[0]
            simple = {key: value for key, value in attributes if isinstance(value, str)}
            pins[name] = simple
            for child_kind, _, child_attributes, tables in children:
                if child_kind != "timing":
                    continue
                values = {key: value for key, value in child_attributes if isinstance(value, str)}
                key = (name, values.get("related_pin", ""), values.get("timing_type", ""),
                       values.get("timing_sense", ""), values.get("when", ""))
                numbers = {}
                for table_kind, _, table_attributes, _ in tables:
                    for attribute, value in table_attributes:
                        if isinstance(value, list):
                            numbers[f"{table_kind}.{attribute}"] = [
                                float(number) for text in value for number in text.split(",") if number.strip()]
                arcs[key] = numbers

    walk(cells[0][3])
    return pins, arcs


def read_latency(path):
    found = {}
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        match = re.match(r"set ::partition_latency\((\w+),(\w+)\) ([-\d.eE+]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--used", required=True, help="views folder that the top's flow and sign-off read")
    parser.add_argument("--own", required=True, help="the partition's own views")
    parser.add_argument("--corners", default="slow typical fast")
    args = parser.parse_args()
    used, own = Path(args.used), Path(args.own)
    differences = []

    # Abstract: size, pins, directions, layers and shapes
    print(f"Comparing {used / (CELL + '.lef')} with {own / (CELL + '.lef')}")
    used_size, used_pins, used_obstructions = read_lef(used / f"{CELL}.lef")
    own_size, own_pins, own_obstructions = read_lef(own / f"{CELL}.lef")
    if used_size != own_size:
        differences.append(f"LEF size {used_size} against {own_size}")
    for name in sorted(set(used_pins) ^ set(own_pins)):
        differences.append(f"LEF pin {name} only in {'the used' if name in used_pins else 'the own'} view")
    moved = 0
    for name in sorted(set(used_pins) & set(own_pins)):
        first, second = used_pins[name], own_pins[name]
        for field in ("direction", "use"):
            if first[field] != second[field]:
                differences.append(f"LEF pin {name} {field} {first[field]} against {second[field]}")
        if sorted(first["shapes"]) != sorted(second["shapes"]):
            differences.append(f"LEF pin {name} on {sorted(first['shapes'])} against {sorted(second['shapes'])}")
        elif first["shapes"] != second["shapes"]:
            moved += 1
    if moved:
        differences.append(f"LEF: {moved} pins on the same layers with other shapes")
    if used_obstructions != own_obstructions:
        differences.append("LEF obstructions differ")
    layers = sorted({layer for pin in own_pins.values() for layer in pin["shapes"]})
    print(f"LEF: {len(own_pins)} pins against {len(used_pins)}, on {', '.join(layers)}; size {own_size}")

    # Liberty of each corner: pins, arcs and their tables
    for corner in args.corners.split():
        name = f"{CELL}_{corner}.lib"
        print(f"Comparing {used / name} with {own / name}")
        used_lib_pins, used_arcs = read_liberty(used / name)
        own_lib_pins, own_arcs = read_liberty(own / name)
        for pin in sorted(set(used_lib_pins) ^ set(own_lib_pins)):
            differences.append(f"{corner}: Liberty pin {pin} only in {'the used' if pin in used_lib_pins else 'the own'} view")
        for pin in sorted(set(used_lib_pins) & set(own_lib_pins)):
            if used_lib_pins[pin].get("direction") != own_lib_pins[pin].get("direction"):
                differences.append(f"{corner}: Liberty pin {pin} direction differs")
            first, second = used_lib_pins[pin].get("capacitance"), own_lib_pins[pin].get("capacitance")
            if (first is None) != (second is None) or (first and abs(float(first) - float(second)) > CAP_TOLERANCE):
                differences.append(f"{corner}: Liberty pin {pin} capacitance {first} against {second}")
        for arc in sorted(set(used_arcs) ^ set(own_arcs)):
            differences.append(f"{corner}: arc {arc[1]} -> {arc[0]} {arc[2]} {arc[3]} only in "
                               f"{'the used' if arc in used_arcs else 'the own'} view")
        largest = 0.0
        worst = None
        for arc in set(used_arcs) & set(own_arcs):
            first, second = used_arcs[arc], own_arcs[arc]
            if sorted(first) != sorted(second):
                differences.append(f"{corner}: arc {arc[1]} -> {arc[0]} {arc[2]} has other tables")
                continue
            for table in first:
                if len(first[table]) != len(second[table]):
                    differences.append(f"{corner}: arc {arc[1]} -> {arc[0]} {table} has another size")
                    continue
                for a, b in zip(first[table], second[table]):
                    if abs(a - b) > largest:
                        largest = abs(a - b)
                        worst = (arc, table)
        print(f"{corner}: {len(own_lib_pins)} pins and {len(own_arcs)} arcs against {len(used_lib_pins)} and "
              f"{len(used_arcs)}; largest table difference {largest:.4g}"
              + (f" ({worst[0][1]} -> {worst[0][0]} {worst[0][2]}, {worst[1]})" if worst else ""))
        if largest > TIME_TOLERANCE:
            differences.append(f"{corner}: table values differ by up to {largest:.4g}, over {TIME_TOLERANCE}")

        # mean latencies that the top balances to
        latency = f"{CELL}_latency_{corner}.tcl"
        first, second = read_latency(used / latency), read_latency(own / latency)
        if first is None or second is None:
            differences.append(f"{corner}: {latency} is missing from the {'used' if first is None else 'own'} views")
            continue
        for clock in sorted(set(first) & set(second)):
            if abs(first[clock] - second[clock]) > TIME_TOLERANCE:
                differences.append(f"{corner}: mean {clock} latency {first[clock]:.2f} against {second[clock]:.2f} ps")
        for clock in sorted(set(first) - set(second)):
            differences.append(f"{corner}: mean {clock} latency only in the used view")

    for difference in differences[:40]:
        print(f"DIFFERS {difference}")
    if len(differences) > 40:
        print(f"DIFFERS and {len(differences) - 40} more")
    if differences:
        print(f"FAIL views compare: {len(differences)} differences")
        sys.exit(1)
    print(f"PASS views compare: the used views match the partition's own within {TIME_TOLERANCE} ps "
          f"and {CAP_TOLERANCE} fF")


if __name__ == "__main__":
    main()
