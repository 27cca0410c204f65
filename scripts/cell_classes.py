#!/usr/bin/env python3
# ---------------------------------------------------------------
# cell_classes.py  Cells that the layout flow added, by class
# ---------------------------------------------------------------

import argparse
import collections
import re
import sys

# ---------------------------------------------------------------
# Classes
# ---------------------------------------------------------------
# An added cell takes the first class whose instance name or master
# matches. A cell that matches none fails the run.
CLASSES = [
    ("fill",          None,                                                  r"^(FILLER|DECAP)"),
    ("taps",          r"^(TAP_|PHY_EDGE)",                                   r"^TAPCELL"),
    ("ties",          None,                                                  r"^TIE(HI|LO)"),
    ("clock_tree",    r"^(clkbuf|clkload|clkinv)_",                          None),
    ("axi_balance",   r"^axi_clk_delay\d+$",                                 None),
    ("hold",          r"^hold\d+$",                                          None),
    ("setup",         r"^(rebuffer|split|clone|remap)\d+$",                  None),
    ("electrical",    r"^(load_slew|wire|max_length|max_cap|fanout)\d+$",    None),
    ("port_buffers",  r"^(input\d+|output\d+|port_buffer\d*)$",              None),
    ("scan",          r"^scan_out_buffer_\d+$",                              None),
]

CLASS_TITLES = {
    "clock_tree":   "Clock tree buffers",
    "axi_balance":  "axi_clk balance chain",
    "setup":        "Setup repair (buffers, rebuilt logic)",
    "hold":         "Hold repair",
    "electrical":   "Slew, capacitance and wire length repair",
    "port_buffers": "Port buffers",
    "scan":         "Scan output buffers",
    "ties":         "Tie cells",
    "taps":         "Taps and endcaps",
    "fill":         "Fill (not counted)",
}

# Endpoint groups of a hold buffer chain, in the order that decides a
# chain with endpoints in several groups
HOLD_GROUPS = [
    ("partition_inputs",  "partition inputs"),
    ("memory_inputs",     "memory inputs"),
    ("output_ports",      "output ports"),
    ("crossings",         "core_clk and axi_clk crossings"),
    ("event_ports",       "event, packet-end and command ports"),
    ("axi_ports",         "AXI ports"),
    ("alert_ports",       "alert port"),
    ("test_ports",        "test ports (scan_in, scan_en, test_mode)"),
    ("partition_outputs", "partition outputs"),
    ("memory_outputs",    "memory outputs"),
    ("reset_ports",       "reset ports"),
    ("scan_hops",         "scan chain hops (flop to next SI)"),
    ("registers",         "registers of one clock"),
]

PORT_GROUPS = [
    ("event_ports", r"^(evt\d*_|end_|cmd_)"),
    ("axi_ports",   r"^s_axi_"),
    ("alert_ports", r"^alert_"),
    ("test_ports",  r"^(scan_|test_mode)"),
    ("reset_ports", r"^(core_rst_n|axi_rst_n|core_reset)$"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MEMORY     = re.compile(r"^fake(ram|regfile)")
BUFFER     = re.compile(r"^(BUF|HB)")
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
FLOP_DATA  = ("D", "SI", "SE", "ENA", "RESETN", "SETN")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------
# LEF pins
# ---------------------------------------------------------------
def read_lef_pins(files):
    pins = {}
    for file in files:
        master = pin = None
        for line in open(file):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = "INPUT"
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


# ---------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[(){}\[\]:;,.=#])
""", re.X | re.S)


def tokens(text, file):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{file}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port bit: direction
        self.ranges = {}      # vector name: list of bit indices, first written first
        self.instances = {}   # name: (master, {pin: [net bits]})
        self.aliases = []     # (net, net) from assign


def instance_name(value):
    return value[1:] if value.startswith("\\") else value


def read_netlist(file):
    items = tokens(open(file).read(), file)
    modules = {}
    index = 0
    module = None

    def fail(message):
        line = items[min(index, len(items) - 1)][2]
        raise NetlistError(f"{file}:{line}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            fail("unexpected end of file")
        kind, value, _ = items[index]
        if expected and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        index += 1
        return kind, value

    def peek():
        return items[index][1] if index < len(items) else None

    def read_range():
        take("[")
        _, high = take()
        take(":")
        _, low = take()
        take("]")
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # One net reference, as a list of bits
    def read_net():
        kind, value = take()
        if kind == "constant":
            return ["<constant>"]
        if kind == "escaped":
            return [value]
        if kind != "name":
            fail(f"expected a net, found {value!r}")
        if peek() == "[":
            take("[")
            _, bit = take()
            if peek() == ":":
                take(":")
                _, low = take()
                take("]")
                high, low = int(bit), int(low)
                step = -1 if high >= low else 1
                return [f"{value}[{b}]" for b in range(high, low + step, step)]
            take("]")
            return [f"{value}[{bit}]"]
        if value in module.ranges:
            return [f"{value}[{b}]" for b in module.ranges[value]]
        return [value]

    def read_expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += read_expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        return read_net()

    while index < len(items):
        kind, value = take()
        if value == "module":
            _, name = take()
            module = modules[instance_name(name)] = Module(instance_name(name))
            while take()[1] != ";":
                pass
        elif module is None:
            fail(f"{value!r} outside a module")
        elif value == "endmodule":
            module = None
        elif value in ("input", "output", "inout", "wire"):
            bits = read_range() if peek() == "[" else None
            while True:
                _, name = take()
                if bits is not None:
                    module.ranges[name] = bits
                if value != "wire":
                    for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                        module.ports[bit] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            module.aliases += list(zip(left, right))
        elif kind in ("name", "escaped"):
            master = value
            if peek() == "#":
                fail("parameterised instance")
            _, name = take()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                _, pin = take()
                take("(")
                connections[pin] = read_expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance_name(name)] = (master, connections)
        else:
            fail(f"cannot classify {value!r}")
    return modules


# ---------------------------------------------------------------
# Connectivity of the routed netlist
# ---------------------------------------------------------------
class Design:
    def __init__(self, module, lef_pins, cells):
        self.cells = cells
        self.masters = {}
        self.pin_nets = {}                          # (instance, pin bit): net
        self.drivers = {}                           # net: (instance, pin) or ("<port>", name)
        self.loads = collections.defaultdict(list)  # net: [(instance, pin) or ("<port>", name)]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)

        for port, direction in module.ports.items():
            net = root(port)
            if direction == "input":
                self.drivers[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))

        for name, (master, connections) in module.instances.items():
            self.masters[name] = master
            if master not in lef_pins:
                raise NetlistError(f"no LEF view of {master} ({name})")
            directions = lef_pins[master]
            for pin, nets in connections.items():
                bits = [pin] if len(nets) == 1 and pin in directions else \
                       sorted((p for p in directions if re.fullmatch(re.escape(pin) + r"\[\d+\]", p)),
                              key=lambda p: -int(p[p.rindex("[") + 1:-1]))
                if len(bits) != len(nets):
                    raise NetlistError(f"{name}/{pin}: {len(nets)} nets for {len(bits)} pins of {master}")
                for bit, net in zip(bits, nets):
                    if net == "<constant>":
                        continue
                    net = root(net)
                    self.pin_nets[(name, bit)] = net
                    if directions[bit] == "OUTPUT":
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        self.lef_pins = lef_pins
        self.domains = {}
        self.sources = {}

    def inputs(self, name):
        directions = self.lef_pins[self.masters[name]]
        return [self.pin_nets[(name, pin)] for pin, direction in directions.items()
                if direction != "OUTPUT" and (name, pin) in self.pin_nets]

    def output_net(self, name):
        for pin, direction in self.lef_pins[self.masters[name]].items():
            if direction == "OUTPUT" and (name, pin) in self.pin_nets:
                return self.pin_nets[(name, pin)]
        return None

    # Clock port that reaches a register's clock pin through buffers and gates
    def clock_domain(self, name):
        if name in self.domains:
            return self.domains[name]
        pin = "CLK" if (name, "CLK") in self.pin_nets else "clk"
        net = self.pin_nets.get((name, pin))
        seen = 0
        while net is not None and seen < 200:
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance, driver_pin = driver
            if instance == "<port>":
                self.domains[name] = driver_pin
                return driver_pin
            master = self.masters[instance]
            if not CLOCK_PATH.match(master):
                break
            clock_pin = "CLK" if (instance, "CLK") in self.pin_nets else "A"
            net = self.pin_nets.get((instance, clock_pin))
            seen += 1
        raise NetlistError(f"no clock port reaches {name}")

    # Start points behind a net, through logic: tags such as
    # ("port", group), ("flop", domain), ("partition",), ("memory",)
    def source_tags(self, start):
        if start in self.sources:
            return self.sources[start]
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.sources or (net in open_nets and not expanded):
                continue
            driver = self.drivers.get(net)
            if driver is None:
                self.sources[net] = frozenset()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.sources[net] = frozenset([("port", port_group(pin))])
                continue
            master = self.masters[instance]
            if SEQUENTIAL.match(master):
                self.sources[net] = frozenset([("flop", self.clock_domain(instance))])
                continue
            if MEMORY.match(master):
                self.sources[net] = frozenset([("memory",)])
                continue
            if master not in self.cells:
                self.sources[net] = frozenset([("partition",)])
                continue
            if master.startswith("TIE"):
                self.sources[net] = frozenset()
                continue
            fanin = self.inputs(instance)
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                stack += [(other, False) for other in fanin if other not in self.sources]
                continue
            tags = set()
            for other in fanin:
                tags |= self.sources.get(other, frozenset())
            self.sources[net] = frozenset(tags)
        return self.sources[start]


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return group
    return "other_port:" + port


# ---------------------------------------------------------------
# Hold buffer chains
# ---------------------------------------------------------------
def hold_group(design, name, hold_names):
    # Head of the chain: walk back over hold buffers to the net they delay
    head = name
    while True:
        driver = design.drivers.get(design.inputs(head)[0])
        if driver is None or driver[0] not in hold_names:
            break
        head = driver[0]
    head_net = design.inputs(head)[0]

    # Ends of the chain: walk forward over buffers and logic to the first
    # register, memory, partition or port
    ends = []
    pending = [design.output_net(name)]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for instance, pin in design.loads.get(net, []):
            master = design.masters.get(instance, "")
            if master in design.cells and not SEQUENTIAL.match(master):
                pending.append(design.output_net(instance))
            else:
                ends.append((instance, pin))
    if not ends:
        raise NetlistError(f"hold buffer {name} drives no endpoint")

    groups = set()
    for instance, pin in ends:
        if instance == "<port>":
            groups.add("output_ports")
            continue
        master = design.masters[instance]
        if MEMORY.match(master):
            groups.add("memory_inputs")
        elif master not in design.cells:
            groups.add("partition_inputs")
        elif SEQUENTIAL.match(master) and pin in FLOP_DATA:
            groups.add(register_group(design, instance, pin, head_net))
        else:
            raise NetlistError(f"hold buffer {name} ends at {instance}/{pin} ({master}), which no group takes")
    for group, _ in HOLD_GROUPS:
        if group in groups:
            return group
    raise NetlistError(f"hold buffer {name}: no group for {sorted(groups)}")


def register_group(design, instance, pin, head_net):
    tags = design.source_tags(head_net)
    domain = design.clock_domain(instance)
    ports = sorted(tag[1] for tag in tags if tag[0] == "port")
    for port in ports:
        if port.startswith("other_port:"):
            raise NetlistError(f"input port {port[11:]} is in no port group")
    if any(tag[0] == "flop" and tag[1] != domain for tag in tags):
        return "crossings"
    for group, _ in PORT_GROUPS[:-1]:
        if group in ports:
            return group
    if ("partition",) in tags:
        return "partition_outputs"
    if ("memory",) in tags:
        return "memory_outputs"
    if "reset_ports" in ports:
        return "reset_ports"
    if pin == "SI":
        return "scan_hops"
    if not tags:
        raise NetlistError(f"no start point behind {instance}/{pin}")
    return "registers"


# ---------------------------------------------------------------
# Classes of one level
# ---------------------------------------------------------------
def classify(level, synth_file, final_file, lef_pins, cell_lefs):
    synth = read_netlist(synth_file).get(level)
    final = read_netlist(final_file).get(level)
    if synth is None or final is None:
        raise NetlistError(f"module {level} missing from {synth_file if synth is None else final_file}")
    cells = set(read_lef_pins(cell_lefs))

    synth_cells = {name: master for name, (master, _) in synth.instances.items()}
    final_cells = {name: master for name, (master, _) in final.instances.items()}
    added = [name for name in final_cells if name not in synth_cells]
    removed = [name for name in synth_cells if name not in final_cells]
    resized = sum(1 for name in final_cells if name in synth_cells and synth_cells[name] != final_cells[name])

    classes = collections.defaultdict(list)
    for name in added:
        master = final_cells[name]
        for key, name_pattern, master_pattern in CLASSES:
            if (name_pattern and re.search(name_pattern, name)) or (master_pattern and re.search(master_pattern, master)):
                classes[key].append(name)
                break
        else:
            raise NetlistError(f"{final_file}: added cell {name} ({master}) is in no class")

    removed_kinds = collections.Counter()
    for name in removed:
        master = synth_cells[name]
        if SEQUENTIAL.match(master) or MEMORY.match(master) or master not in cells:
            raise NetlistError(f"{final_file}: register, memory or block {name} ({master}) was removed")
        removed_kinds["buffers" if re.match(r"^(BUF|HB|INV)", master) else "logic"] += 1

    design = Design(final, lef_pins, cells)
    hold_names = set(classes["hold"])
    hold_groups = collections.Counter(hold_group(design, name, hold_names) for name in classes["hold"])

    def standard(instances):
        return sum(1 for master in instances.values()
                   if master in cells and not re.match(r"^(TAPCELL|FILLER|DECAP)", master))

    return {
        "synth_cells": standard(synth_cells),
        "final_cells": standard(final_cells),
        "classes": {key: len(names) for key, names in classes.items()},
        "removed": removed_kinds,
        "resized": resized,
        "hold_groups": hold_groups,
    }


# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------
def table(level, synth_file, final_file, result):
    rows = [("Synthesized cells", f"{result['synth_cells']:,}", "")]
    order = ["clock_tree", "axi_balance", "setup", "hold", "electrical", "port_buffers", "scan", "ties"]
    for key in order:
        count = result["classes"].get(key, 0)
        taken = ""
        if key == "setup":
            taken = f"{sum(result['removed'].values()):,}"
        rows.append((CLASS_TITLES[key], f"{count:,}", taken))
        if key == "hold":
            for group, title in HOLD_GROUPS:
                if result["hold_groups"].get(group):
                    rows.append(("   " + title, f"{result['hold_groups'][group]:,}", ""))
    rows.append(("Placed cells", f"{result['final_cells']:,}", ""))
    rows.append((CLASS_TITLES["taps"], f"{result['classes'].get('taps', 0):,}", ""))

    expected = result["synth_cells"] + sum(result["classes"].get(key, 0) for key in order) \
        - sum(result["removed"].values())
    if expected != result["final_cells"]:
        raise NetlistError(f"{level}: {result['synth_cells']} + added - removed = {expected}, "
                           f"but the routed netlist holds {result['final_cells']}")

    widths = [max(len(row[i]) for row in rows + [("Class", "Added", "Removed")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Cells of {level} from the synthesized netlist ({synth_file}) to the routed one ({final_file}).", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(("Class", "Added", "Removed"), widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if i else text.ljust(width)
                               for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    lines.append("")
    removed = result["removed"]
    lines.append(f"Setup repair removed {removed['buffers']:,} synthesized buffers and inverters and "
                 f"{removed['logic']:,} logic cells, and {result['resized']:,} synthesized cells were resized.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the layout flow added, by class.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="routed netlist")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="standard cell LEF files")
    parser.add_argument("--lef", nargs="*", default=[], help="memory and partition LEF files")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.cell_lef + args.lef)
        result = classify(args.level, args.synth, args.final, lef_pins, args.cell_lef)
        text = table(args.level, args.synth, args.final, result)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"cell_classes {args.level}: FAIL {error}")
        return 1
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
