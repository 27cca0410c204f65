#!/usr/bin/env python3
# ---------------------------------------------------------------
# changed_instances.py  Instances that an ECO changed, by reason
# ---------------------------------------------------------------

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import sys
from fractions import Fraction

from def_reader import FILL_MASTER, DefError, format_microns, orientation, read_def, unescape

# Phase tables of the kit-update ECO in order, with the reason that each
# phase gives
PHASES = ("frozen", "banned=banned", "electrical=electrical", "setup=setup", "hold=hold", "placed=placement")
CHANGES = ("added", "removed", "resized", "moved")

COLUMNS = {"instance": ("instance", "inst", "name"), "master": ("master", "cell"),
           "x": ("x",), "y": ("y",), "orientation": ("orientation", "orient")}

failures = []


def fail(text):
    failures.append(text)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
# Each instance maps to (master, x, y, orientation), x and y in microns.
def def_instances(design):
    instances = {}
    for name, (master, place) in design.components.items():
        if FILL_MASTER.match(master) or place is None:
            continue
        instances[name] = (master, design.microns(place[1]), design.microns(place[2]), place[3])
    return instances


# The header names the columns and may give the unit (x_um, x (dbu), or a
# comment line above it). Without one, a decimal point means microns.
def read_table(path, dbu):
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip()]
    comments = [line for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if not line.startswith("#")]
    if not rows:
        raise ValueError("no header")
    header = [column.strip().lower() for column in rows[0]]
    keys = [re.match(r"[a-z]*", column).group() for column in header]
    index = {}
    for column, names in COLUMNS.items():
        found = [position for position, key in enumerate(keys) if key in names]
        if len(found) != 1:
            raise ValueError(f"header has no single '{column}' column: {rows[0]}")
        index[column] = found[0]

    unit_text = " ".join(comments + rows[0]).lower()
    if re.search(r"dbu|database", unit_text):
        scale = Fraction(1, dbu)
    elif re.search(r"micron|(?<![a-z])um(?![a-z])", unit_text):
        scale = Fraction(1)
    elif any("." in row[index["x"]] + row[index["y"]] for row in rows[1:] if len(row) >= len(header)):
        scale = Fraction(1)
    else:
        scale = Fraction(1, dbu)

    instances = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            name = unescape(row[index["instance"]].strip())
            master = row[index["master"]].strip()
            x = Fraction(row[index["x"]].strip()) * scale
            y = Fraction(row[index["y"]].strip()) * scale
            orient = orientation(row[index["orientation"]].strip())
        except (IndexError, ValueError) as error:
            raise ValueError(f"line {number} unparsed ({error}): {chr(9).join(row)}")
        if name in instances:
            raise ValueError(f"line {number}: {name} listed twice")
        if not FILL_MASTER.match(master):
            instances[name] = (master, x, y, orient)
    if not instances:
        raise ValueError("no instances")
    return instances


def read_dont_use(path):
    patterns = set()
    with open(path) as names:
        for line in names:
            line = line.split("#")[0].strip()
            if line:
                patterns.add(line)
    if not patterns:
        raise ValueError("no cells")
    return patterns


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------
def compare(name, expected, found, expected_name, found_name):
    differences = []
    for instance in sorted(set(expected) | set(found)):
        if expected.get(instance) != found.get(instance):
            differences.append(instance)
    if differences:
        shown = ", ".join(f"{instance} ({describe(expected.get(instance))} / {describe(found.get(instance))})"
                          for instance in differences[:5])
        fail(f"{name}: {expected_name} and {found_name} disagree on {plural(len(differences), 'instance')}: {shown}")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def describe(state):
    if state is None:
        return "absent"
    master, x, y, orient = state
    return f"{master} at {format_microns(x)} {format_microns(y)} {orient}"


def change_of(before, after):
    if before is None:
        return "added"
    if after is None:
        return "removed"
    if before[0] != after[0]:
        return "resized"
    return "moved"


# A cell takes the first phase that changed its master or presence, or, if
# only moved, the first phase that moved it.
def reason_of(name, change, phases, tables):
    frozen = tables[0][1].get(name)
    if change == "moved" and frozen is None:
        return None
    for (phase, reason), (_, table) in zip(phases[1:], tables[1:]):
        state = table.get(name)
        if change == "moved":
            if state is not None and state[1:] != frozen[1:]:
                return reason
        elif (state is None) != (frozen is None) or (state and frozen and state[0] != frozen[0]):
            return reason
    return None


# ---------------------------------------------------------------
# Output
# ---------------------------------------------------------------
def count_table(rows, reasons):
    counts = {(change, reason): 0 for change in CHANGES for reason in reasons}
    for row in rows:
        counts[(row[3], row[4])] += 1
    width = max(len(reason) for reason in reasons) + 2
    lines = ["change " + "".join(f"{reason:>{width}}" for reason in reasons) + f"{'total':>{width}}"]
    for change in CHANGES:
        values = [counts[(change, reason)] for reason in reasons]
        lines.append(f"{change:<7}" + "".join(f"{value:>{width}}" for value in values) + f"{sum(values):>{width}}")
    totals = [sum(counts[(change, reason)] for change in CHANGES) for reason in reasons]
    lines.append(f"{'total':<7}" + "".join(f"{value:>{width}}" for value in totals) + f"{sum(totals):>{width}}")
    return lines


def write_list(path, level, eco_name, phases, rows, frozen_def, eco_def, table_paths, dont_use, summary):
    start = phases[0][0]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as output:
        output.write(f"# Instances of {level} changed by the {eco_name}\n"
                     f"# Generated by scripts/changed_instances.py from\n"
                     f"#   {frozen_def} ({start}, md5 {md5(frozen_def)})\n"
                     f"#   {eco_def} (ECO, md5 {md5(eco_def)})\n"
                     f"#   {os.path.dirname(table_paths[0])}/masters_PHASE.tsv (ECO phase tables:\n"
                     f"#   {', '.join(phase for phase, reason in phases)})\n"
                     f"#   {dont_use} (don't-use list)\n"
                     "# Fill cells are left out, because the ECO removes them and places them again.\n"
                     "# Tap cells and macros are compared like every other instance.\n"
                     "# A cell with a new master is resized, whether it moved or not. A moved cell\n"
                     "# kept its master and has a new location or orientation.\n"
                     "# The reason is the first ECO phase that changed the cell's master or presence,\n"
                     "# or for a moved cell the first phase that moved it (placement: legalisation).\n"
                     "# Counts:\n")
        for line in summary:
            output.write(f"#   {line}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(("instance", f"{start}_master", "eco_master", "change", "reason"))
        writer.writerows(rows)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--frozen-def", "--start-def", dest="frozen_def", required=True)
    parser.add_argument("--eco-dir", required=True, help="ECO folder with final.def and masters_PHASE.tsv")
    parser.add_argument("--eco-name", default="kit-update ECO")
    parser.add_argument("--phases", nargs="+", default=PHASES, metavar="PHASE[=REASON]",
                        help="phase tables in order, the first the start DEF's, every later one with its reason")
    parser.add_argument("--reasons", nargs="+", help="reasons counted, in order (default: those of the phases)")
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Phases and reasons
    phases = [tuple(text.split("=", 1)) if "=" in text else (text, None) for text in args.phases]
    if len(phases) < 2 or phases[0][1] is not None or any(not phase or not reason for phase, reason in phases[1:]):
        parser.error("--phases takes the start phase, then PHASE=REASON for every later one")
    reasons = args.reasons or list(dict.fromkeys(reason for phase, reason in phases[1:]))
    missing = [reason for phase, reason in phases[1:] if reason not in reasons]
    if missing:
        parser.error(f"--reasons leaves out {', '.join(missing)}")
    start, last = phases[0][0], phases[-1][0]
    eco_def = os.path.join(args.eco_dir, "final.def")
    table_paths = [os.path.join(args.eco_dir, f"masters_{phase}.tsv") for phase, reason in phases]

    # Read everything
    try:
        frozen_design = read_def(args.frozen_def)
        eco_design = read_def(eco_def)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL changed_instances {args.level}: {error}")
        return 1
    frozen, eco = def_instances(frozen_design), def_instances(eco_design)
    tables = []
    for (phase, reason), path in zip(phases, table_paths):
        try:
            tables.append((phase, read_table(path, frozen_design.dbu)))
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
    try:
        banned = read_dont_use(args.dont_use)
    except (OSError, ValueError) as error:
        fail(f"{args.dont_use}: {error}")
    if failures:
        for text in failures:
            print(f"FAIL changed_instances {args.level}: {text}")
        return 1

    # The first and last tables must describe the two databases
    compare(f"{start} table", frozen, tables[0][1], args.frozen_def, table_paths[0])
    compare(f"{last} table", eco, tables[-1][1], eco_def, table_paths[-1])

    # Changed instances from the two DEFs, reasons from the tables
    rows, notes = [], []
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if before == after:
            continue
        change = change_of(before, after)
        reason = reason_of(name, change, phases, tables)
        if reason is None:
            fail(f"{name} is {change} in the DEFs, but no phase table shows the change")
            continue
        frozen_master = before[0] if before else ""

        # Only banned cells change in the banned phase. A banned cell that a
        # later phase changed first is reported but kept, since its new master
        # is what counts.
        was_banned = frozen_master in banned or any(fnmatch.fnmatchcase(frozen_master, pattern)
                                                    for pattern in banned if "*" in pattern)
        if reason == "banned" and not was_banned:
            fail(f"{name} ({frozen_master}) was changed by the banned phase, but is not on the don't-use list")
        if was_banned and change in ("resized", "removed") and reason != "banned":
            notes.append(f"{name} ({frozen_master}) is on the don't-use list, but was first changed by "
                         f"the {reason} phase")
        rows.append((name, frozen_master, after[0] if after else "", change, reason))

    if failures:
        for text in failures[:20]:
            print(f"FAIL changed_instances {args.level}: {text}")
        if len(failures) > 20:
            print(f"FAIL changed_instances {args.level}: {len(failures) - 20} more")
        return 1

    for text in notes:
        print(f"NOTE changed_instances {args.level}: {text}")
    order = {value: index for index, value in enumerate(CHANGES + tuple(reasons))}
    rows.sort(key=lambda row: (order[row[3]], order[row[4]], row[0]))
    summary = count_table(rows, reasons)
    write_list(args.out, args.level, args.eco_name, phases, rows, args.frozen_def, eco_def, table_paths,
               args.dont_use, summary)
    print(f"changed_instances {args.level}: {len(rows)} of {len(frozen)} {start} instances changed, "
          f"fill cells left out, list in {args.out}")
    for line in summary:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
