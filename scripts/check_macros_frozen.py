#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_macros_frozen.py  Macros, pins and outline as frozen
# ---------------------------------------------------------------

import argparse
import re
import sys

from def_reader import DefError, format_microns, read_def

SHOWN = 40


def read_classes(paths):
    classes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            found = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            classes[name] = found.group(1) if found else None
    return classes


def point(values):
    return f"({format_microns(values[0])} {format_microns(values[1])})"


def placement(master, place):
    if place is None:
        return f"{master} unplaced"
    return f"{master} {place[0]} {point(place[1:3])} {place[3]}"


def shape_text(shape):
    kind, layer, points = shape
    return f"{kind} {layer} " + " ".join(point(values) for values in points)


def pin_place(place):
    return f"{place[0]} {point(place[1])} {place[2]}" if place else "unplaced"


# The first port that differs, by its shapes and then its placement
def port_difference(before, after):
    if len(before) != len(after):
        return f"{len(before)} ports frozen, {len(after)} now"
    for (old_shapes, old_place), (new_shapes, new_place) in zip(before, after):
        gone = [shape_text(shape) for shape in old_shapes if shape not in new_shapes]
        new = [shape_text(shape) for shape in new_shapes if shape not in old_shapes]
        if gone or new:
            return f"shapes {', '.join(gone[:3]) or 'none'} frozen, {', '.join(new[:3]) or 'none'} now"
        if old_place != new_place:
            return f"location {pin_place(old_place)} frozen, {pin_place(new_place)} now"
    return "ports differ"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen routed DEF")
    parser.add_argument("--eco", required=True, help="DEF to check against it")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    args = parser.parse_args()

    # Read everything
    try:
        classes = read_classes(args.lef)
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL check_macros_frozen: {error}")
        return 1

    # Block instances, found by the class of their master
    findings = []
    macros = {}
    for label, design in (("frozen", frozen), ("eco", eco)):
        unknown = sorted({master for master, place in design.components.values()} - set(classes))
        if unknown:
            findings.append(f"masters of {design.path} in no LEF: {' '.join(unknown[:10])}")
        macros[label] = {}
        for name, (master, place) in design.components.items():
            if classes.get(master) == "BLOCK":
                if place:
                    place = (place[0], design.microns(place[1]), design.microns(place[2]), place[3])
                macros[label][name] = (master, place)
        if not macros[label]:
            findings.append(f"no macro in {design.path}")

    # Outline
    if frozen.name != eco.name:
        findings.append(f"design {frozen.name} frozen, {eco.name} now")
    if frozen.die_area != eco.die_area:
        findings.append(f"die area {' '.join(map(point, frozen.die_area))} frozen, "
                           f"{' '.join(map(point, eco.die_area))} now")

    # Macros
    for name in sorted(set(macros["frozen"]) | set(macros["eco"])):
        before, after = macros["frozen"].get(name), macros["eco"].get(name)
        if before is None:
            findings.append(f"macro {name}: added, {placement(*after)}")
        elif after is None:
            findings.append(f"macro {name}: removed, {placement(*before)} frozen")
        elif before[0] != after[0]:
            findings.append(f"macro {name}: master {before[0]} frozen, {after[0]} now")
        elif before[1] is None or after[1] is None or before[1][1:] != after[1][1:]:
            findings.append(f"macro {name}: placement {placement(*before)} frozen, {placement(*after)} now")

    # Pins
    for name in sorted(set(frozen.pins) | set(eco.pins)):
        before, after = frozen.pins.get(name), eco.pins.get(name)
        if before is None:
            findings.append(f"pin {name}: added")
        elif after is None:
            findings.append(f"pin {name}: removed")
        elif before != after:
            findings.append(f"pin {name}: {port_difference(before, after)}")

    for text in findings[:SHOWN]:
        print(f"FAIL {text}")
    if len(findings) > SHOWN:
        print(f"FAIL {len(findings) - SHOWN} more findings")
    verdict = "PASS"
    if findings:
        verdict = f"FAIL ({len(findings)} finding{'s' if len(findings) > 1 else ''})"
    print(f"check_macros_frozen {eco.name}: {verdict}, {len(macros['frozen'])} macros and "
          f"{len(frozen.pins)} pins of {args.frozen} against {args.eco}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
