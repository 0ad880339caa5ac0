#!/usr/bin/env python3
"""Scan-shift simulation of one level's routed netlist"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_1$")

# Each SRAM's model instantiates a core model from a file of another name
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

MARGIN = 64


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bB][01xXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=\#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            plain = value[1:]
            kind, value = "name", plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
        if kind != "space":
            tokens.append((kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def fail(self, what):
        _, value, line = self.peek()
        raise NetlistError(f"{self.path}:{line}: unparsed line ({what} at {value!r})")

    def name(self):
        kind, value, _ = self.peek()
        if kind != "name":
            self.fail("name expected")
        return self.take()

    def integer(self):
        kind, value, _ = self.peek()
        if kind != "number" or not value.isdigit():
            self.fail("number expected")
        return int(self.take())

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail("statement expected")
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.name()
            if kind != "wire":
                module.direction[name] = kind
            if name not in module.ranges or bus is not None:
                module.ranges[name] = bus
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            text = self.take()
            if "'" not in text:
                self.fail("sized constant expected")
            width, digits = text.split("'")
            digits = digits[1:].replace("_", "").lower()
            if int(width) != len(digits):
                self.fail("constant width")
            return [("'" + digit, None) for digit in digits]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment widths differ")
            module.assigns.extend(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            self.fail("parameters are not expected in a netlist")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail("pin list")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    return Parser(tokenize(Path(path).read_text(), path), path).modules()


def cell_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


# Chain tracing

class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.segments = {}
        for module in modules.values():
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((instance, pin, position))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[module.name] = loads

    def child_port(self, instance, pin, position):
        child = self.modules[instance.master]
        bits = child.bits(pin)
        if len(bits) != len(instance.pins[pin]):
            raise NetlistError(f"{instance.name}: pin {pin} has {len(instance.pins[pin])} bits, port has {len(bits)}")
        return child, bits[position]

    def reach(self, module, starts):
        """Scan flops, latches, partition segments and scan outputs that the given bits reach through buffers"""
        outputs = set(module.bits("scan_out"))
        loads = self.loads[module.name]
        endpoints = []
        stack = list(starts)
        seen = {}
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                if seen[bit] != inverted:
                    raise NetlistError(f"{bit_name(bit)} is reached both inverted and not")
                continue
            seen[bit] = inverted
            if bit in outputs:
                endpoints.append(("port", bit, inverted, None))
            for instance, pin, position in loads.get(bit, ()):
                if instance is None:
                    stack.append((pin, inverted))
                    continue
                master = instance.master
                if master in SCAN_FLOPS and pin == "SCD":
                    endpoints.append(("flop", instance, inverted, None))
                elif BUFFER.match(master) and pin == "A" and instance.pins.get("X"):
                    stack.append((instance.pins["X"][0], inverted))
                elif INVERTER.match(master) and pin == "A" and instance.pins.get("Y"):
                    stack.append((instance.pins["Y"][0], not inverted))
                elif LATCH.match(master) and pin == "D":
                    endpoints.append(("latch", instance, inverted, None))
                elif master in self.modules:
                    child, port_bit = self.child_port(instance, pin, position)
                    if child.direction[port_bit[0]] == "input":
                        segment = self.segment(child, port_bit)
                        if segment is not None:
                            endpoints.append(("block", instance, inverted, segment))
        return endpoints

    def follow(self, module, start, label):
        """Stages from an input bit to the output bit that the chain leaves by"""
        stages = []
        inverted = False
        starts = [(start, False)]
        visited = set()
        while True:
            endpoints = self.reach(module, starts)
            if len(endpoints) != 1:
                where = f"after {stages[-1][1]}" if stages else "at its input"
                found = ", ".join(describe(endpoint) for endpoint in endpoints) or "nothing"
                raise NetlistError(f"{label}: {len(stages)} stages in, {where}, the scan path reaches {found}")
            kind, target, inverted, segment = endpoints[0]
            if kind == "port":
                return stages, inverted, target
            if id(target) in visited:
                raise NetlistError(f"{label}: the scan path loops back to {target.name}")
            visited.add(id(target))
            if kind == "block":
                sub_stages, sub_inverted, sub_output = segment
                stages.extend((stage_kind, f"{target.name}/{name}") for stage_kind, name in sub_stages)
                inverted ^= sub_inverted
                port_bits = self.modules[target.master].bits(sub_output[0])
                leaving = target.pins.get(sub_output[0], [])
                if len(leaving) != len(port_bits):
                    raise NetlistError(f"{label}: {target.name} leaves pin {sub_output[0]} unconnected")
                starts = [(leaving[port_bits.index(sub_output)], inverted)]
                continue
            stages.append((kind, target.name))
            starts = []
            if target.pins.get("Q"):
                starts.append((target.pins["Q"][0], inverted))
            if target.pins.get("Q_N"):
                starts.append((target.pins["Q_N"][0], not inverted))

    def segment(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.segments:
            self.segments[key] = None
            if self.reach(module, [(port_bit, False)]):
                self.segments[key] = self.follow(module, port_bit, f"{module.name} {bit_name(port_bit)}")
        return self.segments[key]

    def scan_flops(self, module):
        count = 0
        for instance in module.instances:
            if instance.master in SCAN_FLOPS:
                count += 1
            elif instance.master in self.modules:
                count += self.scan_flops(self.modules[instance.master])
        return count


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def describe(endpoint):
    kind, target, _, _ = endpoint
    if kind == "port":
        return f"output {bit_name(target)}"
    return f"{kind} {target.name}"


def trace(design, top):
    """Every chain of the level, one for each bit of scan_in"""
    module = design.modules[top]
    chains = []
    for bit in sorted(module.bits("scan_in"), key=lambda bit: bit[1]):
        stages, inverted, output = design.follow(module, bit, bit_name(bit))
        if output[0] != "scan_out":
            raise NetlistError(f"{bit_name(bit)}: the chain leaves by {bit_name(output)}, not by a scan output")
        flops = [name for kind, name in stages if kind == "flop"]
        latches = [name for kind, name in stages if kind == "latch"]
        if not flops:
            raise NetlistError(f"{bit_name(bit)}: no flop between scan_in and {bit_name(output)}")
        chains.append({"input": bit[1], "output": output[1], "inverted": inverted,
                       "flops": flops, "latches": latches})

    if [chain["input"] for chain in chains] != list(range(len(chains))):
        raise NetlistError("scan_in is not numbered from 0")
    outputs = [chain["output"] for chain in chains]
    missing = [bit[1] for bit in module.bits("scan_out") if bit[1] not in outputs]
    shared = sorted({index for index in outputs if outputs.count(index) > 1})
    if missing or shared:
        raise NetlistError(f"scan outputs reached by no chain: {missing}, by more than one: {shared}")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    total = design.scan_flops(module)
    if on_chains != total:
        raise NetlistError(f"{total} scan flops in the netlist, {on_chains} on chains")
    return chains


# Testbench inputs

def port_width(module, port):
    bus = module.ranges.get(port)
    return 1 if bus is None else abs(bus[0] - bus[1]) + 1


def write_chains_header(path, chains):
    count = len(chains)
    length = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    output = ", ".join(str(chain["output"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    path.write_text(
        f"// Generated by scripts/scan_shift.py from the traced netlist\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int LENGTH [CHAINS] = '{{{length}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"localparam int OUTPUT [CHAINS] = '{{{output}}};\n"
        f"localparam int MARGIN = {MARGIN};\n")


def write_design_header(path, module, description):
    clocks = {clock["port"] for clock in description["clocks"]}
    resets = {reset["port"] for reset in [description["reset"]] + description.get("more_resets", [])}
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if direction == "output":
            connection = "scan_out" if port == "scan_out" else ""
        elif port in clocks:
            connection = "clk"
        elif port in resets:
            connection = "reset_n"
        elif port in ("scan_en", "scan_mode", "scan_in"):
            connection = port
        elif direction == "input":
            connection = f"{port_width(module, port)}'d0"
        else:
            raise NetlistError(f"port {port} is {direction}, which the testbench does not drive")
        connections.append(f"    .{port}({connection})")
    missing = (clocks | resets) - set(module.ports)
    if missing:
        raise NetlistError(f"ports of the design description missing from the netlist: {sorted(missing)}")
    path.write_text(
        "// Generated by scripts/scan_shift.py from the netlist's ports\n"
        f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def sram_models(modules):
    files = []
    cores = set()
    for module in modules.values():
        for master in sorted({instance.master for instance in module.instances}):
            if master.startswith("RM_IHPSG13_"):
                files.append(SRAM_MODELS / f"{master}.v")
                cores.add(SRAM_CORES[master[:len("RM_IHPSG13_1P_")]])
    return sorted(set(files)) + [SRAM_MODELS / core for core in sorted(cores)]


def check_masters(modules, cells):
    known = cells | set(modules)
    for module in modules.values():
        unknown = sorted({instance.master for instance in module.instances} - known)
        if unknown:
            raise NetlistError(f"{module.name}: cells with no model: {', '.join(unknown)}")


# Netlists, faults and the run

LEVEL_TOPS = ("erne_head", "erne_top")
CELL_FILES = [CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]


def load(level, netlist, head):
    modules = read_netlist(netlist)
    if level not in modules:
        raise NetlistError(f"{netlist} has no module {level}")
    files = [Path(netlist)]
    if level == "erne_top":
        lower = read_netlist(head)
        if "erne_head" not in lower or set(lower) & set(modules):
            raise NetlistError(f"{head} must hold erne_head and nothing the top defines")
        modules.update(lower)
        files.append(Path(head))
    return modules, files


def break_netlist(modules, level, source, target, chain, fault):
    """Ties the scan input or the scan enable of the middle flop of a chain low, in a copy"""
    flops = trace(Design(modules), level)[chain]["flops"]
    victim = flops[len(flops) // 2]
    if "/" in victim:
        raise NetlistError(f"chain {chain} runs through a partition; faults are made in the level's own flops")
    pin = {"scd": "SCD", "sce": "SCE"}[fault]
    text = Path(source).read_text()
    found = re.search(rf"^ \w+ {re.escape(victim)}\s+\(", text, re.M)
    if not found:
        raise NetlistError(f"{victim} not found in {source}")
    start = found.start()
    end = text.index(";", start)
    cell = text[start:end]
    changed = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", cell)
    if changed == cell:
        raise NetlistError(f"{victim} has no pin {pin}")
    Path(target).write_text(text[:start] + changed + text[end:])
    return victim


def run(level, modules, files, out, time_limit):
    srams = sram_models(modules)
    check_masters(modules, cell_names(CELL_FILES[1]) | set().union(*(cell_names(path) for path in srams)))

    # Chains
    chains = trace(Design(modules), level)
    with (out / "chains.txt").open("w") as stream:
        stream.write(f"# {level} scan chains traced in {', '.join(str(path) for path in files)}\n")
        stream.write("# input output flops latches inverted first last\n")
        for chain in chains:
            stream.write(f"{chain['input']} {chain['output']} {len(chain['flops'])} {len(chain['latches'])} "
                         f"{int(chain['inverted'])} {chain['flops'][0]} {chain['flops'][-1]}\n")
    for chain in chains:
        extra = f", {len(chain['latches'])} lock-up latches" if chain["latches"] else ""
        polarity = ", inverted" if chain["inverted"] else ""
        print(f"traced scan_in[{chain['input']}] to scan_out[{chain['output']}]: "
              f"{len(chain['flops'])} flops{extra}{polarity}")

    # A lock-up latch would pass its data within the cycle, which the testbench does not model
    if any(chain["latches"] for chain in chains):
        raise NetlistError("lock-up latches found on the chains; the testbench expects flops only")

    # Testbench inputs
    description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    write_chains_header(out / "scan_shift_chains.svh", chains)
    write_design_header(out / "scan_shift_design.svh", modules[level], description)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(path) for path in CELL_FILES + srams + files
                                   + [ROOT / "tb/scan_shift_tb.sv"]) + "\n")

    # Simulation, stopped with everything it started when it runs out of time
    log_path = out / "simulation.log"
    command = ["make", "-s", "-f", "tools/sim.mk", "scan-shift", f"SIM_FILES={file_list}",
               "SIM_TOP=scan_shift_tb", f"SIM_INCLUDE={out}"]
    with log_path.open("w") as log_stream:
        process = subprocess.Popen(command, cwd=ROOT, stdout=log_stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=time_limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    log = log_path.read_text(errors="replace")
    return judge(log, status, chains, level, time_limit), log


RESULT = re.compile(r"^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches, (PASS|FAIL)", re.M)


def judge(log, status, chains, level, time_limit):
    """Passes only a finished run whose log has a passing line for every traced chain"""
    for line in log.splitlines():
        if RESULT.match(line) or line.startswith("  first mismatch"):
            print(line)
        elif "SCAN-SHIFT" in line:
            print(line[line.index("SCAN-SHIFT"):])
    if status is None:
        print(f"the simulation of {level} ran past {time_limit:g} s and was stopped")
        return False
    results = {int(match[0]): match for match in RESULT.findall(log)}
    longest = max(len(chain["flops"]) for chain in chains)
    ok = status == 0 and re.search(r"^SCAN-SHIFT PASS", log, re.M) is not None
    for index, chain in enumerate(chains):
        if index not in results:
            print(f"chain {index}: no result in the log")
            ok = False
            continue
        _, flops, compared, mismatches, verdict = results[index]
        if int(flops) != len(chain["flops"]) or int(mismatches) != 0 or verdict != "PASS" \
                or int(compared) < longest + MARGIN:
            ok = False
    if len(results) != len(chains):
        print(f"{len(results)} chain results in the log, {len(chains)} chains traced")
        ok = False
    if status != 0:
        print(f"the simulation ended with status {status}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVEL_TOPS)
    parser.add_argument("--netlist", type=Path, help="the level's netlist (default: its 6_final.v)")
    parser.add_argument("--head", type=Path, default=BUILD / "erne_head/6_final.v",
                        help="the partition's netlist, for erne_top")
    parser.add_argument("--break", dest="fault", choices=("scd", "sce"),
                        help="run on a copy with one flop's SCD or SCE pin tied low; passes only if the run fails")
    parser.add_argument("--chain", type=int, default=3, help="the chain that --break breaks")
    parser.add_argument("--out", type=Path, help="results folder (default: build/scan_shift/LEVEL)")
    parser.add_argument("--time-limit", type=float, default=600, help="seconds the simulation may take")
    arguments = parser.parse_args()

    level = arguments.level
    netlist = arguments.netlist or BUILD / level / "6_final.v"
    out = arguments.out or BUILD / "scan_shift" / (level + (f"_break_{arguments.fault}" if arguments.fault else ""))
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        modules, files = load(level, netlist, arguments.head)
        if arguments.fault:
            broken = out / f"{level}_broken.v"
            victim = break_netlist(modules, level, netlist, broken, arguments.chain, arguments.fault)
            print(f"fault: {arguments.fault.upper()} of {victim} (chain {arguments.chain}) tied low in {broken}")
            modules, files = load(level, broken, arguments.head)
        ok, log = run(level, modules, files, out, arguments.time_limit)
    except (NetlistError, OSError) as error:
        print(f"scan-shift {level}: {error}")
        ok, log = False, str(error)
    print(f"scan-shift {level}: {time.monotonic() - started:.0f} s")

    if arguments.fault:
        named = re.search(rf"^(chain {arguments.chain}:.*FAIL|scan_in\[{arguments.chain}\]:)", log, re.M)
        if not ok and named:
            print(f"the broken chain {arguments.chain} fails, as it must")
            print("1 passed, 0 failed")
            return 0
        print(f"the run on the broken netlist did not fail on chain {arguments.chain}")
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed" if ok else "0 passed, 1 failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
