#!/usr/bin/env python3
# Repair buffers by cause and net class

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import verilog_netlist

# Cells that the flow adds, by name: what put them in and why. Every instance of a level is either
# in the synthesized netlist, a tie, a macro, a physical cell or matches one of these. Note that
# the timing-driven placement's design repair names its buffers rebuffer too, and that capacitance
# and fanout repairs carry no name of their own, so they count under slew, wire length or setup.
FLOW_CELLS = [
    (r"hold\d+", "repair", "hold"),
    (r"notify_(eco_)?delay_\d+", "repair", "hold"),
    (r"load_slew\d+", "repair", "slew"),
    (r"(max_length|wire)\d+", "repair", "wire length"),
    (r"rebuffer\d+", "repair", "setup"),
    (r"remap\d+", "repair", "setup, new logic"),
    (r"(input|output)\d+", "port", "port"),
    (r"port_buffer_\d+", "port", "port"),
    (r"scan_out_driver_\w+", "port", "port"),
    (r"clkbuf_\w+", "clock", "clock tree"),
    (r"(reg_)?clk_(trunk|tap|delay|raise)_\w+", "clock", "clock tree"),
    (r"(sram|bank)_clock_(buffer|trunk_buffer)\S*", "clock", "clock tree"),
    (r"feed_(tap_)?buffer_\w+", "feedthrough", "feedthrough"),
    (r"eco_\w+", "eco", "functional ECO"),
]
FLOW_PATTERNS = [(re.compile(pattern + "$"), origin, cause) for pattern, origin, cause in FLOW_CELLS]
CAUSES = ["hold", "slew", "wire length", "setup", "setup, new logic", "port", "clock tree"]

# Spare cells, which the flow places but which no step of the repair adds. Only the exact names
# of the spare clusters count, so that a stray cell named spare_ something still fails.
SPARE_CELL = re.compile(r"spare_c\d{2,}_(\d+|tie)$")

# Ports by group and the regions of each kind of level's own logic, first match wins. A top holds
# copies of its partition, whose module the caller names.
LEVELS = {
    "top": {
        "clocks": {"clk", "reg_clk"},
        "ports": [
            (r"app_", "append port"),
            (r"req_", "request port"),
            (r"str_", "stream port"),
            (r"axi_", "register port"),
            (r"(rst_n|reg_rst_n)$", "reset"),
            (r"(scan_|test_mode)", "scan and test"),
        ],
        "regions": [
            (r"u_ingress\.", "west-region logic"),
            (r"u_reset_sync\.", "reset synchronizers"),
            (r"u_", "east-region logic"),
        ],
    },
    "partition": {
        "clocks": {"clk"},
        "ports": [
            (r"append_", "append bus"),
            (r"stream_", "stream bus"),
            (r"broadcast_", "broadcast bus"),
            (r"notify_", "notify bus"),
            (r"part_id", "part_id"),
            (r"rst_n$", "reset"),
            (r"(scan_|test_mode)", "scan and test"),
        ],
        "regions": [
            (r"", "partition logic"),
        ],
    },
}
SCAN_PINS = {"SI", "SE"}


class Failure(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def is_physical(self):
        return all(use in ("POWER", "GROUND") for direction, use in self.pins.values())


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[-1].rstrip(";") if words[-1] != ";" else words[-2]
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    def __init__(self):
        self.name = None
        self.masters = {}
        self.cells = {}
        self.places = {}
        self.units = None
        self.ports = {}
        self.pin_nets = defaultdict(dict)
        self.net_pins = defaultdict(list)

    def connect(self, net, owner, pin):
        self.net_pins[net].append((owner, pin))
        if owner is not None:
            self.pin_nets[owner][pin] = net


def unescape(name):
    return name.replace("\\", "")


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, design):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if units:
        design.units = int(units.group(1))
    name = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE)
    if name:
        design.name = name.group(1)
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"unreadable component: {statement[:80]}")
        name = unescape(words[1])
        design.cells[name] = words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            design.places[name] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    for statement in def_section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", statement, re.DOTALL)
        if not match:
            raise Failure(f"pin without a direction: {statement[:80]}")
        design.ports[unescape(match.group(1))] = match.group(2)
    for statement in def_section(text, "NETS"):
        head = statement.split("+", 1)[0]
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$", head, re.DOTALL)
        if not match:
            raise Failure(f"unreadable net: {statement[:80]}")
        net = unescape(match.group(1))
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if owner == "PIN":
                design.connect(net, None, unescape(pin))
            else:
                design.connect(net, unescape(owner), unescape(pin))


def read_verilog(path, design, top):
    try:
        module = verilog_netlist.read([path])[top]
    except KeyError:
        raise Failure(f"no module {top} in {path}")
    except verilog_netlist.NetlistError as error:
        raise Failure(f"{path}: {error}")
    alias = {}

    def find(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        if find(left) != find(right):
            alias[find(left)] = find(right)
    for port, direction in module.ports.items():
        for bit in module.port_bits(port):
            design.ports[bit] = direction.upper()
            design.connect(find(bit), None, bit)
    for instance in module.instances:
        design.cells[instance.name] = instance.cell
        for pin, bits in instance.connections.items():
            if len(bits) == 1:
                design.connect(find(bits[0]), instance.name, pin)
            else:
                for index, bit in enumerate(bits):
                    design.connect(find(bit), instance.name, f"{pin}[{len(bits) - 1 - index}]")


def synthesized_names(path, top):
    try:
        module = verilog_netlist.read([path])[top]
    except KeyError:
        raise Failure(f"no module {top} in {path}")
    except verilog_netlist.NetlistError as error:
        raise Failure(f"{path}: {error}")
    return {instance.name for instance in module.instances}


class Classifier:
    def __init__(self, design, partition, synthesized):
        self.design = design
        self.level = LEVELS["top" if partition else "partition"]
        self.partition = partition
        self.synthesized = synthesized
        self.origin = {}
        self.cause = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def master(self, cell):
        name = self.design.cells[cell]
        if name not in self.design.masters:
            raise Failure(f"instance {cell} is of {name}, which no LEF defines")
        return self.design.masters[name]

    # Sort every instance by where it comes from
    def sort_cells(self):
        for cell, name in self.design.cells.items():
            master = self.master(cell)
            if master.kind == "BLOCK":
                origin, cause = "macro", None
            elif master.is_physical():
                origin, cause = "physical", None
            elif SPARE_CELL.match(cell):
                origin, cause = "spare", None
            elif cell in self.synthesized:
                origin, cause = "synthesized", None
            elif master.kind in ("TIEHIGH", "TIELOW"):
                origin, cause = "tie", None
            else:
                for pattern, origin, cause in FLOW_PATTERNS:
                    if pattern.match(cell):
                        break
                else:
                    raise Failure(f"instance {cell} ({name}) is neither synthesized nor named as the flow names its cells")
            self.origin[cell] = origin
            self.cause[cell] = cause

    # Find the driver and the loads of every net from the pins' directions
    def sort_pins(self):
        for net, pins in self.design.net_pins.items():
            for owner, pin in pins:
                if owner is None:
                    if pin not in self.design.ports:
                        raise Failure(f"net {net} reaches {pin}, which is no port")
                    output = self.design.ports[pin] == "INPUT"
                else:
                    if owner not in self.design.cells:
                        raise Failure(f"net {net} reaches {owner}, which is no instance")
                    master = self.master(owner)
                    base = re.sub(r"\[\d+\]$", "", pin)
                    entry = master.pins.get(pin) or master.pins.get(base)
                    if entry is None:
                        raise Failure(f"{owner} ({master.name}) has no pin {pin}")
                    if entry[1] in ("POWER", "GROUND"):
                        continue
                    output = entry[0] == "OUTPUT"
                if output:
                    if net in self.drivers:
                        raise Failure(f"net {net} has two drivers, {self.drivers[net]} and {(owner, pin)}")
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def transparent(self, cell):
        if self.origin.get(cell) not in ("repair", "port", "feedthrough") or self.cause[cell] == "setup, new logic":
            return False
        master = self.master(cell)
        return len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1

    def input_net(self, cell):
        master = self.master(cell)
        return self.design.pin_nets[cell].get(master.signal_pins("INPUT")[0])

    def output_net(self, cell):
        master = self.master(cell)
        return self.design.pin_nets[cell].get(master.signal_pins("OUTPUT")[0])

    # Find the driver ahead of a cell's chain of flow buffers, and its pin; a port has no owner
    def root(self, cell):
        seen = set()
        driver = (cell, None)
        while self.transparent(cell) and cell not in seen:
            seen.add(cell)
            net = self.input_net(cell)
            if net is None or net not in self.drivers:
                raise Failure(f"the input of {cell} is not driven")
            driver = self.drivers[net]
            if driver[0] is None:
                break
            cell = driver[0]
        return driver

    # Collect the pins behind a cell's chain of flow buffers
    def leaves(self, cell):
        found = []
        nets = [self.output_net(cell)]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads[net]:
                if owner is not None and self.transparent(owner):
                    nets.append(self.output_net(owner))
                else:
                    found.append((owner, pin))
        return found

    def port_group(self, port):
        for pattern, group in self.level["ports"]:
            if re.match(pattern, port):
                return group
        raise Failure(f"port {port} is in no group")

    # Find the region of the nearest cell whose name tells it, breadth first through the logic.
    # Synthesis names most gates by number alone, and the flow's cells carry no module either.
    def region_near(self, start, limit=2000):
        queue = [cell for cell in start if self.origin[cell] != "macro"]
        seen = set(queue)
        for visit in range(limit):
            if not queue:
                break
            cell = queue.pop(0)
            if self.origin[cell] == "synthesized":
                for pattern, region in self.level["regions"]:
                    if re.match(pattern, cell) and not re.match(r"_\d+_$", cell):
                        return region
            for pin, net in self.design.pin_nets[cell].items():
                if self.is_clock_pin(cell, pin):
                    continue
                neighbours = [self.drivers.get(net, (None, None))] + self.loads.get(net, [])
                for neighbour, neighbour_pin in neighbours:
                    if neighbour is not None and neighbour not in seen and self.origin[neighbour] != "macro":
                        seen.add(neighbour)
                        queue.append(neighbour)
        return None

    def is_clock_pin(self, owner, pin):
        if owner is None:
            return False
        entry = self.master(owner).pins.get(pin)
        return pin.lower() == "clk" or (entry is not None and entry[1] == "CLOCK")

    # Tell the net class of a flow cell from the driver ahead of it and the pins behind it
    def net_class(self, cell):
        if self.origin[cell] == "clock":
            return "clock"
        owner, pin = self.root(cell)
        port = pin if owner is None else None
        leaves = self.leaves(cell)
        if not leaves:
            raise Failure(f"{cell} drives nothing")
        if port is not None and port in self.level["clocks"]:
            return "clock"
        if owner is not None and self.origin[owner] == "clock":
            return "clock"
        if any(self.is_clock_pin(*leaf) for leaf in leaves):
            return "clock"
        if port is not None:
            return f"{self.port_group(port)} inputs"
        outputs = sorted({self.port_group(pin) for load, pin in leaves if load is None})
        if outputs:
            return f"{outputs[0]} outputs"
        blocks_in = sorted({(load, bus_of(pin)) for load, pin in leaves
                            if load is not None and self.is_partition(load)})
        if owner is not None and self.is_partition(owner):
            if blocks_in:
                return f"{owner} to {blocks_in[0][0]}, {bus_of(pin)}"
            return f"out of {owner}, {bus_of(pin)}"
        if blocks_in:
            return f"into {blocks_in[0][0]}, {blocks_in[0][1]}"
        if any(load is not None and self.origin[load] == "macro" for load, pin in leaves):
            return "SRAM inputs"
        if owner is not None and self.origin[owner] == "macro":
            return "SRAM outputs"
        if all(load is not None and pin in SCAN_PINS for load, pin in leaves):
            return "scan"
        region = self.region_near([load for load, pin in leaves if load is not None] + ([owner] if owner else []))
        if region:
            return region
        raise Failure(f"no net class for {cell}: driven by {owner or port}, loads {leaves[:3]}")

    def is_partition(self, cell):
        return self.origin[cell] == "macro" and self.design.cells[cell] == self.partition


def bus_of(pin):
    match = re.match(r"([a-z]+?)_(in|out)(_|\[|$)", pin)
    return match.group(1) if match else re.sub(r"\[\d+\]$", "", pin)


def table(title, rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    lines = [title, ""]
    lines.append("  ".join(str(column).rjust(width) if index else str(column).ljust(width)
                           for index, (column, width) in enumerate(zip(columns, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the level, for example kvc_top")
    parser.add_argument("--partition", help="module of the partitions that a top holds; not given for a partition")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="routed or placed DEF of the level")
    layout.add_argument("--verilog", help="netlist of the level")
    parser.add_argument("--synth", nargs="+", required=True,
                        help="synthesized netlist of the level; for an ECO, the start's and the patched RTL's")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()
    source = os.path.relpath(arguments.def_file or arguments.verilog)

    try:
        # Read the level and its cells
        design = Design()
        design.masters = read_lefs(arguments.lef)
        if arguments.def_file:
            read_def(arguments.def_file, design)
            if design.name != arguments.level:
                raise Failure(f"{source} is the layout of {design.name}, not {arguments.level}")
        else:
            read_verilog(arguments.verilog, design, arguments.level)
        synthesized = set()
        for path in arguments.synth:
            synthesized |= set(synthesized_names(path, arguments.level))
        print(f"repair_buffers: {arguments.level} from {source}, {len(design.cells)} instances, "
              f"{len(design.net_pins)} nets, {len(synthesized)} synthesized cells")

        # Sort the cells and the pins of every net
        classifier = Classifier(design, arguments.partition, synthesized)
        classifier.sort_cells()
        classifier.sort_pins()
        origins = Counter(classifier.origin.values())
        print("repair_buffers: " + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items())))

        # Class every cell that the flow added, and count it
        counts = defaultdict(Counter)
        for cell, origin in classifier.origin.items():
            if origin in ("repair", "port", "clock"):
                counts[classifier.net_class(cell)][classifier.cause[cell]] += 1
    except (OSError, Failure) as error:
        print(f"repair_buffers: {error}")
        print("repair_buffers: FAIL")
        return 1

    # Write the cells by origin, then the flow's cells by net class and cause
    logic = sum(count for origin, count in origins.items() if origin not in ("macro", "physical"))
    census = [(origin, origins[origin])
              for origin in ("synthesized", "eco", "tie", "spare", "feedthrough", "port", "clock", "repair")]
    census.append(("cells without spares", logic - origins["spare"]))
    census.append(("cells in all", logic))
    causes = [cause for cause in CAUSES if any(cause in row for row in counts.values())]
    rows = [[name] + [counts[name][cause] for cause in causes] + [sum(counts[name].values())]
            for name in sorted(counts, key=lambda name: -sum(counts[name].values()))]
    rows.append(["all classes"] + [sum(counts[name][cause] for name in counts) for cause in causes] +
                [sum(sum(row.values()) for row in counts.values())])
    text = table(f"{arguments.level}: cells of {source} by origin", census, ["origin", "cells"]) + "\n" + \
        table(f"{arguments.level}: flow cells by net class and cause", rows, ["net class"] + causes + ["all"])
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"repair_buffers: tables in {os.path.relpath(arguments.out)}")
    print("repair_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
