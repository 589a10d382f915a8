import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 12
FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


# NETLIST READER
# Structural Verilog as OpenROAD and Yosys write it: declarations, assigns and instances with named
# pin connections. Nets are reduced to single bits, each named "net" or "net[index]".
def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text_bits = digits
    else:
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base]) if not re.search("[xXzZ?]", digits) else 0
        text_bits = format(number, "b")
    text_bits = text_bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text_bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.items[self.position + 1][1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def declaration(self, module, keyword):
        bounds = None
        names = []
        while True:
            value = self.take()
            if value == ";":
                break
            if value in ("wire", "reg", "logic", "signed", ","):
                continue
            if value == "[":
                msb = self.number()
                self.take(":")
                lsb = self.number()
                self.take("]")
                bounds = (msb, lsb)
                continue
            names.append(value)
        for name in names:
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_statement()
            while True:
                kind, value = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                    self.take()
                    self.declaration(module, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                else:
                    self.instance(module, self.take())
            module.ports = [name for name in module.direction]
            found[module.name] = module
        return found


# FLATTENING
# Assigns and ports of netlist modules merge nets into one class. Cells of the kit stay as leaves.
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        if first.startswith("1'b") or second.startswith("1'b"):
            return
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, path):
        prefix = f"{path}/" if path else ""
        for left, right in module.assigns:
            if len(left) != len(right):
                sys.exit(f"assign width differs in {module.name}")
            for target, source in zip(left, right):
                nets.join(prefix + target, source if source.startswith("1'b") else prefix + source)
        for cell, name, pins in module.instances:
            connected = {pin: [bit if bit.startswith("1'b") else prefix + bit for bit in bits]
                         for pin, bits in pins.items()}
            if cell in modules:
                child = modules[cell]
                child_path = prefix + name
                for pin, bits in connected.items():
                    inner = [f"{child_path}/{bit}" for bit in child.bits(pin)]
                    if len(inner) != len(bits):
                        sys.exit(f"{child_path}: pin {pin} has {len(inner)} bits, connection {len(bits)}")
                    for inside, outside in zip(inner, bits):
                        nets.join(inside, outside)
                walk(child, child_path)
            else:
                cells.append((cell, prefix + name, {pin: bits[0] for pin, bits in connected.items() if len(bits) == 1}))

    walk(modules[top], "")
    return nets, cells


# CHAIN TRACE
# From each scan input the chain is followed through buffers and inverters to the one SI pin or scan
# output that it reaches. Every SDFH stores its input inverted, so the polarity flips at each flop.
def trace(modules, top):
    nets, cells = flatten(modules, top)
    loads = {}
    output_of = {}
    flops = []
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if not net.startswith("1'b"):
                loads.setdefault(nets.find(net), []).append((cell, name, pin))
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
            output_of[name] = (nets.find(pins["Y"]), bool(INVERTER.match(cell)))
        if FLOP.match(cell):
            flops.append(name)
    outputs = {nets.find(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(CHAINS)}
    enable = nets.find("scan_en")
    enable_nets = {enable}
    frontier = [enable]
    while frontier:
        net = frontier.pop()
        for cell, name, pin in loads.get(net, []):
            if pin == "A" and name in output_of and not output_of[name][1] and output_of[name][0] not in enable_nets:
                enable_nets.add(output_of[name][0])
                frontier.append(output_of[name][0])
    flop_pins = {name: pins for cell, name, pins in cells if FLOP.match(cell)}
    enabled = {name for name in flops if nets.find(flop_pins[name].get("SE", "1'b0")) in enable_nets}

    chains = []
    used = set()
    for index in range(CHAINS):
        net = nets.find(f"scan_in[{index}]")
        inverted = False
        order = []
        while True:
            sinks = []
            frontier = [(net, inverted)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    sinks.append(("port", outputs[current], parity))
                for cell, name, pin in loads.get(current, []):
                    if pin == "SI" and FLOP.match(cell):
                        sinks.append(("flop", name, parity))
                    elif pin == "A" and name in output_of:
                        following, inverts = output_of[name]
                        frontier.append((following, parity ^ inverts))
            if len(sinks) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                found = ", ".join(sink[1] for sink in sinks) or "nothing"
                return None, f"chain {index}: after {where} the chain reaches {found}"
            kind, name, parity = sinks[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return None, f"chain {index}: ends at {name}"
                chains.append((order, parity))
                break
            if name in used:
                return None, f"chain {index}: {name} is reached twice"
            used.add(name)
            if name not in enabled:
                return None, f"chain {index}: SE of {name} is not driven by scan_en"
            if "QN" not in flop_pins[name]:
                return None, f"chain {index}: QN of {name} is open"
            order.append(name)
            net = nets.find(flop_pins[name]["QN"])
            inverted = not parity
    summary = f"{len(flops)} scan flops, {len(enabled)} on scan_en, {len(used)} in chains"
    if enabled - used:
        return None, f"{summary}, {len(enabled - used)} flops on scan_en in no chain ({sorted(enabled - used)[0]})"
    return chains, summary


# NETLISTS
def netlist_of(path, out, threads):
    if not os.path.exists(path):
        sys.exit(f"SCAN FAIL no {path}")
    if not path.endswith(".odb"):
        return path
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    base = f"{folder}_{os.path.splitext(os.path.basename(path))[0]}"
    verilog = os.path.join(out, f"{base}.v")
    script = os.path.join(out, f"{base}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {path}\nwrite_verilog {verilog}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)
    return verilog


def cell_models(out):
    # Only RVT models ship with the platform. The LVT and SLVT copies differ in the module names alone.
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    originals = sorted(os.path.join(library, name) for name in os.listdir(library)
                       if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    originals.append(os.path.join(library, "empty.v"))
    text = "".join(open(name).read() for name in originals)
    files = list(originals)
    for flavour in ("L", "SL"):
        copy = os.path.join(out, f"asap7_{flavour}.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"^(module \w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text, flags=re.M))
        files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ppm_fold", "ppm_sync"])
    parser.add_argument("--netlist", action="append", required=True, help="database (.odb) or netlist (.v)")
    parser.add_argument("--out", default="build/verify/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the shift simulation")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    out = os.path.join(arguments.out, arguments.level)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    # TRACE
    netlists = [netlist_of(path, out, arguments.threads) for path in arguments.netlist]
    modules = {}
    for path in netlists:
        modules.update(Parser(open(path).read()).modules())
    if arguments.level not in modules:
        sys.exit(f"SCAN FAIL no module {arguments.level} in {' '.join(netlists)}")
    chains, summary = trace(modules, arguments.level)
    if chains is None:
        print(f"SCAN FAIL {summary}")
        sys.exit(1)
    print(f"{arguments.level}: {summary}")
    expected = os.path.join(out, "chains.txt")
    with open(expected, "w") as handle:
        for index, (order, inverted) in enumerate(chains):
            parts = {}
            for name in order:
                head = name.split("/")[0] if "/" in name else "top"
                parts[head] = parts.get(head, 0) + 1
            split = ", ".join(f"{head} {count}" for head, count in parts.items()) if len(parts) > 1 else ""
            polarity = "inverting" if inverted else "non-inverting"
            print(f"chain {index}: {len(order)} flops, {polarity}" + (f" ({split})" if split else ""))
            handle.write(f"{len(order)} {int(inverted)}\n")
    print(f"traced in {time.time() - started:.1f} s")
    if arguments.trace_only:
        return

    # SHIFT SIMULATION
    started = time.time()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    models = [os.path.join(root, "tb/models", name) for name in sorted(os.listdir(os.path.join(root, "tb/models")))
              if name.startswith("fakeram")]
    program = os.path.join(out, "scan_shift_tb.vvp")
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", f"-DSCAN_TOP={arguments.level}", "-s", "scan_shift_tb", "-o", program,
               *cell_models(out), *models, *netlists, os.path.join(root, "tb/scan_shift_tb.sv")]
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"SCAN FAIL compile (Icarus), log in {compile_log}")
            sys.exit(1)
    try:
        run = subprocess.run(["vvp", "-n", program, f"+chains={expected}"], capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL simulation stopped after {arguments.timeout} s")
        sys.exit(1)
    with open(os.path.join(out, "shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout.strip())
    print(f"simulated in {time.time() - started:.1f} s")
    if run.returncode != 0 or "SCAN PASS" not in run.stdout or "SCAN FAIL" in run.stdout:
        if "SCAN FAIL" not in run.stdout:
            print(f"SCAN FAIL simulation exit {run.returncode}")
        sys.exit(1)


if __name__ == "__main__":
    main()
