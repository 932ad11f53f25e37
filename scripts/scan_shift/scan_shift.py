#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

PART = "nprach_part"
TOP = "nprach_top"
CHAINS = {PART: 4, TOP: 21}
PART_COPIES = 4
SRAM_MODELS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v")

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)

# Overlap that a shifted length needs before it counts as a match
MIN_OVERLAP = 64


class Failure(Exception):
    pass


def kit():
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"


def say(text):
    print(f"scan-shift: {text}", flush=True)


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Read the pin directions and widths of the cell models
def read_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for declaration in DECLARATION.finditer(match.group(2)):
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (direction, None if msb is None else (int(msb), int(lsb)))
            models[match.group(1)] = pins
    return models


def cell_models():
    return read_models([kit() / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"] +
                       [kit() / "sg13g2_sram/verilog" / name for name in SRAM_MODELS])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        result = []
        for name, (port_direction, span) in self.ports.items():
            if port_direction == direction:
                result += [name] if span is None else bits(name, *span)
        return result


# Parse the flat structural Verilog that openroad writes
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, word, constant, number, other in TOKEN.findall(text):
        tokens.append(escaped or word or constant or number or other)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def expression(module):
        if peek() == "{":
            take("{")
            result = expression(module)
            while peek() == ",":
                take(",")
                result += expression(module)
            take("}")
            return result
        token = take()
        if "'" in token:
            width, value = token.split("'")
            value = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(width))
            return [f"1'b{bit}" for bit in value[-int(width):]]
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bits(token, msb, lsb)
            take("]")
            return [f"{token}[{msb}]"]
        if token in module.ranges:
            return bits(token, *module.ranges[token])
        return [token]

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = declared_range()
                while True:
                    name = take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = (keyword, span)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(right, left))
            else:
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Level:
    """Loads and drivers of one module, with its pins resolved against the models"""

    def __init__(self, module, models):
        self.module = module
        self.loads = {}
        self.outputs = {}
        self.masters = {}
        self.scan_outs = {net for net in module.port_bits("output") if net.startswith("scan_out[")}
        for master, name, pins in module.instances:
            if master not in models:
                raise Failure(f"no model for {master} (instance {name})")
            self.masters[name] = master
            outputs = self.outputs.setdefault(name, {})
            for pin, nets in pins.items():
                if pin not in models[master]:
                    raise Failure(f"{master} has no pin {pin} (instance {name})")
                direction, span = models[master][pin]
                pin_bits = [pin] if span is None else bits(pin, *span)
                if len(pin_bits) != len(nets):
                    raise Failure(f"{name}.{pin} has {len(nets)} bits, {master} wants {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, master, pin_bit))
                    else:
                        outputs[pin_bit] = net
        for right, left in module.assigns:
            self.loads.setdefault(right, []).append((None, "assign", left))

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    # Follow buffers from nets to the next chain terminals
    def terminals(self, starts):
        found = []
        seen = set()
        stack = list(starts)
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outs:
                found.append(("port", net, parity))
            for name, master, pin in self.loads.get(net, ()):
                if master == "assign":
                    stack.append((pin, parity))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif master == PART and pin.startswith("scan_in["):
                    found.append(("part", name, int(pin[8:-1]), parity))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.outputs[name].get("X"), parity))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.outputs[name].get("Y"), parity ^ 1))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = 0
        self.route = []
        self.error = None


# Trace one chain from scan_in to scan_out
def trace_chain(level, index, part_chains):
    chain = Chain(index)
    starts = [(f"scan_in[{index}]", 0)]
    where = f"scan_in[{index}]"
    visited = set()
    while True:
        found = level.terminals(starts)
        if not found:
            chain.error = f"broken after {where}: no scan flip-flop or scan_out follows"
            return chain
        if len(found) > 1:
            names = ", ".join(str(terminal[1]) for terminal in found[:4])
            chain.error = f"forks after {where} into {names}"
            return chain
        terminal = found[0]
        kind = terminal[0]
        parity = terminal[-1]
        if kind == "port":
            if terminal[1] != f"scan_out[{index}]":
                chain.error = f"ends at {terminal[1]}"
                return chain
            chain.parity = parity
            return chain
        name = terminal[1]
        if name in visited:
            chain.error = f"loops back to {name}"
            return chain
        visited.add(name)
        if kind == "flop":
            chain.flops.append(name)
            outputs = level.outputs[name]
            starts = [(outputs[pin], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in outputs]
            where = name
        else:
            inner = part_chains[terminal[2]]
            if inner.error:
                chain.error = f"goes through {name} chain {terminal[2]}, which {inner.error}"
                return chain
            chain.flops += [f"{name}/{flop}" for flop in inner.flops]
            chain.route.append(f"{name} chain {terminal[2]}")
            pin = f"scan_out[{terminal[2]}]"
            starts = [(level.outputs[name].get(pin), parity ^ inner.parity)]
            where = f"{name}/{pin}"


# Trace every chain of the level and check that together they hold every scan flip-flop
def trace_level(level, part_level, part_chains):
    errors = []
    chains = []
    for index in range(CHAINS[level.module.name]):
        chain = trace_chain(level, index, part_chains)
        chains.append(chain)
        through = f" through {', '.join(chain.route)}" if chain.route else ""
        if chain.error:
            errors.append(f"chain {index} {chain.error}")
            say(f"chain {index} traced: FAIL, {chain.error} ({len(chain.flops)} scan flip-flops before)")
        else:
            inverted = ", inverted" if chain.parity else ""
            say(f"chain {index} traced: {len(chain.flops)} scan flip-flops{through}{inverted}")
        if level.module.name == TOP and index < 16 and not chain.error:
            wanted = [f"u_part{index // 4} chain {index % 4}"]
            if chain.route != wanted:
                errors.append(f"chain {index} goes through {chain.route or 'no partition'}, not {wanted[0]}")

    total = len(level.scan_flops())
    copies = [name for name, master in level.masters.items() if master == PART]
    if part_level is not None:
        if len(copies) != PART_COPIES:
            errors.append(f"{len(copies)} instances of {PART}, not {PART_COPIES}")
        total += len(copies) * len(part_level.scan_flops())
    on_chains = [flop for chain in chains for flop in chain.flops]
    if len(set(on_chains)) != len(on_chains):
        errors.append(f"{len(on_chains) - len(set(on_chains))} scan flip-flops sit on more than one chain")
    say(f"{len(set(on_chains))} of {total} scan flip-flops on the chains")
    if len(set(on_chains)) != total:
        errors.append(f"{total - len(set(on_chains))} scan flip-flops are on no chain")
    return chains, errors


# Copy the kit's cell models and give every flip-flop's state a small delay
# In zero-delay simulation a flip-flop behind a deeper clock tree branch would otherwise take the value that its
# chain neighbour has just loaded, and the chain would lose bits.
def prepare_models(work):
    stdcell = kit() / "sg13g2_stdcell/verilog"
    sram = kit() / "sg13g2_sram/verilog"
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    text = (stdcell / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #(0.1) (", text, flags=re.M)
    if count == 0:
        raise Failure("found no flip-flop in the kit's cell models to delay")
    (models / "sg13g2_stdcell.v").write_text(text)
    shutil.copy(stdcell / "sg13g2_udp.v", models / "sg13g2_udp.v")
    names = ["sg13g2_udp.v", "sg13g2_stdcell.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v", *SRAM_MODELS]
    for name in names[2:]:
        shutil.copy(sram / name, models / name)
    say(f"cell models in {models}, {count} flip-flop states delayed by 0.1 ns")
    return [models / name for name in names]


# Run a tool into its log, echo the bench's progress, and kill it at the time-out
def run(command, log, timeout):
    say(f"running {' '.join(str(part) for part in command[:2])} ... (log {log})")
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, 9)

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan_shift_tb:"):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if expired.is_set():
        raise Failure(f"{command[0]} timed out after {timeout} s")
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with status {process.returncode}: {' | '.join(tail)}")
    return time.time() - start


def simulate(args, work, cycles, netlists):
    models = prepare_models(work)
    bench = Path(__file__).with_name("scan_shift_tb.sv")
    image = work / "scan_shift.vvp"
    defines = ["-DFUNCTIONAL"] + (["-DSCAN_TOP"] if args.level == TOP else [])
    seconds = run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", image, bench, *netlists, *models],
                  work / "compile.log", args.timeout)
    say(f"compiled in {seconds:.0f} s")
    trace = work / "shift.txt"
    seconds = run(["vvp", "-n", image, f"+cycles={cycles}", f"+trace={trace}"], work / "simulate.log", args.timeout)
    say(f"simulated {cycles} cycles in {seconds:.0f} s")
    lines = trace.read_text().split()
    ins, outs = lines[0::2], lines[1::2]
    if len(ins) != cycles or len(outs) != cycles:
        raise Failure(f"{trace} holds {len(ins)} cycles, not {cycles}")
    return ins, outs


# Find the delay from scan_in to scan_out, taking the first one under which every later bit matches
def shifted_length(ins, outs, parity):
    for delay in range(0, len(ins) - MIN_OVERLAP):
        if all(outs[cycle] in "01" and int(outs[cycle]) ^ parity == int(ins[cycle - delay])
               for cycle in range(delay, len(ins))):
            return delay
    return None


def check_shift(chains, ins, outs):
    errors = []
    count = len(chains)
    for chain in chains:
        column = count - 1 - chain.index
        chain_in = [line[column] for line in ins]
        chain_out = [line[column] for line in outs]
        length = shifted_length(chain_in, chain_out, chain.parity)
        traced = len(chain.flops)
        tail = chain_out[len(chain_out) // 2:]
        if length is None and all(bit not in "01" for bit in tail):
            problem = "scan_out stays unknown"
        elif length is None:
            problem = "scan_out never follows the delayed scan_in"
            last_change = max([0] + [cycle for cycle in range(1, len(chain_out))
                                     if chain_out[cycle] != chain_out[cycle - 1]])
            if len(chain_out) - last_change >= MIN_OVERLAP:
                problem += f", stuck at {chain_out[-1]} from cycle {last_change}"
        elif length == 0:
            problem = "length 0"
        elif chain.error or length != traced:
            problem = f"shifted {length}, traced {traced}" + (" (trace broken)" if chain.error else "")
        else:
            say(f"chain {chain.index}: shifted {length}, traced {traced}, ok")
            continue
        say(f"chain {chain.index}: FAIL, {problem}")
        errors.append(f"chain {chain.index} {problem}")
    return errors


# Write a netlist from a database, leaving out the cells without signal pins
def write_netlist(odb, netlist, timeout):
    if not odb.is_file():
        raise Failure(f"database {odb} is missing")
    script = Path(__file__).with_name("write_netlist.tcl")
    os.environ.update(SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "2", script], netlist.with_suffix(".log"), timeout)
    say(f"wrote {netlist} from {odb}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a gate-level netlist")
    parser.add_argument("--level", choices=(PART, TOP), required=True)
    parser.add_argument("--part-odb", type=Path, help="partition database to write the netlist from")
    parser.add_argument("--part-netlist", type=Path, help="partition netlist, in place of --part-odb")
    parser.add_argument("--top-odb", type=Path, help="top database to write the netlist from")
    parser.add_argument("--top-netlist", type=Path, help="top netlist, in place of --top-odb")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--margin", type=int, default=256, help="cycles beyond the longest traced chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.time()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        if args.part_odb:
            args.part_netlist = write_netlist(args.part_odb, args.work / f"{PART}.v", args.timeout)
        if args.level == TOP and args.top_odb:
            args.top_netlist = write_netlist(args.top_odb, args.work / f"{TOP}.v", args.timeout)
        netlists = [args.part_netlist] + ([args.top_netlist] if args.level == TOP else [])
        for netlist in netlists:
            if netlist is None or not netlist.is_file():
                raise Failure(f"netlist {netlist} is missing")

        # Trace the chains in the netlists
        models = cell_models()
        say(f"reading {args.part_netlist}")
        part_module = read_netlist(args.part_netlist).get(PART)
        if part_module is None:
            raise Failure(f"{args.part_netlist} has no module {PART}")
        part_level = Level(part_module, models)
        say(f"{PART}: {len(part_module.instances)} cells, {len(part_level.scan_flops())} scan flip-flops")
        part_chains, errors = trace_level(part_level, None, {})
        level = part_level
        if args.level == TOP:
            models[PART] = part_module.ports
            say(f"reading {args.top_netlist}")
            top_module = read_netlist(args.top_netlist).get(TOP)
            if top_module is None:
                raise Failure(f"{args.top_netlist} has no module {TOP}")
            level = Level(top_module, models)
            say(f"{TOP}: {len(top_module.instances)} cells, {len(level.scan_flops())} scan flip-flops of its own")
            top_chains, top_errors = trace_level(level, part_level, part_chains)
            errors = [f"{PART} {error}" for error in errors] + top_errors
            chains = top_chains
        else:
            chains = part_chains

        # Shift through them
        longest = max(len(chain.flops) for chain in chains)
        cycles = longest + args.margin
        say(f"shifting {cycles} cycles, {args.margin} beyond the longest traced chain")
        ins, outs = simulate(args, args.work, cycles, netlists)
        errors += check_shift(chains, ins, outs)
    except Failure as failure:
        errors = [str(failure)]
    except Exception as exception:
        errors = [f"{type(exception).__name__}: {exception}"]

    say(f"{time.time() - start:.0f} s in all")
    if errors:
        for error in errors:
            say(f"error: {error}")
        say(f"FAIL {len(errors)} error(s), first: {errors[0]}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
