#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_targets.py  Targets of both levels outside the sign-off run
# ---------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Limits
SLVT_SHARE_PCT    = 25.0
IR_DROP_TOTAL_PCT = 3.0
IR_DROP_SHARE_PCT = {"partition": 1.0, "top": 2.0}
CELL_ESTIMATE     = 112000
PARTITIONS        = 4

# Every register sees its clock within the bound that sign-off sets for port
# registers on ASAP7 (5% of the core period), and the axi_clk tree matches
# the core_clk insertion delay within the same bound, because the bridge
# between the two domains has no synchronizer.
CLOCK_SKEW_NS    = 0.045
CLOCK_BALANCE_NS = 0.045

PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_CELL  = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CLOCK_PORTS = ("core_clk", "axi_clk")

failures = 0


# A missing netlist, report or figure fails. INFO lines carry figures that
# have an estimate rather than a limit.
def verdict(passed, name, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failures += not passed


def read_cells(netlist):
    text = open(netlist).read()
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if not PHYSICAL.match(master):
            cells[name] = (master, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    return cells


def clock_cells(cells):
    # Cells that the clock ports reach through buffers, inverters and gates
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads.setdefault(net, []).append(name)
    found, nets = set(), list(CLOCK_PORTS)
    while nets:
        for name in loads.get(nets.pop(), []):
            master, pins = cells[name]
            if name not in found and CLOCK_CELL.match(master):
                found.add(name)
                nets += [pins[pin] for pin in ("Y", "GCLK") if pin in pins]
    return found


def check_level(level, netlist):
    if not netlist or not os.path.exists(netlist):
        verdict(False, f"slvt {level}", f"no netlist {netlist}")
        return None
    cells = read_cells(netlist)
    slvt = [name for name, (master, _) in cells.items() if master.endswith("_SL")]
    share = 100.0 * len(slvt) / max(len(cells), 1)
    source = os.path.basename(netlist)
    verdict(len(cells) > 0 and share <= SLVT_SHARE_PCT, f"slvt {level}",
            f"{len(slvt)} of {len(cells)} cells ({share:.1f}%), limit {SLVT_SHARE_PCT:.0f}%, in {source}")
    flops = [name for name in slvt if SEQUENTIAL.match(cells[name][0])]
    verdict(not flops, f"slvt_registers {level}",
            f"{len(flops)} SLVT flops, latches and clock gates, limit 0" + (f", such as {flops[0]}" if flops else ""))
    tree = clock_cells(cells)
    buffers = sorted(tree & set(slvt))
    verdict(not buffers, f"slvt_clock_cells {level}",
            f"{len(buffers)} of {len(tree)} clock cells are SLVT, limit 0" + (f", such as {buffers[0]}" if buffers else ""))
    return len(cells)


def read_report(level, path):
    if not path or not os.path.exists(path):
        verdict(False, f"report {level}", f"no sign-off report {path}")
        return None
    return json.load(open(path))


def ir_drops(report):
    # Worst drop of each supply net, from the items of the ir check
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return drops


def clock_figures(level, report):
    figures = report.get("figures", {})
    skew = figures.get("clock_skew_ns")
    if not isinstance(skew, (int, float)):
        verdict(False, f"clock_skew {level}", "the report has no clock skew figure")
    else:
        verdict(skew <= CLOCK_SKEW_NS, f"clock_skew {level}",
                f"{skew * 1000:.1f} ps at the worst mode and corner, limit {CLOCK_SKEW_NS * 1000:.0f} ps")
    arrivals = {}
    for name, value in figures.items():
        for clock in CLOCK_PORTS:
            match = re.match(r"clock_arrival_" + clock + r"_(\w+?)_(\w+)_ns$", name)
            if match:
                arrivals[(clock, match.group(1), match.group(2))] = value
                print(f"INFO clock_insertion {level} {clock} {match.group(1)} {match.group(2)}: "
                      f"{value * 1000:.1f} ps mean arrival at the registers")
    if not arrivals:
        verdict(False, f"clock_insertion {level}", "the report has no clock arrival figures")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--top-report")
    args = parser.parse_args()

    # Threshold flavours and the size of the whole design
    partition_cells = check_level("partition", args.partition_netlist)
    top_cells = check_level("top", args.top_netlist)
    if partition_cells is None or top_cells is None:
        verdict(False, "cells", "a netlist is missing")
    else:
        total = PARTITIONS * partition_cells + top_cells
        print(f"INFO cells: {PARTITIONS} x {partition_cells} + {top_cells} = {total} placed cells, "
              f"against an estimate of about {CELL_ESTIMATE}")

    # Static drop of each rail, shared between the levels
    reports = {"partition": read_report("partition", args.partition_report),
               "top": read_report("top", args.top_report)}
    drops = {level: ir_drops(report) if report else {} for level, report in reports.items()}
    for level, report in reports.items():
        if report and not drops[level]:
            verdict(False, f"ir_drop {level}", "the report has no figure of the ir check")
    for net in sorted(set(drops["partition"]) | set(drops["top"])):
        parts = [drops[level].get(net) for level in ("partition", "top")]
        if None in parts:
            verdict(False, f"ir_drop {net}", f"a level has no figure for {net}")
            continue
        verdict(sum(parts) <= IR_DROP_TOTAL_PCT, f"ir_drop {net}",
                f"{parts[0]:.2f}% in the partition (share {IR_DROP_SHARE_PCT['partition']:.1f}%) + "
                f"{parts[1]:.2f}% at the top (share {IR_DROP_SHARE_PCT['top']:.1f}%) = {sum(parts):.2f}%, "
                f"limit {IR_DROP_TOTAL_PCT:.1f}%")

    # Clock trees
    for level, report in reports.items():
        if report:
            arrivals = clock_figures(level, report)
            if level != "top":
                continue
            pairs = [(key, arrivals.get(("core_clk",) + key[1:])) for key in arrivals if key[0] == "axi_clk"
                     and key[1] == "func"]
            if not pairs:
                verdict(False, "clock_balance top", "no axi_clk arrival in func")
            for (clock, mode, corner), core in pairs:
                axi = arrivals[(clock, mode, corner)]
                verdict(core is not None and abs(axi - core) <= CLOCK_BALANCE_NS, f"clock_balance top {corner}",
                        f"axi_clk {axi * 1000:.1f} ps against core_clk "
                        f"{'none' if core is None else f'{core * 1000:.1f} ps'}, limit {CLOCK_BALANCE_NS * 1000:.0f} ps")

    print(f"check_targets: {failures} failed" if failures else "check_targets: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
