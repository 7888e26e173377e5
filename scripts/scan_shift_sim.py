#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import verilog_netlist

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF")
FLAVOURS = {"L": "_ASAP7_75t_L", "SL": "_ASAP7_75t_SL"}


class ChainError(Exception):
    pass


def say(message):
    message = message.replace(os.getcwd() + os.sep, "")
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def cell_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*);")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
            name, header, body = match.groups()
            pins = {}
            kind = None
            for piece in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", piece).split()
                if words and words[0] in ("input", "output", "inout"):
                    kind = words[0]
                if words and kind is not None:
                    pins[words[-1]] = kind
            for kind, names in declaration.findall(body):
                for pin in re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", names).split(","):
                    if pin.strip():
                        pins[pin.strip()] = kind
            directions[name] = pins
    return directions


# Loads of every net of a module, and the net on every pin
class Level:
    def __init__(self, module, modules, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            if not right.startswith("1'b"):
                self.join(left, right)
        self.loads = {}
        self.pin_net = {}
        self.outputs = {}
        for port, kind in module.ports.items():
            for bit in module.port_bits(port):
                if kind == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)
        for instance in module.instances:
            if instance.cell in modules:
                child = modules[instance.cell]
                pin_kinds = child.ports
            else:
                child = None
                pin_kinds = directions.get(instance.cell)
            for pin, bits in instance.connections.items():
                if child is not None:
                    names = child.port_bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                if len(names) != len(bits):
                    fail(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
                kind = pin_kinds.get(pin) if pin_kinds is not None else None
                for name, bit in zip(names, bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    if kind == "input" or kind is None:
                        self.loads.setdefault(net, []).append((instance, name, kind))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second


# Find the scan inputs, partition scan pins and scan_out ports that a net reaches through buffers
# and inverters. Functional loads are passed over.
def next_links(level, level_name, net, modules):
    found = []
    queue = [(level.find(net), 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, kind in level.loads.get(net, []):
            if kind is None and instance.cell not in modules:
                raise ChainError(f"{level_name}: net {net} reaches {instance.cell} {instance.name}, a cell of no known pins")
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif instance.cell in modules and pin.startswith("scan_in"):
                found.append(("child", instance, pin, inversions))
            elif PASS_THROUGH.match(instance.cell) and pin == "A":
                output = level.pin_net.get((instance.name, "Y"))
                if output is not None:
                    queue.append((level.find(output), inversions + bool(INVERTER.match(instance.cell))))
        for port in level.outputs.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, None, inversions))
    return found


# Walk a chain from a net to a scan_out port of the same level, into partitions on the way. A chain
# that stops or forks raises an error.
def follow(levels, level_name, net, modules):
    level = levels[level_name]
    flops = 0
    inversions = 0
    names = []
    while True:
        links = next_links(level, level_name, net, modules)
        if len(links) != 1:
            where = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _, _ in links) or "nothing"
            raise ChainError(f"{level_name}: net {net} after {flops} flops leads to {where}")
        kind, item, pin, link_inversions = links[0]
        inversions += link_inversions
        if kind == "port":
            return flops, inversions, item, names
        if kind == "flop":
            flops += 1
            inversions += 1
            names.append(f"{level_name}/{item.name}")
            net = level.pin_net.get((item.name, "QN"))
        else:
            inner_flops, inner_inversions, inner_port, inner_names = follow(levels, item.cell, pin, modules)
            flops += inner_flops
            inversions += inner_inversions
            names.extend(f"{item.name}/{name}" for name in inner_names)
            net = level.pin_net.get((item.name, inner_port))
        if net is None:
            raise ChainError(f"{level_name}: {item.name} has no net on its output after {flops} flops")


def flavour_models(cells, out, flavours):
    files = []
    for path in sorted(glob.glob(os.path.join(cells, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        files.append(os.path.abspath(path))
        with open(path) as handle:
            text = handle.read()
        for flavour in flavours:
            copy = os.path.join(out, f"{flavour}_{os.path.basename(path)}")
            with open(copy, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R", FLAVOURS[flavour]))
            files.append(os.path.abspath(copy))
    return files


def cut_netlist(path, instance, out):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"(?:\\|\b)" + re.escape(instance) + r"\s*\(", text)
    if not start:
        fail(f"cannot find {instance} in {path} to cut its scan input")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    end = text.find(";", start.end())
    if not pin or pin.start() > end:
        fail(f"{instance} has no SI connection to cut")
    with open(out, "w") as handle:
        handle.write(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
    return pin.group(1).strip()


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
    localparam integer CHAINS = {chains};
    localparam integer CYCLES = {cycles};
    localparam integer LENGTH [0:CHAINS-1] = '{{{lengths}}};
    localparam bit INVERTS [0:CHAINS-1] = '{{{inverts}}};

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_data = '0;
    wire [CHAINS-1:0] scan_result;
    bit sent [0:CHAINS-1][0:CYCLES-1];
    bit lag_short [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_known [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    logic [31:0] lfsr [0:CHAINS-1];
    integer cycle;
    integer chain;
    logic expected;

{declarations}
    {top} dut (
{connections}
    );

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + {seed});
            mismatches[chain] = 0;
            first_known[chain] = -1;
            first_mismatch[chain] = -1;
            lag_short[chain] = 1'b1;
        end
        $display("scan_shift: bench shifts %0d cycles with scan_en and test_mode at 1", CYCLES);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {{lfsr[chain][30:0], 1'b0}} ^ (lfsr[chain][31] ? 32'h04C11DB7 : 32'h0);
                sent[chain][cycle] = lfsr[chain][0];
                scan_data[chain] = lfsr[chain][0];
            end
            #5 clock = 1'b1;
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (first_known[chain] < 0 && !$isunknown(scan_result[chain])) begin
                    first_known[chain] = cycle + 1;
                end
                if (cycle >= LENGTH[chain] - 1) begin
                    expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTS[chain];
                    if (scan_result[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = cycle + 1;
                        end
                    end
                    if (scan_result[chain] !== (sent[chain][cycle - LENGTH[chain] + 2] ^ INVERTS[chain])) begin
                        lag_short[chain] = 1'b0;
                    end
                end
            end
            #1 clock = 1'b0;
            if (cycle % 500 == 499) begin
                $display("scan_shift: %0d shifts done", cycle + 1);
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && !lag_short[chain]) begin
                $display("scan_shift: chain %0d length %0d: PASS, the pattern arrives after exactly %0d shifts, %0d bits compared, output known from shift %0d",
                         chain, LENGTH[chain], LENGTH[chain], CYCLES - LENGTH[chain] + 1, first_known[chain]);
            end else begin
                $display("scan_shift: chain %0d length %0d: FAIL, %0d of %0d bits wrong from shift %0d, output known from shift %0d",
                         chain, LENGTH[chain], mismatches[chain], CYCLES - LENGTH[chain] + 1, first_mismatch[chain], first_known[chain]);
            end
        end
        $display("scan_shift: bench done");
        $finish;
    end
endmodule
"""


def write_bench(path, top, chains, cycles, seed):
    declarations = []
    connections = []
    for port in top.port_order:
        kind = top.ports[port]
        bounds = top.ranges.get(port)
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        if port in ("clk", "reg_clk"):
            signal = "clock"
        elif port == "scan_in":
            signal = "scan_data"
        elif port == "scan_out":
            signal = "scan_result"
        elif port in ("scan_en", "test_mode", "rst_n", "reg_rst_n"):
            signal = "1'b1"
        elif kind == "input":
            signal = "'0"
        else:
            signal = f"unused_{port}"
            declarations.append(f"    wire {width}unused_{port};")
        connections.append(f"        .{port}({signal})")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inversions"] % 2 else "1'b0" for chain in chains)
    with open(path, "w") as handle:
        handle.write(BENCH.format(top=top.name, chains=len(chains), cycles=cycles, lengths=lengths, inverts=inverts,
                                  declarations="\n".join(declarations), connections=",\n".join(connections),
                                  seed=seed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--part", required=True, help="netlist of the partition")
    parser.add_argument("--top-name", required=True, help="module of the top, for example kvc_top")
    parser.add_argument("--part-name", required=True, help="module of the partition, for example kvc_part")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--patterns", type=int, default=64, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", action="store_true", help="cut one scan connection in a copy of the partition")
    arguments = parser.parse_args()
    simulator = shlex.split(os.environ.get("SCAN_SIMULATOR", ""))
    if not simulator:
        fail("SCAN_SIMULATOR does not name the simulator command")
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlists and the cells' pin directions
    for path in [arguments.top, arguments.part, arguments.cells, *arguments.macros]:
        if not os.path.exists(path):
            fail(f"no file {path}")
    try:
        modules = verilog_netlist.read([arguments.part, arguments.top])
    except verilog_netlist.NetlistError as error:
        fail(f"cannot read the netlists: {error}")
    top_name, part_name = arguments.top_name, arguments.part_name
    if top_name not in modules or part_name not in modules:
        fail(f"the netlists lack {top_name} or {part_name}")
    model_files = [path for path in glob.glob(os.path.join(arguments.cells, "*.v")) if not path.endswith("dff.v")]
    directions = cell_directions(model_files + arguments.macros)
    for flavour, suffix in FLAVOURS.items():
        for name in list(directions):
            if name.endswith("_ASAP7_75t_R"):
                directions[name[:-len("_ASAP7_75t_R")] + suffix] = directions[name]
    levels = {name: Level(modules[name], modules, directions) for name in (top_name, part_name)}
    say(f"read {arguments.part} and {arguments.top}")

    # Trace every chain from its scan_in port through the levels
    chains = []
    scan_in = modules[top_name].port_bits("scan_in")
    for index, port in enumerate(reversed(scan_in)):
        try:
            length, inversions, end, names = follow(levels, top_name, port, modules)
        except ChainError as error:
            fail(f"chain {index} does not trace: {error}")
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}")
        chains.append({"length": length, "inversions": inversions, "names": names})
        say(f"chain {index}: {length} flops from {port} to {end}, {'inverting' if inversions % 2 else 'not inverting'}")

    # Write each chain's flops in shift order, scan_in first, for the test program
    order_path = os.path.join(arguments.out, "chain_order.txt")
    os.makedirs(arguments.out, exist_ok=True)
    with open(order_path, "w") as order:
        order.write(f"# chain position flop (instance path from {top_name}), first flop after scan_in\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["names"]):
                path = "/".join(part for part in name.split("/") if part not in (top_name, part_name))
                order.write(f"{index} {position} {path}\n")
    lengths = [chain["length"] for chain in chains]
    say(f"chain order in {order_path}; lengths {min(lengths)} to {max(lengths)}")

    # Count the scan flops on chains against those in the netlists
    copies = sum(1 for instance in modules[top_name].instances if instance.cell == part_name)
    flops = {name: sum(1 for instance in modules[name].instances if SCAN_FLOP.match(instance.cell))
             for name in (top_name, part_name)}
    total = copies * flops[part_name] + flops[top_name]
    on_chains = sum(chain["length"] for chain in chains)
    distinct = len({name for chain in chains for name in chain["names"]})
    say(f"{on_chains} flops on {len(chains)} chains, {distinct} distinct; {copies} x {flops[part_name]} + {flops[top_name]} = {total} scan flops in the netlists")
    if on_chains != total or distinct != total:
        fail("not every scan flop is on exactly one chain")

    # Cut one scan connection in a copy of the partition to see the simulation fail
    part_netlist = arguments.part
    if arguments.cut:
        middle = chains[0]["names"][len(chains[0]["names"]) // 2:]
        victim = next(name for name in middle if name.startswith(f"u_part0/{part_name}/"))
        instance = victim.split("/", 2)[2]
        part_netlist = os.path.join(arguments.out, f"{part_name}_cut.v")
        net = cut_netlist(arguments.part, instance, part_netlist)
        say(f"CUT: scan input of {instance} in the partition disconnected from {net} in {part_netlist}")

    # Write the bench and the file list, with the kit's models renamed for each flavour in use
    used = {match for module in modules.values() for instance in module.instances
            for match in re.findall(r"_ASAP7_75t_(SL|L)$", instance.cell)}
    models = flavour_models(arguments.cells, arguments.out, sorted(used))
    cycles = max(chain["length"] for chain in chains) + arguments.patterns
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, modules[top_name], chains, cycles, arguments.seed)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [os.path.abspath(path) for path in arguments.macros] + \
                [os.path.abspath(part_netlist), os.path.abspath(arguments.top), os.path.abspath(bench)]:
            handle.write(path + "\n")
    say(f"bench {bench}, {cycles} shifts, files in {file_list}")

    # Simulate
    command = simulator + ["-f", file_list, "--top", "scan_shift_tb"]
    say("running " + " ".join(shlex.quote(word) for word in command))
    started = time.time()
    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        results = {}
        finished = False
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
                match = re.match(r"scan_shift: chain (\d+) length (\d+): (PASS|FAIL)", line)
                if match:
                    results[int(match.group(1))] = match.group(3)
                if line.startswith("scan_shift: bench done"):
                    finished = True
        status = process.wait()
    say(f"simulation took {time.time() - started:.0f} s, log {log_path}")

    # Judge
    if status != 0 or not finished:
        fail(f"the simulation did not finish (exit {status})")
    missing = [index for index in range(len(chains)) if index not in results]
    failed = [index for index, result in results.items() if result != "PASS"]
    if missing or failed:
        fail(f"chains failed {failed}, unreported {missing}")
    say(f"PASS, {len(chains)} chains")


if __name__ == "__main__":
    main()
