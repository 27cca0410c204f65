#!/usr/bin/env python3
# ---------------------------------------------------------------
# kit_update.py  Don't-use list and scaled RC of the late kit
# ---------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

# Kit release rules
BANNED_SIZE       = "p33"
BANNED_SEQ_VT     = "SLVT"
CAP_SCALE         = 1.12
CAP_SCALED_LAYERS = range(2, 6)

VT_ORDER     = ("RVT", "LVT", "SLVT", "SRAM")
VT_OF_TAG    = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNERS      = ("SS", "TT", "FF")
LIB_NAME     = re.compile(r"^asap7sc7p5t_\w+?_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
CELL_VT      = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
CELL_SIZE    = re.compile(r"^(?P<family>\w+?)x(?P<size>p?\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)$")
PIN_GROUPS   = ("pin", "bus", "bundle")
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
STATE_KEYS   = ("clocked_on", "next_state", "data_in", "enable", "clear", "preset",
                "clear_preset_var1", "clear_preset_var2")


def fail(message):
    sys.exit(f"kit_update: {message}")


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def statements(path):
    """Yield (depth, kind, name, value) for groups and attributes down to depth 3."""
    group_open = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
    attribute  = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;")
    in_comment = False
    pending = ""
    depth = 0
    with open_text(path) as stream:
        for line in stream:
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            while "/*" in line:
                start = line.index("/*")
                end = line.find("*/", start + 2)
                if end < 0:
                    line = line[:start]
                    in_comment = True
                    break
                line = line[:start] + line[end + 2:]
            line = line.strip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if not line:
                continue

            # Timing and power tables lie deeper and only count braces
            if depth <= 3:
                match = group_open.match(line)
                if match:
                    yield depth, "group", match.group(1), match.group(2).replace('"', '').strip()
                    inner = attribute.match(line[match.end():].strip())
                    if inner:
                        yield depth + 1, "attribute", inner.group(1), inner.group(2).strip('"')
                else:
                    match = attribute.match(line)
                    if match:
                        yield depth, "attribute", match.group(1), match.group(2).strip('"')
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(f"unbalanced braces in {path}")
    if depth != 0 or pending or in_comment:
        fail(f"{path} ends inside a group")


def read_liberty(path):
    """Cells of one library by name, with pins, state groups and attributes."""
    cells = {}
    stack = []
    cell = None
    for depth, kind, name, value in statements(path):
        del stack[depth:]
        if kind == "group":
            stack.append((name, value))
            if depth == 1:
                cell = None
                if name == "cell":
                    cell = {"pins": {}, "groups": [], "attributes": {}}
                    cells[value] = cell
            elif depth == 2 and cell is not None:
                if name in PIN_GROUPS:
                    cell["pins"][value] = {}
                elif name in STATE_GROUPS:
                    cell["groups"].append({"kind": name, "variables": value})
            continue
        if cell is None or depth < 2:
            continue
        if depth == 2:
            cell["attributes"][name] = value
        elif len(stack) == 3:
            group, group_name = stack[2]
            if group in PIN_GROUPS:
                cell["pins"][group_name][name] = value
            elif group in STATE_GROUPS:
                cell["groups"][-1][name] = value
    return cells


# ---------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    return tokens


def parse_function(text):
    """Liberty function string to a nested tuple, with ' and ! before ^, AND, OR."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parenthesis in '{text}'")
        elif (kind, value) == ("op", "!"):
            return ("not", primary())
        else:
            raise ValueError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return tree


def variables_of(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables_of(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(text, names):
    tree = parse_function(text)
    unknown = variables_of(tree, set()) - set(names)
    if unknown:
        raise ValueError(f"'{text}' names {', '.join(sorted(unknown))}")
    return tuple(evaluate(tree, dict(zip(names, row)))
                 for row in itertools.product((0, 1), repeat=len(names)))


def signature(cell):
    """Comparable description of what a cell does, independent of its size."""
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")
    state = []
    for group in cell["groups"]:
        if group["kind"] != "statetable":
            state += [name.strip() for name in group["variables"].split(",")
                      if not name.strip().isdigit()]
    state += sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "internal")
    names = inputs + sorted(set(state))

    parts = [("inputs", tuple(inputs))]
    for name in outputs:
        pin = cell["pins"][name]
        text = pin.get("function") or pin.get("state_function")
        parts.append((name, truth_table(text, names) if text else None))
    for group in cell["groups"]:
        if group["kind"] == "statetable":
            parts.append(("statetable", group["variables"], re.sub(r"\s+", "", group.get("table", ""))))
            continue
        entry = [group["kind"], group["variables"]]
        for key in STATE_KEYS:
            if key in group and not key.startswith("clear_preset"):
                entry.append((key, truth_table(group[key], names)))
            elif key in group:
                entry.append((key, group[key]))
        parts.append(tuple(entry))
    parts.append(("gating", cell["attributes"].get("clock_gating_integrated_cell")))
    return tuple(parts)


def function_text(cell):
    parts = []
    for name in sorted(cell["pins"]):
        pin = cell["pins"][name]
        if pin.get("direction") == "output":
            parts.append(f"{name} = {pin.get('function') or pin.get('state_function') or '-'}")
    for group in cell["groups"]:
        if group["kind"] == "statetable":
            parts.append(f"statetable ({group['variables']})")
        elif "next_state" in group:
            parts.append(f"{group['kind']} ({group['variables']}) next_state {group['next_state']} "
                         f"on {group.get('clocked_on', '-')}")
        else:
            parts.append(f"{group['kind']} ({group['variables']}) data_in {group.get('data_in', '-')} "
                         f"while {group.get('enable', '-')}")
    return "; ".join(parts) or "-"


def is_sequential(cell):
    return bool(cell["groups"]) or "clock_gating_integrated_cell" in cell["attributes"]


# ---------------------------------------------------------------
# Families and bans
# ---------------------------------------------------------------
def size_value(size):
    if not size:
        return 0.0
    whole, _, fraction = size.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def size_label(cell):
    return f"x{cell['size']}{cell['variant']}" if cell["size"] else "unsized"


def read_kit(lib_dir):
    """Every standard-cell Liberty of every Vt and corner, merged by cell name."""
    files = sorted(path for path in glob.glob(os.path.join(lib_dir, "*"))
                   if LIB_NAME.match(os.path.basename(path)))
    if not files:
        fail(f"no cell Liberty in {lib_dir}")
    seen = {(vt, corner): 0 for vt in VT_ORDER for corner in CORNERS}
    cells = {}
    for path in files:
        vt, corner = LIB_NAME.match(os.path.basename(path)).group(1, 2)
        library = read_liberty(path)
        if not library:
            fail(f"no cells in {path}")
        seen[vt, corner] += 1
        for name, cell in library.items():
            match = CELL_VT.match(name)
            if not match or VT_OF_TAG[match.group("vt")] != vt:
                fail(f"cell {name} in {path} is not named as a {vt} cell")
            base = match.group("base")
            sized = CELL_SIZE.match(base)
            family, size, variant = sized.group("family", "size", "variant") if sized else (base, "", "")
            try:
                description = signature(cell)
            except ValueError as error:
                fail(f"{name} in {path}: {error}")
            entry = cells.setdefault(name, {
                "vt": vt, "family": family, "size": size, "variant": variant,
                "sequential": is_sequential(cell), "function": function_text(cell), "signatures": {}})
            entry["signatures"].setdefault(description, set()).add(os.path.basename(path))
    missing = [f"{vt} {corner}" for (vt, corner), count in seen.items() if not count]
    if missing:
        fail(f"no Liberty for {', '.join(missing)}")
    return files, cells


def decide(cells):
    """Group cells into families and return the families and the banned names."""
    families = {}
    for name, cell in cells.items():
        families.setdefault((cell["vt"], cell["family"]), []).append(name)

    banned = {}
    reports = []
    for (vt, family), names in sorted(families.items(),
                                      key=lambda item: (VT_ORDER.index(item[0][0]), item[0][1])):
        names.sort(key=lambda name: (size_value(cells[name]["size"]), cells[name]["variant"]))
        sizes = [size_label(cells[name]) for name in names]
        corner_mismatch = [name for name in names if len(cells[name]["signatures"]) > 1]
        functions = {next(iter(cells[name]["signatures"])) for name in names}
        agree = len(functions) == 1 and not corner_mismatch
        sequential = any(cells[name]["sequential"] for name in names)
        smallest = [name for name in names if cells[name]["size"] == BANNED_SIZE]
        row = {"vt": vt, "family": family, "sizes": sizes, "sequential": sequential,
               "function": cells[names[0]]["function"], "agree": agree,
               "corner_mismatch": corner_mismatch, "banned": []}

        # SLVT sequential cells
        if sequential and vt == BANNED_SEQ_VT:
            row["banned"] = sizes
            row["reason"] = "SLVT sequential: every size banned"
            for name in names:
                banned[name] = row["reason"]
            reports.append(row)
            continue

        # xp33 with a larger size of the same function
        for name in smallest:
            own = next(iter(cells[name]["signatures"]))
            larger = [other for other in names
                      if size_value(cells[other]["size"]) > size_value(BANNED_SIZE)
                      and own in cells[other]["signatures"]]
            size = size_label(cells[name])
            if larger:
                row["banned"].append(size)
                row["reason"] = f"{size} banned: {size_label(cells[larger[0]])} is the next size up"
                banned[name] = row["reason"]
            elif len(names) > 1 and not agree:
                row["reason"] = f"{size} kept: larger sizes differ in function"
            else:
                row["reason"] = f"only {size} exists: kept"
        if not smallest:
            row["reason"] = "no xp33 size: every size kept"
        reports.append(row)
    return reports, banned


def same_function(cells):
    """Families of each Vt that share a function with a family of another name."""
    groups = {}
    for cell in cells.values():
        for description in cell["signatures"]:
            groups.setdefault((cell["vt"], description), set()).add(cell["family"])
    twins = {}
    for (vt, _), families in sorted(groups.items(), key=lambda item: sorted(item[1])):
        if len(families) > 1:
            twins.setdefault(vt, []).append(sorted(families))
    return twins


# ---------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------
def write_dont_use(path, files, cells, banned):
    by_vt = lambda name: (VT_ORDER.index(cells[name]["vt"]), name)
    with open(path, "w") as out:
        out.write("# Banned cells of the late kit release, one name a line\n")
        out.write("# The xp33 size of every family that has a larger size of the same function,\n")
        out.write("# and every SLVT flop, latch and clock gate, in every Vt and corner\n")
        out.write("# Generated by scripts/kit_update.py from these Liberty files:\n")
        for source in files:
            out.write(f"#   {source}\n")
        for name in sorted(banned, key=by_vt):
            out.write(name + "\n")


def write_families(path, reports, files, twins):
    columns = ("family", "kind", "sizes", "banned", "check", "reason")
    table = []
    for row in reports:
        table.append((row["family"], "seq" if row["sequential"] else "comb",
                      " ".join(row["sizes"]),
                      "every size" if len(row["banned"]) > 1 and row["banned"] == row["sizes"]
                      else " ".join(row["banned"]) or "-",
                      "same" if row["agree"] else "DIFFER", row["reason"]))
    widths = [max(len(column), *(len(line[index]) for line in table)) for index, column in enumerate(columns)]
    layout = lambda fields: "  ".join(f"{field:<{width}}" for field, width in zip(fields, widths)).rstrip()

    with open(path, "w") as out:
        out.write("Cell families of the late kit release\n")
        out.write(f"Generated by scripts/kit_update.py from {len(files)} Liberty files "
                  f"in {os.path.dirname(files[0])}\n\n")
        out.write("A family is the cell name without its size suffix (x1, xp33, x12f, x4DC) in one Vt.\n")
        out.write("The check reads 'same' where every size and corner has the same pins, pin functions\n")
        out.write("and ff, latch and state tables, compared as truth tables, and 'DIFFER' where not.\n")
        for vt in VT_ORDER:
            rows = [line for row, line in zip(reports, table) if row["vt"] == vt]
            if not rows:
                continue
            out.write(f"\n{vt}: {len(rows)} families\n{layout(columns)}\n{layout(['-' * w for w in widths])}\n")
            for line in rows:
                out.write(layout(line) + "\n")

        out.write("\nFunctions of the smallest size, by family\n")
        functions = {}
        for row in reports:
            functions.setdefault(row["family"], {}).setdefault(row["function"], []).append(row["vt"])
        width = max(len(family) for family in functions)
        for family, texts in sorted(functions.items()):
            for text, vts in texts.items():
                where = "" if len(texts) == 1 else f" ({' '.join(vts)})"
                out.write(f"{family:<{width}}  {text}{where}\n")

        out.write("\nFamilies of one function under different names\n")
        for vt in VT_ORDER:
            for group in twins.get(vt, []):
                out.write(f"  {vt}: {' '.join(group)}\n")

        differing = [row for row in reports if not row["agree"]]
        out.write(f"\nFamilies whose sizes or corners disagree in function: {len(differing)}\n")
        for row in differing:
            corners = ", ".join(row["corner_mismatch"]) or "none"
            out.write(f"  {row['vt']} {row['family']}: sizes {' '.join(row['sizes'])}, "
                      f"cells differing between corners: {corners}\n")


def scale_rules(source, target):
    """Scale the capacitance columns of the M2 to M5 wire tables.

    A DIST line reads: spacing, coupling capacitance, fringe (ground)
    capacitance, resistance. RESOVER tables hold resistance only and stay."""
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)\b")
    tables = lines = values = 0
    scaled_table = in_table = False
    with open(source) as stream:
        text = stream.readlines()
    with open(target, "w") as out:
        for line in text:
            fields = line.split()
            match = header.match(line)
            if match:
                scaled_table = int(match.group(1)) in CAP_SCALED_LAYERS and match.group(2) != "RESOVER"
            elif line.startswith("DIST count"):
                in_table = True
                tables += scaled_table and int(fields[2]) > 0
            elif line.startswith("END DIST"):
                in_table = False
            elif in_table and scaled_table:
                if len(fields) != 4:
                    fail(f"{source}: unexpected table line '{line.strip()}'")
                for column in (1, 2):
                    if float(fields[column]) != 0.0:
                        fields[column] = f"{float(fields[column]) * CAP_SCALE:.6g}"
                        values += 1
                line = " ".join(fields) + "\n"
                lines += 1
            out.write(line)
    if not tables or in_table:
        fail(f"{source}: no capacitance tables of M2 to M5 found")
    return tables, lines, values


def scale_set_rc(source, target):
    layer_line = re.compile(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$")
    wire_line  = re.compile(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$")
    scaled = []
    out_lines = [
        "# " + "-" * 63,
        "# setRC_scaled.tcl  Layer RC of the late kit release",
        "# " + "-" * 63,
        f"# Generated by scripts/kit_update.py from {source}",
        f"# with the M2 to M5 capacitance times {CAP_SCALE}.",
        "",
    ]
    with open(source) as stream:
        for line in stream.read().splitlines():
            match = layer_line.match(line)
            if match and int(match.group(2)) in CAP_SCALED_LAYERS:
                value = float(match.group(3)) * CAP_SCALE
                line = f"{match.group(1)}{value:.5E}{match.group(4)}"
                scaled.append(f"M{match.group(2)}")
            match = wire_line.match(line)
            if match:
                value = float(match.group(3)) * CAP_SCALE
                line = f"{match.group(1)}{value:.5E}{match.group(4)}"
                scaled.append(match.group(2))
                if match.group(2) == "signal":
                    out_lines.append("# Signal and clock estimates blend every routing layer, and routed")
                    out_lines.append("# wires lie mostly on M2 to M5, so they take the whole 12% as an upper")
                    out_lines.append("# bound. Extraction with the scaled rules decides after routing.")
            out_lines.append(line)
    expected = [f"M{layer}" for layer in CAP_SCALED_LAYERS] + ["signal", "clock"]
    if sorted(scaled) != sorted(expected):
        fail(f"{source}: scaled {' '.join(scaled)}, expected {' '.join(expected)}")
    with open(target, "w") as out:
        out.write("\n".join(out_lines) + "\n")
    return scaled


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Don't-use list and scaled RC of the late kit release")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Cells
    files, cells = read_kit(os.path.join(args.platform, "lib", "NLDM"))
    reports, banned = decide(cells)
    write_dont_use(os.path.join(args.out, "dont_use.txt"), files, cells, banned)
    write_families(os.path.join(args.out, "families.rpt"), reports, files, same_function(cells))
    by_vt = {vt: sum(cells[name]["vt"] == vt for name in banned) for vt in VT_ORDER}
    small = sum(cells[name]["size"] == BANNED_SIZE for name in banned)
    print(f"dont_use.txt: {len(banned)} banned cells ({small} xp33, {len(banned) - small} SLVT sequential) "
          f"of {len(cells)} cells in {len(files)} Liberty files; "
          + ", ".join(f"{vt} {count}" for vt, count in by_vt.items()))
    differing = sum(not row["agree"] for row in reports)
    print(f"families.rpt: {len(reports)} families, {sum(bool(row['banned']) for row in reports)} with a ban, "
          f"{differing} whose sizes disagree in function")

    # Extraction rules
    tables, lines, values = scale_rules(os.path.join(args.platform, "rcx_patterns.rules"),
                                        os.path.join(args.out, "rcx_scaled.rules"))
    print(f"rcx_scaled.rules: {values} capacitance values on {lines} lines of {tables} M2 to M5 tables "
          f"times {CAP_SCALE}")

    # Layer RC
    scaled = scale_set_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(args.out, "setRC_scaled.tcl"))
    print(f"setRC_scaled.tcl: {len(scaled)} capacitance values times {CAP_SCALE} ({' '.join(scaled)})")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
