#!/usr/bin/env python3
"""Copies of the patched RTL of release 1.1 with one hand-built mutant each.

Reads a mutant list (a name, the line as patched, the line as mutated), writes for each
mutant a copy of the RTL folder with the one line replaced, and a simulator
file list that names the copy in place of the patched RTL. A line that is not
found exactly once in the file stops the script, so that no mutant is left
unapplied, and so does a name that is given twice. Prints one line a mutant:
NAME FILE_LIST.
"""
import argparse
import json
import os
import shutil
import sys


def read_mutants(path):
    """Blocks of 'mutant NAME', '- LINE AS PATCHED' and '+ LINE AS MUTATED'."""
    mutants = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("mutant "):
                if current is not None:
                    sys.exit(f"{path}:{number}: mutant {current[0]} has no '+ ' line")
                name = line[len("mutant "):].strip()
                if not name.isidentifier():
                    sys.exit(f"{path}:{number}: bad mutant name {name!r}")
                # A second block of one name would overwrite the first one's copy,
                # and the control run's log is named 'unchanged'
                if name == "unchanged" or name in (m[0] for m in mutants):
                    sys.exit(f"{path}:{number}: mutant name {name!r} is taken")
                current = [name]
            elif line.startswith("- ") and current is not None and len(current) == 1:
                current.append(line[2:])
            elif line.startswith("+ ") and current is not None and len(current) == 2:
                current.append(line[2:])
                mutants.append(tuple(current))
                current = None
            else:
                sys.exit(f"{path}:{number}: line not understood: {line!r}")
    if current is not None:
        sys.exit(f"{path}: mutant {current[0]} is not complete")
    if not mutants:
        sys.exit(f"{path}: no mutant")
    return mutants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of release 1.1")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--file", required=True, help="name of the mutated file in that folder")
    parser.add_argument("--mutants", required=True, help="mutant list")
    parser.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = os.path.normpath(args.rtl)
    source_path = os.path.join(rtl, args.file)
    source = open(source_path).read().split("\n")

    def files_list(copy):
        def moved(path):
            path = os.path.normpath(path)
            return os.path.join(copy, os.path.relpath(path, rtl)) if path.startswith(rtl + os.sep) or path == rtl else path
        lines = ["-I " + moved(i) for i in design["inc"]]
        lines += [moved(f) for f in design["files"]]
        lines += design["bench"]["files"]
        return "\n".join(lines) + "\n"

    os.makedirs(args.out, exist_ok=True)
    for name, patched, mutated in read_mutants(args.mutants):
        found = [i for i, line in enumerate(source) if line == patched]
        if len(found) != 1:
            sys.exit(f"mutant {name}: the line is found {len(found)} times in {source_path}: {patched!r}")
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        copy = os.path.join(folder, "rtl")
        shutil.copytree(rtl, copy)
        lines = list(source)
        lines[found[0]] = mutated
        with open(os.path.join(copy, args.file), "w") as handle:
            handle.write("\n".join(lines))
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write(files_list(copy))
        print(name, os.path.join(folder, "files.f"))

    # The list of the unchanged copy, the control run
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(files_list(rtl))


if __name__ == "__main__":
    main()
