import argparse
import pathlib
import re
import sys

SCOPE = re.compile(r'^(\S+) \.scope (\w+), "([^"]*)" "([^"]*)"[^;]*?(?:, (\S+))?;$')


def fail(message):
    sys.exit(f"gated_banks: {message}")


# ELABORATED HIERARCHY
def read_scopes(vvp):
    # Icarus writes every scope of the elaborated design into its compiled file, each with its
    # kind, instance name, module name and parent.
    scopes = {}
    for line in vvp.read_text().splitlines():
        match = SCOPE.match(line)
        if match:
            label, kind, name, module, parent = match.groups()
            scopes[label] = {"kind": kind, "name": name, "module": module, "parent": parent}
    if not scopes:
        fail(f"no scopes in {vvp}")
    return scopes


def path_of(scopes, label, top):
    names = []
    while label in scopes:
        scope = scopes[label]
        if scope["parent"] is None:
            if scope["name"] != top:
                fail(f"scope {scope['name']} is not under {top}")
            break
        if scope["kind"] in ("module", "generate"):
            names.append(scope["name"])
        label = scope["parent"]
    return ".".join(reversed(names))


def owning_module(scopes, label):
    label = scopes[label]["parent"]
    while scopes[label]["kind"] != "module":
        label = scopes[label]["parent"]
    return label


# MODULE SOURCES
def read_modules(files):
    modules = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def connections(text, instance):
    pattern = r"\bclock_gate\s+" + re.escape(instance) + r"\s*\((.*?)\)\s*;"
    match = re.search(pattern, text, flags=re.S)
    if not match:
        fail(f"no clock_gate {instance} in the source")
    ports = re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(1))
    return {port: expression.strip() for port, expression in ports}


def block_body(text, start):
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + token.end()]
    fail("unbalanced begin and end")


def gated_registers(text, clock):
    # The registers of every always_ff block on the gated clock, and the active-low reset that
    # the block tests first, if any. The gated clock may appear only in its declaration, at the
    # gate and in those blocks, or a bank could hide in another module.
    uses = len(re.findall(r"\b" + re.escape(clock) + r"\b", text))
    sensitivity = r"always_ff\s*@\s*\(\s*posedge\s+" + re.escape(clock) + r"\s*\)\s*"
    blocks = list(re.finditer(sensitivity, text))
    if not blocks or uses != len(blocks) + 2:
        fail(f"gated clock {clock} does not clock only always_ff blocks of its own module")
    registers = []
    resets = set()
    for block in blocks:
        body = block_body(text, block.end())
        target = r"(?:^|[:;)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<="
        registers += re.findall(target, body, flags=re.M)
        first = re.match(r"begin\s*if\s*\((.*?)\)\s*begin", body, flags=re.S)
        if first:
            resets |= set(re.findall(r"[!~]\s*(\w*rst\w*)", first.group(1)))
    if len(resets) > 1:
        fail(f"gated clock {clock} has more than one reset: {', '.join(sorted(resets))}")
    if not registers:
        fail(f"gated clock {clock} clocks no register")
    return sorted(set(registers)), (resets.pop() if resets else None)


# CHECKS
def unknown_test(module, registers):
    # Each register is tested alone, because Icarus 13 misjudges $isunknown of a concatenation
    # that starts with a narrow operand.
    return " || ".join(f"$isunknown({module}.{register})" for register in registers)


def emit(banks, outputs, dut):
    lines = [f"// Written by scripts/gated_banks.py from the elaborated design, {len(banks)} "
             "clock_gate instances.", ""]
    lines.append(f"localparam int TOP_OUTPUTS = {len(outputs)};  // {', '.join(outputs)}")
    lines.append(f"localparam int GATED_BANKS = {len(banks)};")
    lines.append(f"localparam int RESET_BANKS = {sum(1 for bank in banks if bank['reset'])};")
    lines.append("logic [GATED_BANKS-1:0] bank_reset_seen = '0;")
    lines.append("")
    for index, bank in enumerate(banks):
        if not bank["reset"]:
            continue
        module = f"{dut}.{bank['module']}" if bank["module"] else dut
        gate = f"{dut}.{bank['gate']}"
        unknown = unknown_test(module, bank["registers"])
        lines += [
            "initial begin",
            f"  wait ({module}.{bank['reset']} === 1'b0);",
            f"  @(negedge {module}.{bank['clock']});",
            f"  gate_in_reset({index}, \"{bank['gate']}\", {gate}.en);",
            f"  wait ({module}.{bank['reset']} === 1'b1);",
            f"  @(negedge {module}.{bank['clock']});",
            f"  bank_after_reset({index}, \"{bank['gate']}\", {unknown});",
            f"  bank_reset_seen[{index}] = 1'b1;",
            "end",
            "",
        ]
    lines.append("task automatic check_gated_banks();")
    for index, bank in enumerate(banks):
        gate = f"{dut}.{bank['gate']}"
        if bank["reset"]:
            module = f"{dut}.{bank['module']}" if bank["module"] else dut
            lines.append(f"  reset_bank_at_end({index}, \"{bank['gate']}\", {gate}.en, "
                         f"{unknown_test(module, bank['registers'])}, bank_reset_seen[{index}]);")
        else:
            lines.append(f"  plain_bank_at_end({index}, \"{bank['gate']}\", {gate}.en);")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--vvp", required=True, type=pathlib.Path, help="the design alone, compiled")
parser.add_argument("--top", required=True)
parser.add_argument("--dut", required=True, help="hierarchical name of the top in the testbench")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

scopes = read_scopes(args.vvp)
modules = read_modules(args.files)
banks = []
for label, scope in scopes.items():
    if scope["kind"] != "module" or scope["module"] != "clock_gate":
        continue
    owner = owning_module(scopes, label)
    source = modules.get(scopes[owner]["module"])
    if source is None:
        fail(f"no source for module {scopes[owner]['module']}")
    ports = connections(source, scope["name"])
    if not all(re.fullmatch(r"\w+", ports.get(port, "")) for port in ("clk", "gclk")):
        fail(f"{scope['name']} in {scopes[owner]['module']}: clk and gclk must be plain nets")
    registers, reset = gated_registers(source, ports["gclk"])
    banks.append({
        "gate": path_of(scopes, label, args.top),
        "module": path_of(scopes, owner, args.top),
        "clock": ports["clk"],
        "registers": registers,
        "reset": reset,
    })

banks.sort(key=lambda bank: bank["gate"])
header = modules[args.top].split(");", 1)[0]
outputs = re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)*(\w+)", header)
args.out.write_text(emit(banks, outputs, args.dut))
print(f"gated_banks: {len(banks)} clock_gate instances, {sum(1 for bank in banks if bank['reset'])} "
      f"with a reset, written to {args.out}")
