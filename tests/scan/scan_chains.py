#!/usr/bin/env python3
"""Traces every scan chain of a flat netlist and simulates a shift through each."""

import argparse
import fnmatch
import pathlib
import random
import re
import shlex
import subprocess
import sys

TESTBENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
WALK_BITS = 32

# The kit's models carry the RVT names alone; other flavours share their function.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:SL|L|SRAM)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
# Register names end in the synthesized cell kind, as in stage1$_DFF_P_.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$|_reg$")


class NetlistError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


# cell models
def model_outputs(paths):
    """Output pins of every module in the model files, by module name."""
    outputs = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read cell models {path}: {error}") from error
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.groups()
            pins = set()
            header = body.split(";", 1)[0]
            for item in header.strip(" \n\t()").split(","):
                if re.search(r"\boutput\b", item):
                    pins.add(re.findall(r"\w+", item)[-1])
            for declaration in re.findall(r"^\s*output\b([^;]*);", body, re.MULTILINE):
                for item in declaration.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                    if words:
                        pins.add(words[-1])
            outputs[name] = pins
    if not outputs:
        raise NetlistError("no modules in the cell models")
    return outputs


# netlist
class Netlist:
    """One flat module: instances with their pin nets, drivers and loads."""

    def __init__(self, path, outputs):
        try:
            self.text = pathlib.Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}") from error
        self.path = path
        self.outputs = outputs
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.alias = {}
        self.parse()
        self.connect()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            token = match.group()
            if not token.startswith(("//", "/*")):
                yield token, match.start(), match.end()

    def parse(self):
        stream = list(self.tokens())
        modules = [index for index, (token, _, _) in enumerate(stream) if token == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, the check takes one flat module")
        self.position = modules[0] + 1
        self.stream = stream
        self.top = self.take()
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declare_ports(token)
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.skip_to(";")
            elif token == "assign":
                self.assign()
            else:
                self.instance(token)
        del self.stream

    def take(self):
        if self.position >= len(self.stream):
            raise NetlistError(f"{self.path}: ends inside the module")
        token = self.stream[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position][0]

    def skip_to(self, end):
        while self.take() != end:
            pass

    def declare_ports(self, direction):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take()
            low = int(self.take())
            self.take()
            width = (high, low)
        while True:
            name = self.take().lstrip("\\")
            self.ports[name] = (direction, width)
            if self.take() == ";":
                break

    def net(self):
        """One net reference, a constant or a concatenation, as a list of bit names."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.net()
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d", token):
            return [None]
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.take()
            name += f"[{self.take()}]"
            if self.take() != "]":
                raise NetlistError(f"{self.path}: part select on {name}, the check takes single bits")
        return [name]

    def assign(self):
        target = self.net()
        self.take()
        source = self.net()
        self.skip_to(";")
        if len(target) == 1 and len(source) == 1 and source[0] is not None:
            self.alias[target[0]] = source[0]

    def instance(self, cell):
        name = self.take().lstrip("\\")
        if name == "#":
            raise NetlistError(f"{self.path}: parameters on {cell}, the check takes cells only")
        self.take()
        pins = {}
        spans = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: {name} connects by order, the check takes named pins")
            pin = self.take()
            self.take()
            start = self.stream[self.position - 1][2]
            bits = self.net()
            end = self.stream[self.position][1]
            self.take()
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek() == ",":
                self.take()
        self.take()
        self.take()
        self.cells[name] = FLAVOUR.sub("_ASAP7_75t_R", cell)
        self.pins[name] = pins
        self.spans[name] = spans

    def resolve(self, net):
        steps = 0
        while net in self.alias:
            net = self.alias[net]
            steps += 1
            if steps > 100:
                raise NetlistError(f"{self.path}: assign loop at {net}")
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        self.port_bits = {}
        missing = sorted({cell for cell in self.cells.values() if cell not in self.outputs})
        if missing:
            raise NetlistError(f"{self.path}: no cell model for {', '.join(missing[:5])}")
        for name, pins in self.pins.items():
            outputs = self.outputs[self.cells[name]]
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_bits.setdefault(self.resolve(bit), []).append((bit, direction))

    def pin_net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return self.resolve(bits[0])

    def port_width(self, port):
        direction, width = self.ports.get(port, (None, None))
        if direction is None:
            return 0
        return 1 if width is None else abs(width[0] - width[1]) + 1

    def master(self, instance):
        return self.cells[instance]

    def is_scan_flop(self, instance):
        return "SI" in self.pins[instance] and self.master(instance).startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_plain_flop(master):
    return master.startswith(("DFF", "DHL", "DLL", "ASYNC"))


# chain trace
def scan_ends(netlist, net):
    """Scan inputs and scan_out bits reached from a net through buffers and inverters, with parity."""
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in netlist.port_bits.get(net, []):
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if direction == "output" and match:
                ends.append(("port", int(match.group(1)), parity))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if pin == "SI" and netlist.is_scan_flop(instance):
                ends.append(("flop", instance, parity))
            elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                output = netlist.pin_net(instance, "Y")
                if output is not None:
                    stack.append((output, parity ^ is_inverter(master)))
    return ends


def flop_output(netlist, instance):
    for pin in ("QN", "Q"):
        net = netlist.pin_net(instance, pin)
        if net is not None:
            return net, int(pin == "QN")
    return None, 0


def trace_chain(netlist, index, taken):
    """Flops of chain INDEX from scan_in to scan_out, and the inversions on the way."""
    net = netlist.resolve(f"scan_in[{index}]")
    flops = []
    parity = 0
    while True:
        ends = scan_ends(netlist, net)
        where = f"after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
        if not ends:
            return flops, parity, f"{where}, net {net} reaches no scan input or scan_out"
        if len(ends) > 1:
            return flops, parity, f"{where}, net {net} fans out to {len(ends)} scan inputs or outputs"
        kind, target, inversion = ends[0]
        parity ^= inversion
        if kind == "port":
            if target != index:
                return flops, parity, f"{where}, the chain ends at scan_out[{target}]"
            return flops, parity, None
        if target in taken:
            return flops, parity, f"{where}, {target} is already on chain {taken[target]}"
        taken[target] = index
        flops.append(target)
        net, inversion = flop_output(netlist, target)
        parity ^= inversion
        if net is None:
            return flops, parity, f"after {len(flops)} flops, {target} drives nothing"


def clock_root(netlist, instance):
    """Clock port behind a flop, through clock gates, buffers and inverters."""
    net = netlist.pin_net(instance, "CLK")
    for _ in range(64):
        if net is None:
            return None
        for bit, direction in netlist.port_bits.get(net, []):
            if direction == "input":
                return bit
        if net not in netlist.driver:
            return None
        source, _ = netlist.driver[net]
        master = netlist.master(source)
        if master.startswith("ICG"):
            net = netlist.pin_net(source, "CLK")
        elif is_buffer(master) or is_inverter(master):
            net = netlist.pin_net(source, "A")
        else:
            return None
    return None


def base_name(instance):
    name = REGISTER_SUFFIX.sub("", instance)
    return re.sub(r"\[\d+\]$", "", name)


# stimulus and response
def stimulus_streams(chains, cycles, seed):
    """Per chain: a walking one, a walking zero, then random bits."""
    streams = []
    for index in range(chains):
        draw = random.Random(seed * 1000 + index)
        walk = [1] + [0] * (WALK_BITS - 1) + [0] + [1] * (WALK_BITS - 1)
        streams.append(walk + [draw.randint(0, 1) for _ in range(cycles - len(walk))])
    return streams


def write_stimulus(path, streams):
    chains = len(streams)
    lines = []
    for cycle in range(len(streams[0])):
        lines.append("".join(str(streams[index][cycle]) for index in reversed(range(chains))))
    path.write_text("\n".join(lines) + "\n")


def read_response(path, chains, cycles):
    try:
        lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise NetlistError(f"cannot read the simulation's response {path}: {error}") from error
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise NetlistError(f"{path}: {len(lines)} words, expected {cycles} words of {chains} bits")
    return [[line[chains - 1 - index].lower() for line in lines] for index in range(chains)]


def seen_after(stream, response):
    """First shift count at which the chain's own opening bits come out, in either polarity."""
    signature = 4 * WALK_BITS
    for delay in range(len(response) - signature + 1):
        for parity in (0, 1):
            if all(response[delay + cycle] == str(stream[cycle] ^ parity) for cycle in range(signature)):
                return delay
    return None


def simulate(simulator, files, work, streams, seed):
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    write_stimulus(stimulus, streams)
    if response.exists():
        response.unlink()
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "scan_shift_tb", "--seed", str(seed),
                                        f"+stimulus={stimulus}", f"+response={response}"]
    log = work / "simulation.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            status = 127
    return status, response, log


# checks
def check_ports(netlist, results, chains):
    for port in ("scan_in", "scan_out"):
        width = netlist.port_width(port)
        results.check(f"port {port}", width == chains, f"{width} bits for {chains} chains")


def check_chains(netlist, results, clocks, taken):
    """Trace and clock domain of each chain; traced chains by index, None where broken."""
    traced = {}
    for index, clock in enumerate(clocks):
        flops, parity, fault = trace_chain(netlist, index, taken)
        traced[index] = (flops, parity) if fault is None else None
        polarity = "inverted" if parity else "true"
        detail = fault or f"scan_in[{index}] to scan_out[{index}] through {len(flops)} flops, {polarity} polarity"
        results.check(f"chain {index} trace", fault is None, detail)

        roots = {}
        for flop in flops:
            roots.setdefault(clock_root(netlist, flop), []).append(flop)
        others = {root: members for root, members in roots.items() if root != clock}
        if not flops:
            results.check(f"chain {index} clock", False, "no flop traced")
        elif others:
            root, members = next(iter(others.items()))
            results.check(f"chain {index} clock", False,
                          f"{sum(map(len, others.values()))} of {len(flops)} flops not on {clock}, "
                          f"such as {members[0]} on {root or 'no clock port'}")
        else:
            results.check(f"chain {index} clock", True, f"{len(flops)} flops on {clock}")
    return traced


def check_chain_ends(netlist, results, traced, patterns):
    # A pattern that matches nothing means the names changed, and the check could not see a bad end.
    first_stages = {}
    for flop in (name for name in netlist.cells if netlist.is_scan_flop(name)):
        for pattern in patterns:
            if fnmatch.fnmatchcase(base_name(flop), pattern):
                first_stages.setdefault(pattern, []).append(flop)
    counts = ", ".join(f"{pattern} {len(first_stages.get(pattern, []))}" for pattern in patterns)
    found = all(first_stages.get(pattern) for pattern in patterns)
    results.check("synchroniser first stages", found, f"found by name: {counts}")

    stage_names = {flop for members in first_stages.values() for flop in members}
    for index, chain in traced.items():
        if chain is None or not chain[0]:
            results.check(f"chain {index} end", False, "no complete chain to check")
            continue
        last = chain[0][-1]
        detail = f"last flop {last}"
        if last in stage_names:
            detail += " is a synchroniser's first stage"
        elif not found:
            detail += ", but not every first stage was found by name"
        results.check(f"chain {index} end", found and last not in stage_names, detail)


def check_full_scan(netlist, results, taken):
    flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    plain = [name for name in netlist.cells if is_plain_flop(netlist.master(name))]
    off_chain = [name for name in flops if name not in taken]
    detail = f"{len(flops)} scan flops, {len(flops) - len(off_chain)} on a chain"
    if off_chain:
        detail += f", {len(off_chain)} on none, such as {off_chain[0]}"
    if plain:
        detail += f", {len(plain)} flops without scan, such as {plain[0]}"
    results.check("full scan", bool(flops) and not off_chain and not plain, detail)
    return len(flops)


def check_shift(netlist, results, traced, arguments, flop_count):
    # Long enough that the longest chain is filled with random bits after the walking bits.
    chains = len(traced)
    lengths = [len(chain[0]) for chain in traced.values() if chain is not None]
    longest = max(lengths, default=flop_count // max(chains, 1))
    cycles = 2 * longest + 2 * WALK_BITS
    streams = stimulus_streams(chains, cycles, arguments.seed)

    simulation_netlist = arguments.work / "netlist.v"
    simulation_netlist.write_text(FLAVOUR.sub("_ASAP7_75t_R", netlist.text))
    files = [TESTBENCH, simulation_netlist] + [pathlib.Path(path).resolve() for path in arguments.models]
    status, response_path, log = simulate(arguments.simulator, files, arguments.work, streams, arguments.seed)
    try:
        responses = read_response(response_path, chains, cycles)
    except NetlistError as error:
        results.check("shift simulation", False, f"exit {status}, {error}; see {log}")
        return
    results.check("shift simulation", status == 0, f"{cycles} cycles at 10 ns, exit {status}, log {log}")

    for index, chain in traced.items():
        stream = streams[index]
        response = responses[index]
        seen = seen_after(stream, response)
        if seen is None:
            seen_text = f"the pattern of scan_in[{index}] never comes out"
        else:
            seen_text = f"the pattern of scan_in[{index}] comes out after {seen} cycles"
        if chain is None:
            results.check(f"chain {index} shift", False, f"no traced length to compare; {seen_text}")
            continue
        length, parity = len(chain[0]), chain[1]
        wrong = [cycle for cycle in range(length, cycles) if response[cycle] != str(stream[cycle - length] ^ parity)]
        if wrong:
            detail = (f"{len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]} "
                      f"(scan_out[{index}] = {response[wrong[0]]}); {seen_text}, traced {length}")
        else:
            detail = (f"walking and random bits out of scan_out[{index}] after exactly {length} cycles, "
                      f"{cycles - length} bits compared; {seen_text}")
        results.check(f"chain {index} shift", not wrong and seen == length, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--clocks", required=True, nargs="+", help="clock port of each chain, in chain order")
    parser.add_argument("--sync-first-stages", required=True, nargs="+",
                        help="name patterns of synchronisers' first stages, each to match one flop or more")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    results = Results()
    arguments.work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist, model_outputs(arguments.models))
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"netlist {arguments.netlist}: {len(netlist.cells)} instances of {netlist.top}")

    taken = {}
    check_ports(netlist, results, len(arguments.clocks))
    traced = check_chains(netlist, results, arguments.clocks, taken)
    check_chain_ends(netlist, results, traced, arguments.sync_first_stages)
    flop_count = check_full_scan(netlist, results, taken)
    check_shift(netlist, results, traced, arguments, flop_count)

    for index, clock in enumerate(arguments.clocks):
        length = len(traced[index][0]) if traced[index] is not None else "broken"
        print(f"chain {index} {clock} length {length}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
