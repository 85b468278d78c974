#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate import CannotRun, kit_folder, kit_models, run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CHAIN_CLOCKS = {index: "clk" for index in range(7)} | {7: "hclk"}
PATTERN = "00110101"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []   # (cell, name, {pin: [bits]})
        self.assigns = []     # (left bits, right bits)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(char * per_digit if char in "xz?" else format(int(char, 16), f"0{per_digit}b")
                       for char in digits)
    size = int(width) if width else len(bits)
    bits = bits[-size:].rjust(size, "0")
    return [f"const{char}" for char in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"netlist syntax: '{expected}' expected, found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def name(self, token):
        return token.rstrip() if token.startswith("\\") else token

    def expression(self, module):
        """The bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            return self.concatenation(module)
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def concatenation(self, module):
        bits = self.expression(module)
        while self.peek() == ",":
            self.take(",")
            bits += self.expression(module)
        self.take("}")
        return bits

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.name(self.take())
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(self.name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                cell = self.name(token)
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() != ".":
                        raise CannotRun(f"instance {name} of {cell} connects by position")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlist(path, top):
    with open(path) as stream:
        parser = Parser(tokens_of(stream.read()))
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token == "module":
            module = parser.module()
            modules[module.name] = module
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")
    return modules[top], modules


# CELL MODELS
def cell_pins(paths):
    """Pin directions and kind of every cell in the kit's models."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, flags=re.S | re.M):
            name, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]+);", body, flags=re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            cells[name] = {
                "pins": directions,
                "flop": "ihp_dff" in body,
                "latch": "ihp_latch" in body and "GCLK" not in directions,
                "gate": "GCLK" in directions,
            }
    return cells


# CONNECTIVITY
class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"assign of {len(right)} bits to {len(left)}: {left[0]}")
            for target, source in zip(left, right):
                self.join(target, source)
        self.loads = defaultdict(list)
        self.driver = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            if cell not in cells:
                raise CannotRun(f"no model for cell {cell} of instance {name}")
            self.instances[name] = (cell, pins)
            for pin, bits in pins.items():
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    raise CannotRun(f"{cell} has no pin {pin} (instance {name})")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port in module.ports:
            for bit in self.port_bits(port):
                net = self.find(bit)
                if module.directions.get(port) == "output":
                    self.loads[net].append(("port", bit))
                else:
                    self.driver[net] = ("port", bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay the root, so a tied net reads as a constant.
            if first.startswith("const"):
                first, second = second, first
            self.parent[first] = second

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin) or []
        return self.find(bits[0]) if len(bits) == 1 else None

    def kind(self, instance):
        return self.cells[self.instances[instance][0]]

    def passing(self, instance):
        """Input and output pin and inversion of a buffer, inverter or lockup latch, else None."""
        cell, pins = self.instances[instance]
        model = self.cells[cell]
        if model["latch"] and "D" in pins and "Q" in pins:
            return "D", "Q", False
        if model["flop"] or model["gate"]:
            return None
        inputs = [pin for pin, kind in model["pins"].items() if kind == "input"]
        outputs = [pin for pin, kind in model["pins"].items() if kind == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0], "_inv_" in cell
        return None

    def scan_ends(self, net, inverted=False, seen=None):
        """Scan-data pins and output ports that a net reaches through buffers, with their inversion."""
        seen = set() if seen is None else seen
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            if pin == "SCD" and self.kind(instance)["flop"]:
                found.append((instance, pin, inverted))
                continue
            passing = self.passing(instance)
            if passing and pin == passing[0] and instance not in seen:
                seen.add(instance)
                output = self.pin_net(instance, passing[1])
                if output:
                    found += self.scan_ends(output, inverted ^ passing[2], seen)
        return found

    def source(self, net, through_gates):
        """The port behind a net, through buffers and inverters (and clock gates if asked)."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return net if net.startswith("const") else None
            instance, pin = driver
            if instance == "port":
                return pin
            if through_gates and self.kind(instance)["gate"]:
                net = self.pin_net(instance, "CLK")
                continue
            passing = self.passing(instance)
            if not passing or self.kind(instance)["latch"]:
                return None
            net = self.pin_net(instance, passing[0])
        return None


# CHAINS
def trace_chains(design, problems):
    scan_flops = {name for name, (cell, pins) in design.instances.items()
                  if design.cells[cell]["flop"] and "SCD" in pins}
    plain_flops = sorted(name for name, (cell, pins) in design.instances.items()
                         if design.cells[cell]["flop"] and "SCD" not in pins)
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}")

    chains = {}
    placed = set()
    for index, clock in CHAIN_CLOCKS.items():
        members, inverted = [], False
        net = design.find(f"scan_in[{index}]")
        ended = None
        while True:
            ends = design.scan_ends(net, inverted)
            where = members[-1] if members else f"scan_in[{index}]"
            if len(ends) > 1:
                problems.append(f"chain {index} forks after {where} into "
                                + ", ".join(end[0] if end[0] != "port" else end[1] for end in ends[:3]))
                break
            if not ends:
                problems.append(f"chain {index} is broken after {where}: it reaches no scan-data pin "
                                f"and no scan_out (position {len(members)})")
                break
            instance, pin, inverted = ends[0]
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                    break
                ended = inverted
                break
            if instance in placed:
                problems.append(f"chain {index} meets {instance} a second time (position {len(members)})")
                break
            placed.add(instance)
            members.append(instance)
            output = design.pin_net(instance, "Q")
            if output is None or not design.loads.get(output):
                output, inverted = design.pin_net(instance, "Q_N"), not inverted
            if output is None:
                problems.append(f"chain {index}: {instance} drives nothing")
                break
            net = output

        domains = defaultdict(list)
        for member in members:
            domains[design.source(design.pin_net(member, "CLK"), True) or "unknown"].append(member)
            enable = design.source(design.pin_net(member, "SCE"), False)
            if enable != "scan_en":
                problems.append(f"chain {index}: SCE of {member} comes from {enable}, not scan_en")
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clocks: "
                            + ", ".join(f"{len(flops)} on {name} (first {flops[0]})"
                                        for name, flops in sorted(domains.items())))
        elif members and clock not in domains:
            problems.append(f"chain {index} is on {next(iter(domains))}, not {clock}")
        chains[index] = {"members": members, "inverted": ended, "complete": ended is not None,
                         "domains": {name: len(flops) for name, flops in domains.items()}}

    left_out = sorted(scan_flops - placed)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, for example {left_out[0]}")
    return chains


def check_gates(design, problems):
    for name, (cell, pins) in design.instances.items():
        if design.cells[cell]["gate"] and "SCE" in pins:
            enable = design.source(design.pin_net(name, "SCE"), False)
            if enable != "scan_en":
                problems.append(f"clock gate {name}: SCE comes from {enable}, not scan_en")


# SHIFT SIMULATION
def stimulus_for(length, cycles):
    """The pattern over the chain and beyond, then a walking one, then zeros."""
    repeats = -(-(length + len(PATTERN)) // len(PATTERN))
    bits = PATTERN * repeats + "1"
    return (bits + "0" * cycles)[:cycles], len(bits) - 1


def simulate(design_path, chains, work, timeout, problems):
    longest = max((len(chain["members"]) for chain in chains.values()), default=0)
    cycles = 2 * longest + 3 * len(PATTERN) + 8
    streams, ones = {}, {}
    for index in CHAIN_CLOCKS:
        streams[index], ones[index] = stimulus_for(len(chains[index]["members"]), cycles)
    stimulus = os.path.join(work, "stimulus.txt")
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(streams[index][cycle] for index in reversed(range(8))) + "\n")

    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
               TESTBENCH, os.path.abspath(design_path)] + kit_models(work, True)
    code, lines = run(command, os.path.join(work, "compile.log"), timeout)
    if code != 0:
        print("\n".join(lines[-30:]))
        raise CannotRun(f"iverilog exited {code}")
    response_file = os.path.join(work, "response.txt")
    command = ["vvp", "-n", image, f"+stimulus={stimulus}", f"+response={response_file}",
               f"+cycles={cycles}"]
    code, lines = run(command, os.path.join(work, "simulate.log"), timeout)
    if code != 0 or not any(line.startswith("DONE") for line in lines):
        print("\n".join(lines[-20:]))
        raise CannotRun(f"vvp exited {code} without finishing")
    with open(response_file) as stream:
        response = [line.strip() for line in stream if line.strip()]
    if len(response) != cycles:
        raise CannotRun(f"{len(response)} responses for {cycles} cycles")

    for index, chain in chains.items():
        out = "".join(word[7 - index] for word in response)
        sent = streams[index]
        length = len(chain["members"])
        if chain["inverted"]:
            out = out.translate(str.maketrans("01", "10"))
        shifted = [delay for delay in range(cycles // 2)
                   if out[delay:] == sent[:cycles - delay]]
        walking = out.rfind("1")
        if chain["complete"] and shifted == [length]:
            chain["shift"] = f"shifts in {length} cycles, walking one out after {walking - ones[index]}"
            continue
        seen = f"shifts in {shifted[0]} cycles" if shifted else "no delay reproduces the pattern"
        first_x = out.find("x", length)
        if first_x >= 0:
            seen += f", unknown at scan_out from cycle {first_x}"
        chain["shift"] = seen
        expected = f"{length} traced" if chain["complete"] else "the chain is broken"
        problems.append(f"chain {index}: {seen} ({expected})")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift patterns through them.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="louth_beq")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "verif", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        os.makedirs(args.work, exist_ok=True)
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"{args.netlist} is missing")
        kit = kit_folder()
        models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
        sram = os.path.join(kit, "sg13g2_sram", "verilog")
        models += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_1P_")]
        module, modules = read_netlist(args.netlist, args.top)
        deeper = [cell for cell, _, _ in module.instances if cell in modules]
        if deeper:
            raise CannotRun(f"the netlist is hierarchical ({deeper[0]}); give a flat one")
        design = Design(module, cell_pins(models))
        print(f"netlist: {len(module.instances)} instances, read in {time.monotonic() - started:.1f} s")

        chains = trace_chains(design, problems)
        check_gates(design, problems)
        for index, chain in chains.items():
            state = "complete" if chain["complete"] else "broken"
            clocks = ", ".join(f"{name} {count}" for name, count in sorted(chain["domains"].items()))
            polarity = ", inverting" if chain["inverted"] else ""
            print(f"chain {index}: {len(chain['members'])} flops, {state}, clocks: {clocks or 'none'}{polarity}")

        traced = time.monotonic()
        simulate(args.netlist, chains, args.work, args.timeout, problems)
        for index, chain in chains.items():
            print(f"chain {index}: {chain['shift']}")
        print(f"trace {traced - started:.1f} s, simulation {time.monotonic() - traced:.1f} s")
    except CannotRun as error:
        for problem in problems:
            print(f"problem: {problem}")
        print(f"SCAN ERROR: {error}")
        sys.exit(2)

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} problems")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
