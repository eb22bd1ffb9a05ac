# =============================================================================
# netsim.py
# Netlist reader, kit models and Icarus runs
# =============================================================================

import os
import re
import shutil
import subprocess
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][\w$]*"
    r"|\d+"
    r"|\S",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "supply0", "supply1", "logic")
BEHAVIOUR = ("always", "initial", "specify", "function", "task", "generate", "parameter")

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL")
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)
CLOCK_TO_OUTPUT = "0.01"

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_MODELS = os.path.join(HERE, "fakeram_models.v")


class NetlistError(Exception):
    pass


class CheckError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

class Port:
    def __init__(self, name, direction, bounds):
        self.name = name
        self.direction = direction
        self.bounds = bounds

    @property
    def width(self):
        if self.bounds is None:
            return 1
        return abs(self.bounds[0] - self.bounds[1]) + 1

    def bits(self):
        return expand(self.name, self.bounds)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].strip().replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "d" and digits.isdigit():
        bits = list(format(int(digits), "b"))
    else:
        raise NetlistError(f"constant {token} is not read")
    bits = ["z" if bit == "?" else bit for bit in bits]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([pad] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"^[A-Za-z_][\w$]*$", token):
            raise NetlistError(f"{self.path}: expected a name but found '{token}' at token {self.position - 1}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{":
                raise NetlistError(f"{self.path}: replication is not read")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return expand(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return expand(name, module.vectors.get(name))

    def declaration(self, module, direction):
        while self.peek() in NET_KINDS:
            self.take()
        bounds = self.bounds()
        while True:
            name = self.name()
            if direction:
                module.ports[name] = Port(name, direction, bounds)
                if name not in module.port_order:
                    module.port_order.append(name)
            if bounds is not None:
                module.vectors[name] = bounds
            if self.peek() == "=":
                self.take("=")
                module.assigns.append((expand(name, bounds), self.expression(module)))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def header(self, module):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters of {module.name} are not read")
        if self.peek() != "(":
            self.take(";")
            return
        self.take("(")
        direction, bounds = None, None
        while self.peek() != ")":
            if self.peek() in DIRECTIONS:
                direction = self.take()
                while self.peek() in NET_KINDS:
                    self.take()
                bounds = self.bounds()
            name = self.name()
            module.port_order.append(name)
            if direction:
                module.ports[name] = Port(name, direction, bounds)
                if bounds is not None:
                    module.vectors[name] = bounds
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on a {cell} instance are not read")
        while True:
            name = self.name()
            if self.peek() == "[":
                raise NetlistError(f"{self.path}: instance array {name} is not read")
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise NetlistError(f"{self.path}: {name} has connections by position")
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append(Instance(cell, name, pins))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.header(module)
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in BEHAVIOUR:
                raise NetlistError(f"{self.path}: '{token}' in {module.name}, which is not a gate netlist")
            if token in DIRECTIONS:
                self.declaration(module, self.take())
            elif token in NET_KINDS:
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "`":
                raise NetlistError(f"{self.path}: compiler directive in {module.name}")
            else:
                self.instance(module, self.name())


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    with open(path) as source:
        parser = Parser(source.read(), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "`":
            raise NetlistError(f"{path}: compiler directives are not read")
        module = parser.module()
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    for instance in module.instances:
        if instance.cell in modules:
            raise NetlistError(f"{path}: {top} instantiates module {instance.cell}; only flat netlists are read")
    for name in module.port_order:
        if name not in module.ports:
            raise NetlistError(f"{path}: port {name} of {top} has no direction")
    for left, right in module.assigns:
        if len(left) != len(right):
            raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
    return module


# =============================================================================
# Connectivity
# =============================================================================

class Connectivity:
    def __init__(self, module, cell_pins):
        self.module = module
        self.drivers = {}
        missing = sorted({instance.cell for instance in module.instances if instance.cell not in cell_pins})
        if missing:
            raise NetlistError(f"no model for the cells {', '.join(missing)}")
        for port in module.ports.values():
            if port.direction == "input":
                for bit in port.bits():
                    self.drivers.setdefault(bit, []).append(("port", bit, None))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers.setdefault(target, []).append(("assign", source, None))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = cell_pins[instance.cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append(("cell", instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            return drivers[0]
        if not drivers:
            return ("none", None, None)
        return ("many", len(drivers), None)


def pin_net(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


# =============================================================================
# Cell models
# =============================================================================

def read_cell_pins(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", found.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = declaration.group(1)
            cells[found.group(1)] = pins
    return cells


def kit_models(flow_home, out_dir):
    source_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for name in KIT_FILES:
        source_path = os.path.join(source_dir, name)
        if not os.path.isfile(source_path):
            raise CheckError(f"kit model {source_path} is missing")
        with open(source_path) as source:
            text = source.read()

        # Every flop and latch output gets 10 ps. The kit's have no
        # clock-to-output delay and would race the zero-delay clock tree.
        if name.startswith("asap7sc7p5t_SEQ"):
            modules = re.findall(r"^module\s+(\w+)", text, re.M)
            storage = [module for module in modules if not module.startswith("ICG")]
            text, count = STORAGE_OUTPUT.subn(rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", text)
            if count != len(storage):
                raise CheckError(f"{name}: {count} storage outputs delayed, {len(storage)} expected")

        stem = os.path.splitext(name)[0]
        for flavour in FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(out_dir, f"{stem}_{flavour}.v")
            with open(path, "w") as copy:
                copy.write(renamed)
            paths.append(path)
    return paths


# =============================================================================
# Bench sources
# =============================================================================

def write_ports(path, module, writer, values=None):
    values = values or {}
    inputs = [module.ports[name] for name in module.port_order if module.ports[name].direction == "input"]
    outputs = [module.ports[name] for name in module.port_order if module.ports[name].direction != "input"]

    def declared(kind, port):
        bounds = f"[{port.bounds[0]}:{port.bounds[1]}]" if port.bounds else ""
        return f"  {kind:4} {bounds:9} {port.name};"

    lines = [f"// Written by {writer} from the port list of {module.name}", ""]
    lines += [declared("reg", port) for port in inputs]
    lines += [declared("wire", port) for port in outputs]
    lines += ["", f"  {module.name} dut ("]
    names = [port.name for port in inputs + outputs]
    width = max(len(name) for name in names)
    lines += [f"    .{name:{width}} ({name})," for name in names]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", "", "  task idle_inputs;", "    begin"]
    lines += [f"      {port.name} = {values.get(port.name, 0)};" for port in inputs]
    lines += ["    end", "  endtask", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# =============================================================================
# Icarus
# =============================================================================

def icarus_version():
    if shutil.which("iverilog") is None:
        return "not found"
    result = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.stdout.splitlines()[0] if result.stdout else "unknown"


def icarus(top, sources, libraries, include_dir, out_dir, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the PATH")
    image = os.path.join(out_dir, f"{top}.vvp")
    command = ["iverilog", "-g2005", "-s", top, "-o", image, f"-I{include_dir}"] + sources
    for library in libraries:
        command += ["-l", library]

    start = time.monotonic()
    result = run(command, os.path.join(out_dir, "compile.log"), timeout)
    compiled = time.monotonic() - start
    if result is None:
        raise CheckError(f"iverilog timed out after {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"iverilog failed with exit code {result.returncode}, see {out_dir}/compile.log")

    # Icarus 12 leaves the kit's delayed timing-check signals undriven, and
    # every flop then stays X.
    if "will not be driven" in result.stdout:
        raise CheckError(f"this iverilog leaves the kit's delayed signals undriven, see {out_dir}/compile.log")

    start = time.monotonic()
    result = run(["vvp", "-n", image], os.path.join(out_dir, "simulate.log"), timeout)
    simulated = time.monotonic() - start
    if result is None:
        raise CheckError(f"vvp timed out after {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"vvp failed with exit code {result.returncode}, see {out_dir}/simulate.log")
    return result.stdout.splitlines(), compiled, simulated


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n\n")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {timeout} s\n")
            return None
        log.write(result.stdout)
    return result


def parse_lines(lines, prefix, patterns):
    rows = {kind: [] for kind in patterns}
    done = False
    for line in lines:
        if not line.startswith(prefix + ":"):
            continue
        body = line[len(prefix) + 1:].strip()
        if body == "done":
            done = True
            continue
        for kind, pattern in patterns.items():
            found = re.fullmatch(pattern, body)
            if found:
                rows[kind].append(found.groupdict())
                break
        else:
            raise CheckError(f"unparsed bench line: {line}")
    if not done:
        raise CheckError("the bench did not finish")
    return rows
