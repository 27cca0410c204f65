#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py  Shift testbench for every scan chain of a netlist
# ---------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

REPEATER   = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER   = re.compile(r"^(INV|CKINV)")
EXTRA_BITS = 200


def parse_netlist(text, top):
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan_shift: no module {top} in the netlist")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (master, connections)
    return ports, cells


def trace_chains(ports, cells, count):
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))

    # Scan inputs behind a net, through buffers and inverters, with the
    # inversions on the way
    def scan_loads(net, parity):
        found = []
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if REPEATER.match(master) and pin == "A" and connections.get("Y"):
                found += scan_loads(connections["Y"], parity ^ bool(INVERTER.match(master)))
            elif pin == "SI":
                found.append((name, parity))
        if re.sub(r"\[\d+\]$", "", net) in ports:
            found.append((net, parity))
        return found

    chains = []
    for index in range(count):
        net, parity, members, problem = f"scan_in[{index}]", 0, [], ""
        end = f"scan_out[{index}]"
        while True:
            found = [(name, p) for name, p in scan_loads(net, parity) if name != net]
            flops = [(name, p) for name, p in found if name in cells]
            if len(flops) > 1:
                problem = f"forks at {flops[0][0]} and {flops[1][0]}"
                break
            if not flops:
                ends = [(name, p) for name, p in found if name == end]
                if ends:
                    parity = ends[0][1]
                else:
                    problem = f"ends at {net}, not at {end}"
                break
            name, parity = flops[0]
            if name in members:
                problem = f"meets {name} twice"
                break
            members.append(name)
            net = cells[name][1].get("QN", "")
            parity ^= 1
        chains.append((members, parity, problem))
    return chains


def swap_scan_inputs(text, cells, members):
    first, second = members[len(members) // 3], members[2 * len(members) // 3]
    for name, other in ((first, second), (second, first)):
        net = cells[other][1]["SI"]
        start = text.index(" " + name + " ")
        end = text.index(");", start)
        block = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end])
        text = text[:start] + block + text[end:]
    return text, first, second


def model_files(cell_dir, flavours, out_dir):
    # The kit ships RVT models only, so the other flavours get renamed
    # copies of them, without the shared primitives. The physical cells
    # (taps, fill) have empty modules.
    files = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"scan_shift: no cell models in {cell_dir}")
    files.append(os.path.join(cell_dir, "empty.v"))
    listed = [os.path.abspath(name) for name in files]
    for flavour in sorted(flavours - {"R"}):
        copy = os.path.join(out_dir, f"cells_{flavour}.v")
        with open(copy, "w") as stream:
            for name in files:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", open(name).read(), flags=re.S | re.M)
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        listed.append(os.path.abspath(copy))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the flow's log with its stitch report")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", action="store_true",
                        help="check a copy of the netlist with two scan inputs of chain 0 swapped")
    parser.add_argument("models", nargs="*", help="models of macros and blocks")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Chain lengths are read from the flow's stitch report rather than traced,
    # so that a chain which the netlist shortens or cuts fails in simulation.
    if not os.path.exists(args.chains):
        sys.exit(f"FAIL scan_shift: no stitch report {args.chains}")
    lengths = {int(index): int(length) for index, length in
               re.findall(r"^Scan: chain (\d+) on \S+, (\d+) flops", open(args.chains).read(), re.M)}
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"FAIL scan_shift: no complete stitch report in {args.chains}")

    # Netlist, broken on request
    netlist = args.netlist
    text = open(netlist).read()
    ports, cells = parse_netlist(text, args.top)
    if args.break_chain:
        members = trace_chains(ports, cells, 1)[0][0]
        text, first, second = swap_scan_inputs(text, cells, members)
        netlist = os.path.join(args.out, "broken.v")
        open(netlist, "w").write(text)
        print(f"broken copy {netlist}: scan inputs of {first} and {second} swapped")
        ports, cells = parse_netlist(text, args.top)

    # Inversions along each chain
    chains = trace_chains(ports, cells, len(lengths))
    inverted = []
    for index, (members, parity, problem) in enumerate(chains):
        if problem:
            parity = lengths[index] % 2
            print(f"trace chain {index}: {problem} after {len(members)} flops")
        inverted.append(parity)

    # Testbench
    scan_width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1
    if scan_width != len(lengths):
        print(f"trace: {scan_width} scan inputs, {len(lengths)} chains in the stitch report")
    cycles = max(lengths.values()) + EXTRA_BITS
    bindings = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name.endswith("_clk"):
            value = "clock"
        elif name in ("scan_en", "test_mode") or name.endswith("_n"):
            value = "1'b1"
        else:
            value = "0"
        bindings.append(f"    .{name}({value})")
    expected = "\n".join(f"    length[{i}] = {lengths[i]};\n    inverted[{i}] = {inverted[i]};"
                         for i in range(len(lengths)))
    bench = open(os.path.join(os.path.dirname(__file__), "scan_shift_tb.v")).read()
    bench = bench.replace("CHAINS_VALUE", str(len(lengths))).replace("CYCLES_VALUE", str(cycles))
    bench = bench.replace("TOP_VALUE", args.top).replace("    BINDINGS", ",\n".join(bindings))
    bench = bench.replace("    EXPECTED", expected)
    open(os.path.join(args.out, "scan_shift_tb.v"), "w").write(bench)

    # File list
    flavours = {master.rsplit("_", 1)[1] for master, _ in cells.values() if "_ASAP7_75t_" in master}
    with open(os.path.join(args.out, "files.f"), "w") as stream:
        for name in args.models + [netlist, os.path.join(args.out, "scan_shift_tb.v")]:
            stream.write(os.path.abspath(name) + "\n")
        for name in model_files(args.cells, flavours, args.out):
            stream.write(f"-v {name}\n")
    print(f"scan_shift: {len(lengths)} chains of {sorted(set(lengths.values()))} flops, "
          f"{sum(inverted)} inverting, {cycles} shift cycles")


if __name__ == "__main__":
    main()
