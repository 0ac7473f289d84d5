import argparse
import fnmatch
import gzip
import json
import pathlib
import re
import sys


class CheckError(Exception):
    pass


# LIBERTY
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    group_pattern = re.compile(r"^(\w+)\s*\((.*?)\)\s*\{")
    attribute_pattern = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;")
    stack = []
    with open_text(path) as stream:
        for line in stream:
            line = line.strip()
            group = group_pattern.match(line)
            attribute = attribute_pattern.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = {"pins": {}, "ff": None, "latch": False, "icg": None}
                elif len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind == "ff":
                        cell["ff"] = {"states": [part.strip() for part in name.split(",")]}
                    elif kind in ("latch", "statetable"):
                        cell["latch"] = True
            elif attribute and len(stack) >= 2 and stack[1][0] == "cell":
                key, value = attribute.group(1), attribute.group(2).strip('"')
                cell = cells[stack[1][1]]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif len(stack) == 3 and stack[2][0] == "pin":
                    cell["pins"][stack[2][1]][key] = value
                elif len(stack) == 3 and stack[2][0] == "ff":
                    cell["ff"][key] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()


# Boolean functions as Liberty writes them, evaluated for a dict of pin values
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown term '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = factor() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != conjunction()
            else:
                value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{expression}'")
    return result


def classify(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    entry = {"inputs": inputs, "outputs": outputs, "kind": "logic"}

    if cell["icg"]:
        entry["kind"] = "clock_gate"
        entry["type"] = cell["icg"]
        entry["clock"] = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        entry["enables"] = [pin for pin in inputs if pin != entry["clock"]]
        entry["test"] = next(pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true")
        entry["output"] = next(pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true")
        return entry

    if cell["ff"]:
        ff = cell["ff"]
        clock = ff["clocked_on"].strip()
        entry["kind"] = "flop"
        entry["clock"] = clock.lstrip("!")
        entry["falling"] = clock.startswith("!")
        if len(outputs) != 1 or "SI" not in inputs or "SE" not in inputs:
            return entry

        # Output seen from SI with SE high, and from D with SE low
        output = outputs[0]
        state, state_inverse = ff["states"]

        def output_for(pin_values):
            next_state = evaluate(ff["next_state"], pin_values)
            return evaluate(pins[output]["function"], {state: next_state, state_inverse: not next_state})

        shifted = [output_for({"D": False, "SE": True, "SI": bit}) for bit in (False, True)]
        captured = [output_for({"D": bit, "SE": False, "SI": False}) for bit in (False, True)]
        if shifted[0] == shifted[1] or captured[0] == captured[1]:
            raise CheckError(f"{name}: SE does not select between SI and D")
        entry["kind"] = "scan_flop"
        entry["output"] = output
        entry["inverts"] = shifted[0]
        return entry

    if cell["latch"]:
        entry["kind"] = "latch"
        return entry

    if len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = pins[outputs[0]]["function"]
        low = evaluate(function, {inputs[0]: False})
        high = evaluate(function, {inputs[0]: True})
        if low != high:
            entry["kind"] = "inverter" if low else "buffer"
    return entry


def read_lef_physical(path):
    physical = []
    macro = None
    signal_pins = 0
    pin_use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, signal_pins = words[1], 0
        elif words[0] == "PIN" and macro:
            pin_use = "SIGNAL"
        elif words[0] == "USE" and pin_use is not None:
            pin_use = words[1]
        elif words[0] == "END" and macro and len(words) > 1:
            if pin_use is not None:
                if pin_use not in ("POWER", "GROUND"):
                    signal_pins += 1
                pin_use = None
            elif words[1] == macro:
                if signal_pins == 0:
                    physical.append(macro)
                macro = None
    return physical


def command_models(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    library = {name: classify(name, cell) for name, cell in cells.items()}
    for path in arguments.lef:
        for macro in read_lef_physical(path):
            if macro not in library:
                library[macro] = {"inputs": [], "outputs": [], "kind": "physical"}

    # Yosys builds no model from a statetable, so the ICG and the cells without a function get
    # theirs here.
    lines = []
    for name, entry in sorted(library.items()):
        if entry["kind"] == "physical":
            lines += [f"module {name};", "endmodule", ""]
        elif entry["kind"] == "clock_gate":
            if not entry["type"].startswith("latch_posedge"):
                raise CheckError(f"{name}: no model for a {entry['type']} clock gate")
            clock, output = entry["clock"], entry["output"]
            enables = " | ".join(entry["enables"])
            lines += [
                f"module {name} ({', '.join([clock] + entry['enables'] + [output])});",
                f"  input {', '.join([clock] + entry['enables'])};",
                f"  output {output};",
                "  reg enable_latched;",
                f"  always @* if (!{clock}) enable_latched = {enables};",
                f"  assign {output} = {clock} & enable_latched;",
                "endmodule",
                "",
            ]
    pathlib.Path(arguments.models).write_text("\n".join(lines))
    pathlib.Path(arguments.cells).write_text(json.dumps(library, indent=1, sort_keys=True))
    kinds = {}
    for entry in library.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("Cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("keyword" if word in KEYWORDS else "id", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["<x>"] * width
    value = int(digits, base)
    return [f"<{(value >> index) & 1}>" for index in range(width - 1, -1, -1)]


def read_netlist(path, modules):
    tokens = list(tokenize(pathlib.Path(path).read_text()))
    position = 0
    module = None

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = tokens[position] if position < len(tokens) else ("end", None)
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token[1]}' near token {position}")
        position += 1
        return token

    def number():
        kind, value = take()
        if kind != "number":
            raise CheckError(f"{path}: expected a number, found '{value}'")
        return int(value)

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            if peek()[0] == "number" and peek(1)[1] == "{":
                count = number()
                take("{")
                inner = expression()
                take("}")
                take("}")
                return inner * count
            bits = expression()
            while peek()[1] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if kind == "number":
            take()
            bits = constant_bits(value)
            if bits is None:
                bits = [f"<{(int(value) >> index) & 1}>" for index in range(31, -1, -1)]
            return bits
        if kind != "id":
            raise CheckError(f"{path}: unexpected '{value}' in an expression")
        take()
        if peek()[1] == "[":
            take("[")
            msb = number()
            if peek()[1] == ":":
                take(":")
                lsb = number()
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, value = take()
        if value == "module":
            module = Module(take()[1])
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    name = take()[1]
                    if name != ",":
                        module.ports.append(name)
                take(")")
            take(";")
        elif value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            span = None
            if peek()[1] == "[":
                take("[")
                msb = number()
                take(":")
                lsb = number()
                take("]")
                span = (msb, lsb)
            while True:
                name = take()[1]
                if span:
                    module.ranges[name] = span
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "assign":
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    raise CheckError(f"{path}: {module.name}: assign of unequal widths")
                module.assigns.append((left, right))
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "endmodule":
            modules[module.name] = module
            module = None
        elif kind == "id" and module is not None:
            cell = value
            if peek()[1] == "#":
                raise CheckError(f"{path}: parameterised instance of {cell}")
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, name, pins))
        else:
            raise CheckError(f"{path}: unparsed statement at '{value}'")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.walk(modules, self.top, "", {})
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first

    def walk(self, modules, module, prefix, port_map):
        def global_name(bit):
            if bit.startswith("<"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.union(global_name(left_bit), global_name(right_bit))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_map = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, {cell} has {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_map[port_bit] = global_name(bit)
                self.walk(modules, child, f"{prefix}{name}/", child_map)
            else:
                self.leaves.append((prefix + name, cell, {pin: [global_name(bit) for bit in bits] for pin, bits in pins.items()}))

    def build(self):
        self.pins = []
        for name, cell, pins in self.leaves:
            self.pins.append({pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.directions.get(port), self.find(bit))


# CHAINS
class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.loads = {}
        self.drivers = {}
        for index, (name, cell, pins) in enumerate(design.leaves):
            entry = library.get(cell)
            outputs = set(entry["outputs"]) if entry else set()
            for pin, nets in design.pins[index].items():
                target = self.drivers if pin in outputs else self.loads
                for net in nets:
                    target.setdefault(net, []).append((index, pin))
        for bit, (direction, net) in design.ports.items():
            target = self.drivers if direction == "input" else self.loads
            target.setdefault(net, []).append(("port", bit))
        self.roots = {}

    def kind(self, index):
        entry = self.library.get(self.design.leaves[index][1])
        return entry["kind"] if entry else "macro"

    def net(self, index, pin):
        nets = self.design.pins[index].get(pin, [])
        return nets[0] if nets else None

    # Walks back through buffers, inverters and clock gates to a port
    def root(self, net, through_gates):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            index, pin = drivers[0]
            if index == "port":
                return pin, inverted
            entry = self.library[self.design.leaves[index][1]]
            if entry["kind"] in ("buffer", "inverter"):
                inverted ^= entry["kind"] == "inverter"
                net = self.net(index, entry["inputs"][0])
            elif entry["kind"] == "clock_gate" and through_gates:
                net = self.net(index, entry["clock"])
            else:
                return None, inverted
        return None, inverted

    def clock_of(self, index):
        entry = self.library[self.design.leaves[index][1]]
        net = self.net(index, entry["clock"])
        if net not in self.roots:
            self.roots[net] = self.root(net, True)
        port, inverted = self.roots[net]
        if port is None:
            return None
        return ("~" if inverted != entry["falling"] else "") + port

    # Scan inputs and scan-out ports reached from a net through buffers and inverters
    def targets(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    if pin.startswith("scan_out["):
                        found.append((index, pin, inverted))
                    continue
                entry = self.library.get(self.design.leaves[index][1])
                if entry is None:
                    continue
                if entry["kind"] in ("buffer", "inverter") and pin == entry["inputs"][0]:
                    output = self.net(index, entry["outputs"][0])
                    if output is not None:
                        pending.append((output, inverted ^ (entry["kind"] == "inverter")))
                elif entry["kind"] == "scan_flop" and pin == "SI":
                    found.append((index, pin, inverted))
        return found

    def trace(self, head):
        net = self.design.ports[head][1]
        inverted = False
        flops = []
        on_chain = set()
        while True:
            found = self.targets(net, inverted)
            if len(found) != 1:
                where = self.design.leaves[flops[-1]][0] if flops else head
                if not found:
                    return flops, None, inverted, f"breaks after {where}"
                return flops, None, inverted, f"forks after {where} to {len(found)} scan inputs"
            index, pin, inverted = found[0]
            if index == "port":
                return flops, pin, inverted, None
            if index in on_chain:
                return flops, None, inverted, f"loops back to {self.design.leaves[index][0]}"
            on_chain.add(index)
            flops.append(index)
            entry = self.library[self.design.leaves[index][1]]
            inverted ^= entry["inverts"]
            net = self.net(index, entry["output"])


def segment_of(name, blocks, top):
    first = name.split("/", 1)[0]
    return first if first in blocks else top


def command_trace(arguments):
    library = json.loads(pathlib.Path(arguments.cells).read_text())
    modules = {}
    for path in arguments.netlist:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"netlist {path} not found")
        read_netlist(path, modules)
    design = Design(modules, arguments.top)
    tracer = Tracer(design, library)
    failures = []

    # CELLS WITHOUT A MODEL
    missing = sorted({cell for _, cell, _ in design.leaves if cell not in library and cell not in arguments.macro})
    if missing:
        failures.append(f"no cell model for {', '.join(missing)}")

    # FLOPS
    scan_flops = [index for index in range(len(design.leaves)) if tracer.kind(index) == "scan_flop"]
    plain_flops = [index for index in range(len(design.leaves)) if tracer.kind(index) == "flop"]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, first {design.leaves[plain_flops[0]][0]}")
    enable_misses = []
    for index in scan_flops:
        port, inverted = tracer.root(tracer.net(index, "SE"), False)
        if port != "scan_en" or inverted:
            enable_misses.append(design.leaves[index][0])
    if enable_misses:
        failures.append(f"{len(enable_misses)} scan flops have SE off scan_en, first {enable_misses[0]}")

    # CHAINS
    blocks = {name for cell, name, _ in design.top.instances if cell in modules}
    heads = sorted((bit for bit in design.ports if bit.startswith("scan_in[")), key=lambda bit: int(bit[8:-1]))
    if len(heads) != len(arguments.clocks):
        failures.append(f"{len(heads)} scan inputs, {len(arguments.clocks)} chains expected")
    chained = set()
    chains = []
    for number, head in enumerate(heads):
        flops, tail, inverted, problem = tracer.trace(head)
        chained.update(flops)
        problems = [problem] if problem else []
        expected_tail = f"scan_out[{head[8:-1]}]"
        if tail is not None and tail != expected_tail:
            problems.append(f"ends at {tail}, not {expected_tail}")
        clocks = []
        segments = []
        members = []
        for index in flops:
            clock = tracer.clock_of(index) or "unknown"
            members.append([design.leaves[index][0], clock])
            if clock not in clocks:
                clocks.append(clock)
            segment = segment_of(design.leaves[index][0], blocks, arguments.top)
            if segments and segments[-1][0] == segment:
                segments[-1][1] += 1
            else:
                segments.append([segment, 1])
        if "unknown" in clocks:
            problems.append("a flop's clock reaches no port")
        if len(clocks) > 1:
            problems.append(f"crosses clocks ({', '.join(clocks)})")
        expected_clock = arguments.clocks[number] if number < len(arguments.clocks) else None
        if clocks and clocks[0] != expected_clock:
            problems.append(f"on {clocks[0]}, {expected_clock} expected")
        if not flops:
            problems.append("holds no flop")
        else:
            last = design.leaves[flops[-1]][0]
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in arguments.no_end):
                problems.append(f"ends on a synchroniser's first stage ({last})")
        chains.append({
            "name": f"{head}->{tail or '?'}",
            "head": number,
            "tail": int(tail[9:-1]) if tail else number,
            "clock": "+".join(clocks) or "none",
            "clock_index": 1 if clocks and clocks[0] == "reg_clk" else 0,
            "length": len(flops),
            "inverted": int(inverted),
            "segments": segments,
            "last": design.leaves[flops[-1]][0] if flops else "",
            "problems": problems,
            "flops": members,
        })
        for text in problems:
            failures.append(f"{head}: {text}")

    unchained = [design.leaves[index][0] for index in scan_flops if index not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")

    # REPORT
    print(f"Scan flops: {len(scan_flops)}, on chains {len(chained)}, plain flops {len(plain_flops)}")
    print(f"{'chain':28} {'clock':12} {'crosses':>7} {'length':>6} {'inverts':>7}  trace")
    for chain in chains:
        verdict = "FAIL" if chain["problems"] else "PASS"
        crosses = "yes" if "+" in chain["clock"] else "no"
        print(f"{chain['name']:28} {chain['clock']:12} {crosses:>7} {chain['length']:6} {chain['inverted']:7}  {verdict}")
        print("    " + " ".join(f"{segment}:{count}" for segment, count in chain["segments"]))
        print(f"    last flop {chain['last']}")
    for text in failures:
        print(f"FAIL {text}")

    # CHAIN TABLE FOR THE BENCH
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(chain["head"]) for chain in chains) + "};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain["tail"]) for chain in chains) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(chain["inverted"]) for chain in chains) + "};",
        "localparam bit CHAIN_CLOCK [CHAINS] = '{" + ", ".join(str(chain["clock_index"]) for chain in chains) + "};",
        "function automatic string chain_name(int index);",
        "  case (index)",
    ]
    lines += [f"    {number}: return \"{chain['name']}\";" for number, chain in enumerate(chains)]
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]
    pathlib.Path(arguments.header).write_text("\n".join(lines))
    pathlib.Path(arguments.report).write_text(json.dumps({"chains": chains, "failures": failures}, indent=1))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--lef", nargs="+", required=True)
    models.add_argument("--models", required=True)
    models.add_argument("--cells", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--cells", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--clocks", type=lambda text: text.split(","), required=True)
    trace.add_argument("--no-end", nargs="+", default=["*sync/stage_1*"])
    trace.add_argument("--macro", nargs="*", default=[])
    trace.add_argument("--header", required=True)
    trace.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            command_models(arguments)
            return 0
        return command_trace(arguments)
    except (CheckError, OSError, KeyError, IndexError, StopIteration, ValueError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
