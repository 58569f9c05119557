#!/usr/bin/env python3
"""Lists the registers of ghaghara whose gated next state differs between two synthesised netlists.

Registers are matched by name, because synthesis renames gates and nets, and each register's gated next state
(ENA ? D : Q) is compared as a function, because the patched synthesis groups some unchanged registers under other
clock gates. Memory inputs and output ports must not change at all.
"""

import argparse
import gzip
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
MACROS = ("fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64")
CLOCKS = ("clk", "pclk")


def fail(message):
    print(f"eco1_diff: {message}")
    print("FAIL")
    sys.exit(1)


# cell functions

def liberty_files(platform):
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
    return [path for path in files if "FAKE" not in path.name]


def read_functions(paths):
    """Output pins and their functions of every combinational cell, as {cell: {pin: function}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells.setdefault(cell, {})
                    continue
                found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    cells[cell][pin] = found.group(1)
    return cells


def compile_function(text):
    """A liberty function as a Python expression on integers, with its input pins."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for pin in pins:
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return compile(expression, text, "eval"), pins


# netlist

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-F_xz]+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+|[{}(),;.=:\[\]]")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = {}
        self.outputs = {}
        self.buses = {}
        self.alias = {}
        self.cells = []
        text = pathlib.Path(path).read_text()
        body = re.search(r"\bmodule\s+ghaghara\b(.*?)\bendmodule\b", text, re.S)
        if body is None:
            fail(f"{path}: no module ghaghara")
        for statement in self._statements(body.group(1)):
            self._take(statement)

    @staticmethod
    def _statements(text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def _bits(self, tokens):
        """Net names of one expression, most significant first."""
        bits = []
        for token in tokens:
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                bits += constant_bits(token)
            elif net_name(token) in self.buses:
                bits += self.buses[net_name(token)]
            else:
                bits.append(net_name(token))
        return bits

    def _take(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "wire"):
            rest = tokens[1:]
            high = low = None
            if rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = net_name(token)
                names = [name]
                if high is not None:
                    step = -1 if high >= low else 1
                    names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    self.buses[name] = names
                if head == "input":
                    self.inputs[name] = names
                if head == "output":
                    self.outputs[name] = names
            return
        if head == "(":
            return
        if head == "assign":
            split = tokens.index("=")
            left = self._bits(tokens[1:split])
            right = self._bits(tokens[split + 1:])
            if len(left) != len(right):
                fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        kind, name = head, net_name(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self._bits(tokens[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.cells.append((kind, name, pins))


# next-state functions

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def pattern(name):
    """The same random word for a name in both netlists."""
    words = []
    seed = name.encode()
    for block in range(PATTERNS // 512):
        words.append(hashlib.blake2b(seed + bytes([block]), digest_size=64).digest())
    return int.from_bytes(b"".join(words), "little") & MASK


class Design:
    """Drivers of every net of one netlist, with values over the random patterns and shapes shared by both."""

    def __init__(self, netlist, functions, shapes):
        self.netlist = netlist
        self.functions = functions
        self.shapes = shapes
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.endpoints = {}
        self.value_memo = {}
        self.shape_memo = {}
        for port, bits in netlist.inputs.items():
            for bit in bits:
                self.driver[bit] = ("var", f"port:{bit}")
        for kind, name, pins in netlist.cells:
            self._cell(kind, name, pins)
        for port, bits in netlist.outputs.items():
            for bit in bits:
                self.endpoints[f"port {bit}"] = bit

    def _cell(self, kind, name, pins):
        single = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
        if kind.startswith("DFF"):
            register = register_name(name)
            if register in self.registers:
                fail(f"{self.netlist.path}: register {register} twice")
            self.driver[single["QN"]] = ("not", ("var", f"reg:{register}"))
            self.registers[register] = single
            return
        if kind.startswith("ICG"):
            self.gates[single["GCLK"]] = (single["CLK"], single["ENA"])
            return
        if kind in MACROS:
            for pin, bits in pins.items():
                if pin.endswith("_out"):
                    for offset, bit in enumerate(bits):
                        self.driver[bit] = ("var", f"mem:{name}.{pin}[{len(bits) - 1 - offset}]")
                elif pin not in ("clk", "wclk", "rclk"):
                    for offset, bit in enumerate(bits):
                        self.endpoints[f"memory {name}.{pin}[{len(bits) - 1 - offset}]"] = bit
            return
        outputs = self.functions.get(kind)
        if not outputs:
            fail(f"{self.netlist.path}: cell {kind} ({name}) has no function in the libraries")
        for pin, text in outputs.items():
            if pin in single:
                self.driver[single[pin]] = ("cell", text, single)

    def resolve(self, net):
        while net in self.netlist.alias:
            net = self.netlist.alias[net]
        return net

    def clock(self, net):
        """Root clock and the enable nets on the way to a register's clock pin."""
        enables = []
        net = self.resolve(net)
        while net in self.gates:
            net, enable = self.gates[net]
            enables.append(enable)
            net = self.resolve(net)
        if net not in CLOCKS:
            fail(f"{self.netlist.path}: clock pin reaches {net}, not a clock port")
        return net, enables

    def _walk(self, net, visit):
        """Evaluates a net's cone in topological order without recursion."""
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in visit.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current.startswith("const:"):
                source = ("const", int(current[6:]))
            if source is None:
                fail(f"{self.netlist.path}: net {current} has no driver")
            missing = []
            if source[0] == "cell":
                inputs = [self.resolve(source[2][pin]) for pin in compiled(source[1])[1]]
                missing = [net for net in inputs if net not in visit.memo]
            if missing:
                stack.extend(missing)
                continue
            visit.memo[current] = visit.make(source)
            stack.pop()
        return visit.memo[self.resolve(net)]

    def value(self, net):
        return self._walk(net, Values(self))

    def shape(self, net):
        return self._walk(net, Shapes(self))

    def next_state(self, register):
        pins = self.registers[register]
        root, enables = self.clock(pins["CLK"])
        data = pins["D"]
        extra = tuple(pins[pin] for pin in ("RESETN", "SETN") if pin in pins)
        return root, enables, data, extra


class Values:
    def __init__(self, design):
        self.design = design
        self.memo = design.value_memo

    def make(self, source):
        if source[0] == "const":
            return MASK if source[1] else 0
        if source[0] == "var":
            return pattern(source[1])
        if source[0] == "not":
            return MASK ^ pattern(source[1][1])
        text, pins = source[1], source[2]
        code, names = compiled(text)
        values = {pin: self.memo[self.design.resolve(pins[pin])] for pin in names}
        return eval(code, {}, {"v": values}) & MASK


class Shapes:
    def __init__(self, design):
        self.design = design
        self.memo = design.shape_memo

    def make(self, source):
        if source[0] == "cell":
            text, pins = source[1], source[2]
            _, names = compiled(text)
            key = (text, tuple(self.memo[self.design.resolve(pins[pin])] for pin in names))
        else:
            key = source
        return self.design.shapes.setdefault(key, len(self.design.shapes))


COMPILED = {}


def compiled(text):
    if text not in COMPILED:
        COMPILED[text] = compile_function(text)
    return COMPILED[text]


def gated(design, register):
    root, enables, data, extra = design.next_state(register)
    value = design.value(data)
    state = pattern(f"reg:{register}")
    enable = MASK
    for net in enables:
        enable &= design.value(net)
    value = (enable & value) | (~enable & state & MASK)
    shape = (root, tuple(design.shape(n) for n in enables), design.shape(data), tuple(design.shape(n) for n in extra))
    signature = (root, value, tuple(design.value(n) for n in extra))
    return signature, shape


# proof of the cones that differ in shape but agree on every pattern

class Model:
    """One netlist's heads as a BLIF model whose inputs are named by the shared table of variables."""

    def __init__(self, design, variables):
        self.design = design
        self.variables = variables
        self.names = {}
        self.seen = set()
        self.lines = []
        self.outputs = []

    def node(self, net):
        return self.names.setdefault(net, f"n{len(self.names)}")

    def variable(self, name):
        return self.variables.setdefault(name, f"i{len(self.variables)}")

    def cone(self, net):
        stack = [self.design.resolve(net)]
        while stack:
            current = stack.pop()
            if current in self.seen:
                continue
            self.seen.add(current)
            if current.startswith("const:"):
                self.lines.append(f".names {self.node(current)}" + ("\n1" if current.endswith("1") else ""))
                continue
            source = self.design.driver[current]
            if source[0] == "var":
                self.lines.append(f".names {self.variable(source[1])} {self.node(current)}\n1 1")
            elif source[0] == "not":
                self.lines.append(f".names {self.variable(source[1][1])} {self.node(current)}\n0 1")
            else:
                code, pins = compiled(source[1])
                nets = [self.design.resolve(source[2][pin]) for pin in pins]
                stack.extend(nets)
                rows = []
                for minterm in range(1 << len(pins)):
                    values = {pin: -((minterm >> i) & 1) for i, pin in enumerate(pins)}
                    if eval(code, {}, {"v": values}) & 1:
                        rows.append("".join(str((minterm >> i) & 1) for i in range(len(pins))) + " 1")
                inputs = " ".join(self.node(n) for n in nets)
                self.lines.append(f".names {inputs} {self.node(current)}\n" + "\n".join(rows))

    def net(self, label, net):
        self.cone(net)
        self.lines.append(f".names {self.node(self.design.resolve(net))} {label}\n1 1")
        self.outputs.append(label)

    def gated(self, label, register):
        _, enables, data, extra = self.design.next_state(register)
        for net in [data, *enables, *extra]:
            self.cone(net)
        state = self.variable(f"reg:{register}")
        enable = " ".join(self.node(self.design.resolve(n)) for n in enables)
        ones = "1" * len(enables)
        rows = [f"{ones}1- 1"] + [f"{'-' * i}0{'-' * (len(enables) - i - 1)}-1 1" for i in range(len(enables))]
        if not enables:
            rows = ["1- 1"]
        self.lines.append(f".names {enable} {self.node(self.design.resolve(data))} {state} {label}".replace("  ", " ")
                          + "\n" + "\n".join(rows))
        self.outputs.append(label)
        for offset, net in enumerate(extra):
            self.net(f"{label}_x{offset}", net)

    def write(self, path, inputs):
        path.write_text("\n".join([".model cones", wrap(".inputs", inputs), wrap(".outputs", self.outputs),
                                   *self.lines, ".end"]) + "\n")


def wrap(keyword, names):
    """A BLIF list in lines of ten names, since ABC's reader takes long lines in pieces."""
    rows = [" ".join(names[start:start + 10]) for start in range(0, len(names), 10)]
    return keyword + " " + " \\\n  ".join(rows)


def prove(frozen, patched, registers, endpoints, work):
    """Labels of the registers and endpoints whose functions differ, each output of the miter decided by SAT."""
    if not registers and not endpoints:
        return set()
    abc = shutil.which("yosys-abc") or shutil.which("abc")
    if abc is None:
        fail("yosys-abc not found on PATH")
    variables = {}
    models = [Model(frozen, variables), Model(patched, variables)]
    # ABC orders the miter's outputs by name, so the labels sort as they are written
    labels = {}
    for register in registers:
        label = f"o{len(labels):06d}"
        for model in models:
            model.gated(label, register)
        labels[label] = register
    for endpoint in endpoints:
        label = f"o{len(labels):06d}"
        models[0].net(label, frozen.endpoints[endpoint])
        models[1].net(label, patched.endpoints[endpoint])
        labels[label] = endpoint
    inputs = sorted(variables.values(), key=lambda name: int(name[1:]))
    paths = [work / "frozen_cones.blif", work / "patched_cones.blif"]
    for model, path in zip(models, paths):
        model.write(path, inputs)

    # every output of the miter that SAT proves constant 0 is replaced by 0, and the rest are told apart by counting
    # the calls that found a pattern and those that gave up
    result_path = work / "miter.blif"
    script = (f"miter -m {paths[0]} {paths[1]}; strash; &get; &sat -a -z -v -C 1000000; &put; "
              f"write_blif {result_path}")
    try:
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("ABC timed out after 3600 s")
    log = result.stdout + result.stderr
    (work / "sat.log").write_text(log)
    undecided = re.search(r"Undef calls\s+(\d+)", log)
    if result.returncode != 0 or undecided is None or not result_path.is_file():
        fail(f"ABC's SAT run did not finish, see {work / 'sat.log'}")
    if int(undecided.group(1)):
        fail(f"ABC's SAT run left {undecided.group(1)} outputs undecided, see {work / 'sat.log'}")

    outputs = []
    constant = set()
    lines = result_path.read_text().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines):
        if line.startswith(".outputs"):
            outputs = line.split()[1:]
        words = line.split()
        if len(words) == 2 and words[0] == ".names":
            following = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if following in ("0", "") or following.startswith("."):
                constant.add(words[1])
    order = models[0].outputs
    if len(outputs) != len(order) or order != sorted(order):
        fail(f"the miter has {len(outputs)} outputs for {len(order)} compared functions, or they are out of order")
    differing = set()
    for output, label in zip(outputs, order):
        if output not in constant:
            differing.add(labels[label.split("_x")[0]])
    return differing


# report

def ranges(names):
    """Bus bits collapsed into name[high:low] runs."""
    groups = {}
    plain = []
    for name in names:
        found = re.match(r"(.*)\[(\d+)\]$", name)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            plain.append(name)
    out = [(name, name) for name in plain]
    for base, bits in groups.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            label = f"{base}[{start}]" if start == previous else f"{base}[{previous}:{start}]"
            out.append((f"{base}[{start:05d}]", label))
            if bit is not None:
                start = previous = bit
    return [label for _, label in sorted(out)]


def expand(lines):
    names = set()
    for line in lines:
        line = line.strip()
        if not line:
            continue
        found = re.match(r"(.*)\[(\d+):(\d+)\]$", line)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            names |= {f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)}
        else:
            names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="netlist of the frozen RTL")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--expect", help="file of the registers that must differ, one name or name[high:low] a line")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", default="build/eco1/diff", help="work folder for the proof")
    args = parser.parse_args()

    for path in (args.frozen, args.patched) + ((args.expect,) if args.expect else ()):
        if not pathlib.Path(path).is_file():
            fail(f"missing file {path}")
    libraries = liberty_files(args.platform)
    if not libraries:
        fail(f"no liberty files under {args.platform}")
    functions = read_functions(libraries)

    shapes = {}
    frozen = Design(Netlist(args.frozen), functions, shapes)
    patched = Design(Netlist(args.patched), functions, shapes)

    only_frozen = sorted(set(frozen.registers) - set(patched.registers))
    only_patched = sorted(set(patched.registers) - set(frozen.registers))
    common = sorted(set(frozen.registers) & set(patched.registers))

    changed = []
    unproved = []
    same_shape = 0
    for register in common:
        signature_frozen, shape_frozen = gated(frozen, register)
        signature_patched, shape_patched = gated(patched, register)
        if shape_frozen == shape_patched:
            same_shape += 1
        elif signature_frozen != signature_patched:
            changed.append(register)
        else:
            unproved.append(register)

    endpoint_changes = []
    endpoint_unproved = []
    for label in sorted(set(frozen.endpoints) | set(patched.endpoints)):
        if label not in frozen.endpoints or label not in patched.endpoints:
            endpoint_changes.append(label)
            continue
        net_frozen, net_patched = frozen.endpoints[label], patched.endpoints[label]
        if frozen.shape(net_frozen) == patched.shape(net_patched):
            continue
        if frozen.value(net_frozen) != patched.value(net_patched):
            endpoint_changes.append(label)
        else:
            endpoint_unproved.append(label)

    work = pathlib.Path(args.out)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    differing = prove(frozen, patched, unproved, endpoint_unproved, work)
    changed = sorted(set(changed) | (differing & set(unproved)))
    endpoint_changes = sorted(set(endpoint_changes) | (differing & set(endpoint_unproved)))

    print(f"frozen {args.frozen}: {len(frozen.registers)} registers, {len(frozen.gates)} clock gates")
    print(f"patched {args.patched}: {len(patched.registers)} registers, {len(patched.gates)} clock gates")
    print(f"{same_shape} registers with cones built alike; {len(unproved)} built otherwise that agree on "
          f"{PATTERNS} random patterns, of which SAT finds {len(differing & set(unproved))} different")
    for name in only_frozen:
        print(f"register only in the frozen netlist: {name}")
    for name in only_patched:
        print(f"register only in the patched netlist: {name}")
    print(f"{len(frozen.endpoints)} memory inputs and output ports, {len(endpoint_changes)} changed")
    for label in endpoint_changes:
        print(f"  {label}")
    print(f"{len(changed)} registers with a changed gated next state:")
    for label in ranges(changed):
        print(f"  {label}")

    problems = bool(only_frozen or only_patched or endpoint_changes)
    if args.expect:
        expected = expand(pathlib.Path(args.expect).read_text().splitlines())
        missing = sorted(expected - set(changed))
        extra = sorted(set(changed) - expected)
        for label in ranges(missing):
            print(f"expected to change, but does not: {label}")
        for label in ranges(extra):
            print(f"changes, but is not expected to: {label}")
        problems = problems or bool(missing or extra)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
