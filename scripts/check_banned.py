#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_banned.py  Instances of banned cells in netlists or DEF
# ---------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import re
import sys

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
                    "endspecify", "function", "endfunction", "task", "endtask", "initial", "always",
                    "generate", "endgenerate", "genvar", "integer", "real", "time", "event"}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|\S")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_dont_use(path):
    names, patterns = set(), []
    for line in read_text(path).splitlines():
        entry = line.split("#", 1)[0].strip()
        if not entry:
            continue
        if any(symbol in entry for symbol in "*?["):
            patterns.append(entry)
        else:
            names.add(entry)
    return names, patterns


def verilog_instances(text):
    """(instance, master) of every cell instance in every module."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue

        # A header ends at its first semicolon, so its ports never count
        while statement and statement[0] == "endmodule":
            statement = statement[1:]
        if statement and statement[0] == "module":
            statement = []
            continue
        if len(statement) >= 3 and statement[0] not in VERILOG_KEYWORDS:
            master, position = statement[0], 1
            if statement[position] == "#":
                depth = 0
                for position in range(position + 1, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            if position + 1 < len(statement) and statement[position + 1] in ("(", "["):
                instances.append((statement[position], master))
        statement = []
    return instances


def def_instances(text):
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise ValueError("no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise ValueError("COMPONENTS section has no end")
    instances = []
    for line in text[header.end():end].splitlines():
        match = DEF_COMPONENT.match(line)
        if match:
            instances.append((match.group(1), match.group(2)))
    if len(instances) != int(header.group(1)):
        raise ValueError(f"COMPONENTS declares {header.group(1)} and holds {len(instances)}")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Instances of banned cells in netlists or DEF files")
    parser.add_argument("dont_use", help="banned cell names, one a line")
    parser.add_argument("designs", nargs="+", help="Verilog netlists (.v) or DEF files (.def)")
    parser.add_argument("--list", action="store_true", help="print every banned instance")
    args = parser.parse_args()

    try:
        names, patterns = read_dont_use(args.dont_use)
    except OSError as error:
        sys.exit(f"check_banned: FAIL cannot read {args.dont_use}: {error}")
    if not names and not patterns:
        sys.exit(f"check_banned: FAIL {args.dont_use} holds no cell names")
    banned = lambda master: master in names or any(fnmatch.fnmatchcase(master, p) for p in patterns)

    failures = 0
    total_banned = 0
    for path in args.designs:
        try:
            text = read_text(path)
            is_def = re.search(r"\.def(\.gz)?$", path) or re.search(r"^\s*COMPONENTS\s+\d+", text, re.M)
            instances = def_instances(text) if is_def else verilog_instances(text)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"FAIL {path}: cannot read: {error}")
            failures += 1
            continue
        if not instances:
            print(f"FAIL {path}: no instances found")
            failures += 1
            continue

        hits = [(instance, master) for instance, master in instances if banned(master)]
        counts = collections.Counter(master for _, master in hits)
        verdict = "FAIL" if hits else "PASS"
        print(f"{verdict} {path}: {len(instances)} instances, {len(hits)} of banned cells "
              f"({len(counts)} masters)")
        width = max((len(master) for master in counts), default=0)
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {master:<{width}}  {count:6d}")
            if args.list:
                for instance, _ in sorted(hit for hit in hits if hit[1] == master):
                    print(f"    {instance}")
        failures += bool(hits)
        total_banned += len(hits)

    print(f"check_banned: {'FAIL' if failures else 'PASS'} {total_banned} banned instances, "
          f"{failures} of {len(args.designs)} inputs failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
