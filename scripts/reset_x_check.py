#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_x_check.py  Testbench for known control outputs after reset
# ---------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_shift import model_files

CONTROL   = re.compile(r"(valid|ready|resp)$")
IDLE_HIGH = re.compile(r"^(alert_ready|s_axi_bready|s_axi_rready|\w+_rst_n)$")

# Cycles of core_clk: reset asserted, the part of it in which the outputs may
# still be unknown, and idle cycles after the release
RESET_CYCLES  = 32
EFFECT_CYCLES = 16
IDLE_CYCLES   = 400


def ports_of(text, top):
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"reset_x_check: no module {top}")
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                       module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def break_reset(out_dir, files, target):
    # Copy of one source with the reset assignment of one register removed
    source, signal = target.split(":")
    text = open(source).read()
    text, count = re.subn(r"^[ \t]*" + re.escape(signal) + r"\s*<=[^;]*;[ \t]*\n", "", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"reset_x_check: no assignment to {signal} in {source}")
    copy = os.path.join(out_dir, os.path.basename(source))
    open(copy, "w").write(text)
    print(f"broken copy {copy}: first assignment to {signal} (its reset) removed")
    return [copy if os.path.samefile(name, source) else name for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--cells", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--break-reset", metavar="FILE:REGISTER",
                        help="check a copy of FILE without the reset of REGISTER")
    parser.add_argument("--signal", action="append", default=[], metavar="NAME=PATH",
                        help="also check an internal signal, by its path below the top")
    parser.add_argument("files", nargs="+", help="sources, the top's last")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    files = args.files
    if args.break_reset:
        files = break_reset(args.out, files, args.break_reset)

    # Ports
    ports = ports_of(open(files[-1]).read(), args.top)
    control = sorted(name for name, direction in ports.items() if direction == "output" and CONTROL.search(name))
    if not control:
        sys.exit(f"reset_x_check: {args.top} has no valid, ready or response output")
    bindings = []
    for name, direction in sorted(ports.items()):
        if direction == "output":
            value = ""
        elif name in ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "core_reset"):
            value = name
        else:
            value = "1'b1" if IDLE_HIGH.match(name) else "0"
        bindings.append(f"    .{name}({value})")

    # Checks, one for each control output and each named signal
    signals = [(name, name) for name in control]
    for entry in args.signal:
        name, _, path = entry.partition("=")
        if not path or len(name) > 24:
            sys.exit(f"reset_x_check: signal {entry} is not NAME=PATH with a name of 24 characters or fewer")
        signals.append((name, path))
    checks = []
    for index, (name, path) in enumerate(signals):
        checks.append(f"        if (^dut.{path} === 1'bx) begin\n"
                      f"            last_unknown[{index}] = cycle;\n"
                      f"            unknown[{index}] = unknown[{index}] + (cycle >= EFFECT);\n"
                      f"        end")
    verdicts = []
    for index, (name, path) in enumerate(signals):
        verdicts.append(f"    report({index}, \"{name}\");")
    kind = "control outputs and registers" if args.signal else "control outputs"

    bench = open(os.path.join(os.path.dirname(__file__), "reset_x_check_tb.v")).read()
    for key, value in (("TOP_VALUE", args.top), ("OUTPUTS_VALUE", str(len(signals))), ("KIND_VALUE", kind),
                       ("RESET_VALUE", str(RESET_CYCLES)), ("EFFECT_VALUE", str(EFFECT_CYCLES)),
                       ("IDLE_VALUE", str(IDLE_CYCLES)), ("    BINDINGS", ",\n".join(bindings)),
                       ("        CHECKS", "\n".join(checks)), ("    VERDICTS", "\n".join(verdicts))):
        bench = bench.replace(key, value)
    open(os.path.join(args.out, "reset_x_check_tb.v"), "w").write(bench)

    # File list
    with open(os.path.join(args.out, "files.f"), "w") as stream:
        for folder in args.include:
            stream.write(f"-I {os.path.abspath(folder)}\n")
        for name in files + [os.path.join(args.out, "reset_x_check_tb.v")]:
            stream.write(os.path.abspath(name) + "\n")
        if args.cells:
            text = "".join(open(name).read() for name in files if name.endswith(".v"))
            flavours = set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text))
            for name in model_files(args.cells, flavours, args.out):
                stream.write(f"-v {name}\n")
    print(f"reset_x_check: {len(control)} control outputs of {args.top}: {' '.join(control)}")
    for name, path in signals[len(control):]:
        print(f"reset_x_check: signal {name} at {path}")


if __name__ == "__main__":
    main()
