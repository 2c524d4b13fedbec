#!/usr/bin/env python3
# Scan shift simulation
# Usage: scripts/scan_shift.py NETLIST [--work DIR] [--window N] [--seed N] [--timeout S] [--break]

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,;:=]")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
started = time.time()


def say(message):
    print(f"scan: [{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.spans = {}
        self.assigns = []
        self.parse()

    def net_name(self, token):
        if token.startswith("\\"):
            token = token[1:]
            return token if PLAIN.match(token) else "\\" + token
        return token

    def expression(self, tokens, index):
        # Return the bits of one connection and the index after it
        if tokens[index] == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if tokens[index] == ")":
            return [], index
        name = tokens[index]
        if "'" in name or name.isdigit():
            return ["const:" + name], index + 1
        name = self.net_name(name)
        if tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                step = 1 if high < low else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 6
            return [f"{name}[{high}]"], index + 4
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if high < low else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 1
        return [name], index + 1

    def parse(self):
        matches = list(TOKEN.finditer(self.text))
        tokens = [match.group(0) for match in matches]
        modules = tokens.count("module")
        if modules != 1:
            fail(f"the netlist holds {modules} modules, and only a flat netlist is supported")
        index = tokens.index(";", tokens.index("module")) + 1
        while tokens[index] != "endmodule":
            start = index
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = self.net_name(tokens[index])
                        if span:
                            self.ranges[name] = span
                        bits = [name]
                        if span:
                            step = 1 if span[0] < span[1] else -1
                            bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                        if keyword == "input":
                            self.inputs.update(bits)
                        elif keyword == "output":
                            self.outputs.update(bits)
                    index += 1
            elif keyword == "assign":
                target, index = self.expression(tokens, index + 1)
                source, index = self.expression(tokens, index + 1)
                self.assigns.extend(zip(source, target))
            else:
                cell = keyword
                name = self.net_name(tokens[index + 1])
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    bits, index = self.expression(tokens, index + 3)
                    pins[pin] = bits
                    index += 1
                index += 1
                self.instances[name] = (cell, pins)
                self.spans[name] = (matches[start].start(), matches[index].end())
            index += 1


def cell_directions(model_path):
    # Read each kit cell's output pins from its model
    outputs = {}
    with open(model_path) as handle:
        text = handle.read()
    for module, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.S | re.M):
        outputs[module] = set()
        for line in re.findall(r"\boutput\s+([^;]*);", body):
            outputs[module].update(name.strip() for name in line.split(","))
    return outputs


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dl[hl]", cell) is not None


def build_graph(netlist, outputs):
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if pin in outputs[cell]:
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for source, target in netlist.assigns:
        loads.setdefault(source, []).append(("=", target))
        drivers[target] = ("=", source)
    return drivers, loads


def clock_source(netlist, drivers, instance):
    # Follow a clock pin back through buffers, inverters and clock gates to a port
    net = netlist.instances[instance][1].get("CLK", netlist.instances[instance][1].get("GATE_N", [None]))[0]
    for _ in range(200):
        if net in netlist.inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "=":
            net = driver[1]
            continue
        cell, pins = netlist.instances[driver[0]]
        upstream = pins.get("CLK") or pins.get("A")
        if upstream is None:
            return None
        net = upstream[0]
    return None


def successors(netlist, loads, net, inverted, seen):
    # Collect the scan pins, lockup latches and scan outputs that a net reaches through buffers
    found = []
    if net in seen:
        return found
    seen.add(net)
    if net in netlist.outputs and net.startswith("scan_out["):
        found.append(("port", net, inverted))
    for name, pin in loads.get(net, []):
        if name == "=":
            found.extend(successors(netlist, loads, pin, inverted, seen))
            continue
        cell, pins = netlist.instances[name]
        if pin == "SCD":
            found.append(("flop", name, inverted))
        elif pin == "D" and is_latch(cell):
            found.append(("latch", name, inverted))
        elif pin == "A" and is_buffer(cell):
            found.extend(successors(netlist, loads, pins["X"][0], inverted, seen))
        elif pin == "A" and is_inverter(cell):
            found.extend(successors(netlist, loads, pins["Y"][0], not inverted, seen))
    return found


def trace_chain(netlist, loads, chain):
    # Follow one chain from its scan_in bit to the port where it ends
    cells = []
    visited = set()
    net = f"scan_in[{chain}]"
    inverted = False
    while True:
        found = successors(netlist, loads, net, inverted, set())
        cells_found = [item for item in found if item[0] != "port"]
        ports = [item for item in found if item[0] == "port"]
        if len(cells_found) > 1 or (cells_found and ports):
            return cells, None, inverted, f"forks after {len(cells)} cells"
        if ports:
            return cells, ports[0][1], ports[0][2], None
        if not cells_found:
            return cells, None, inverted, f"ends after {len(cells)} cells at net {net}"
        kind, name, inverted = cells_found[0]
        if name in visited:
            return cells, None, inverted, f"loops back to {name}"
        visited.add(name)
        cells.append((kind, name))
        net = netlist.instances[name][1]["Q"][0]


def break_netlist(netlist, loads, path):
    # Swap the scan inputs of the middle registers of chains 2 and 5
    picked = []
    for chain in (2, 5):
        cells, _, _, error = trace_chain(netlist, loads, chain)
        if error:
            fail(f"cannot break chain {chain}, which already {error}")
        flops = [name for kind, name in cells if kind == "flop"]
        picked.append(flops[len(flops) // 2])
    first, second = picked
    nets = [netlist.instances[name][1]["SCD"][0] for name in picked]
    text = netlist.text
    edits = []
    for name, old, new in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
        begin, end = netlist.spans[name]
        statement = text[begin:end]
        pattern = re.compile(r"\.SCD\(\s*" + re.escape(written(old)) + r"\s*\)")
        replacement = ".SCD(" + written(new) + ")"
        changed, count = pattern.subn(lambda match: replacement, statement)
        if count != 1:
            fail(f"cannot find the scan input of {name}")
        edits.append((begin, end, changed))
    for begin, end, changed in sorted(edits, reverse=True):
        text = text[:begin] + changed + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    say(f"broken copy {path}: scan inputs of {first} and {second} swapped")


def written(net):
    # Spell a net as the netlist does, with the space that ends an escaped name
    return net + " " if net.startswith("\\") else net


def patched_cells(model_dir, path):
    # Icarus cannot parse the kit's specify blocks (ifnone on edge paths), so a copy without them
    # is compiled, with the timing-check nets tied to the pins they delay. Register and latch
    # outputs get 0.1 ns, because the zero-delay clock buffers and gates would otherwise let a
    # register see its neighbour's new value on the same edge.
    with open(os.path.join(model_dir, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.1) (\1,", text)
    if count == 0:
        fail("no register output found in the kit's cell models")
    with open(path, "w") as handle:
        handle.write(text)
    return count


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a ULSYNC netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--window", type=int, default=512, help="checked cycles per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--break", dest="broken", action="store_true", help="check a copy with two scan inputs swapped")
    args = parser.parse_args()

    # Find the tools and the kit models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    kit = os.environ.get("PDK_ROOT", "")
    cell_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sram_models = [os.path.join(sram_dir, name) for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in [os.path.join(cell_dir, "sg13g2_stdcell.v"), os.path.join(cell_dir, "sg13g2_udp.v")] + sram_models:
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing (is PDK_ROOT set?)")
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} does not exist")
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # Read the netlist
    netlist = Netlist(args.netlist)
    outputs = cell_directions(os.path.join(cell_dir, "sg13g2_stdcell.v"))
    unknown = sorted({cell for cell, _ in netlist.instances.values()
                      if cell not in outputs and not cell.startswith("RM_IHPSG13")})
    if unknown:
        fail(f"cells without a kit model: {' '.join(unknown[:10])}")
    drivers, loads = build_graph(netlist, outputs)
    say(f"read {args.netlist}: {len(netlist.instances)} instances")
    if args.broken:
        netlist_path = os.path.join(args.work, "broken.v")
        break_netlist(netlist, loads, netlist_path)
        netlist = Netlist(netlist_path)
        drivers, loads = build_graph(netlist, outputs)
    else:
        netlist_path = os.path.abspath(args.netlist)

    # Trace each chain from scan_in to scan_out
    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        cells, end, inverted, error = trace_chain(netlist, loads, chain)
        flops = [name for kind, name in cells if kind == "flop"]
        latches = [name for kind, name in cells if kind == "latch"]
        on_chain.update(flops)
        domains = []
        lockup = True
        previous = None
        for kind, name in cells:
            clock = clock_source(netlist, drivers, name)
            if kind == "flop":
                if previous and previous[1] != clock and previous[0] != "latch":
                    lockup = False
                if not domains or domains[-1][0] != clock:
                    domains.append([clock, 0])
                domains[-1][1] += 1
            previous = (kind, clock)
        split = ", ".join(f"{count} on {clock}" for clock, count in domains)
        say(f"chain {chain}: {len(flops)} registers ({split}), {len(latches)} lockup latches, "
            f"scan_in[{chain}] to {end or 'nowhere'}")
        lengths.append(len(flops))
        if error:
            problems.append(f"chain {chain} {error}")
        elif end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
        if inverted:
            problems.append(f"chain {chain} inverts its data")
        if not lockup:
            problems.append(f"chain {chain} changes clock without a lockup latch")
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
    other_flops = [name for name, (cell, pins) in netlist.instances.items()
                   if "CLK" in pins and "SCD" not in pins and "Q" in pins]
    say(f"chain lengths {' '.join(str(length) for length in lengths)}, spread {max(lengths) - min(lengths)}; "
        f"{len(on_chain)} of {len(scan_flops)} scan registers on a chain, {len(other_flops)} registers without scan")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)}")
    if len(on_chain) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(on_chain)} scan registers are on no chain")
    if other_flops:
        problems.append(f"{len(other_flops)} registers have no scan input")

    # Write the shift pattern
    window = args.window
    cycles = max(lengths) + window
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_path = os.path.join(args.work, "patterns.txt")
    response_path = os.path.join(args.work, "responses.txt")
    with open(pattern_path, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    # Compile with the kit's cell and SRAM models
    cells_path = os.path.join(args.work, "sg13g2_stdcell_nospecify.v")
    count = patched_cells(cell_dir, cells_path)
    say(f"cell models: {count} register and latch outputs delayed by 0.1 ns, specify blocks left out")
    simulation = os.path.join(args.work, "scan_shift.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "ulsync_scan_tb", "-o", simulation,
               os.path.join(ROOT, "tb", "ulsync_scan_tb.sv"), netlist_path, cells_path,
               os.path.join(cell_dir, "sg13g2_udp.v")] + sram_models
    say("compiling with Icarus")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Icarus compile timed out after {args.timeout} s")
    with open(os.path.join(args.work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(simulation):
        print(result.stderr[-3000:])
        fail("Icarus compile failed")

    # Shift with scan_mode and scan_en held at 1
    say(f"shifting {cycles} cycles on both clocks ({window} checked per chain)")
    command = ["vvp", "-n", simulation, f"+patterns={pattern_path}", f"+responses={response_path}",
               f"+cycles={cycles}"]
    log_path = os.path.join(args.work, "simulation.log")
    finished = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                say(line[5:].strip())
            if line.startswith(f"scan: shifted {cycles} cycles"):
                finished = True
        process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out and not finished:
        fail(f"simulation timed out after {args.timeout} s")
    if process.returncode != 0 or not finished:
        fail(f"simulation stopped early (exit {process.returncode}), see {log_path}")
    with open(response_path) as handle:
        responses = [line.strip() for line in handle]
    if len(responses) != cycles + 1 or any(len(line) != CHAINS for line in responses):
        fail(f"response file holds {len(responses)} lines for {cycles + 1} cycles")

    # Compare each scan_out with its scan_in, delayed by the chain length
    for chain in range(CHAINS):
        column = CHAINS - 1 - chain
        seen = "".join(line[column] for line in responses)
        sent = "".join(str(bits[chain]) for bits in pattern)
        length = lengths[chain]
        errors = [cycle for cycle in range(length, cycles + 1) if seen[cycle] != sent[cycle - length]]
        if not errors:
            say(f"scan_out[{chain}]: {cycles + 1 - length} bits match scan_in[{chain}] delayed by {length} cycles")
            continue
        message = (f"scan_out[{chain}]: {len(errors)} of {cycles + 1 - length} bits differ from scan_in[{chain}] "
                   f"delayed by {length} cycles, first at cycle {errors[0]}")
        probe = seen[cycles + 1 - 64:]
        for other in range(CHAINS):
            source = "".join(str(bits[other]) for bits in pattern)
            position = source.find(probe)
            if position >= 0:
                message += f"; it carries scan_in[{other}] delayed by {cycles + 1 - 64 - position} cycles"
                break
        else:
            message += f"; no scan_in pattern found in it (last bits {probe[-16:]})"
        say(message)
        problems.append(message)

    # Report
    for problem in problems:
        say("error: " + problem)
    if problems:
        print(f"SCAN SHIFT FAIL: {len(problems)} errors")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} registers, "
          f"{window} bits checked on each")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        fail("stopped on an internal error")
