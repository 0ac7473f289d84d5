import argparse
import fnmatch
import json
import pathlib
import re
import sys

from scan_chains import CheckError, Design, Tracer, read_netlist


def instance_span(text, name):
    token = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name) + r"\s"
    match = re.search(r"(?m)^\s*[A-Za-z0-9_]+\s+" + token + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise CheckError(f"{name} has no connection on {pin}")
    return start + match.start(1), start + match.end(1)


def reconnect(text, changes):
    spans = [(connection(text, name, pin), value) for name, pin, value in changes]
    for (start, end), value in sorted(spans, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def swap(text, first, second, pin):
    first_span = connection(text, first, pin)
    second_span = connection(text, second, pin)
    first_value = text[first_span[0]:first_span[1]]
    second_value = text[second_span[0]:second_span[1]]
    return reconnect(text, [(first, pin, second_value), (second, pin, first_value)])


# The clock gate ahead of a flop, through the clock tree's buffers and inverters
def clock_gate_of(tracer, flop):
    net = tracer.net(flop, "CLK")
    while True:
        drivers = tracer.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return None
        index = drivers[0][0]
        kind = tracer.kind(index)
        if kind == "clock_gate":
            return index
        if kind not in ("buffer", "inverter"):
            return None
        net = tracer.net(index, tracer.library[tracer.design.leaves[index][1]]["inputs"][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--fault", choices=["cut", "swap", "gate", "mix", "end"], required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = json.loads(pathlib.Path(arguments.cells).read_text())
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    design = Design(modules, arguments.top)
    tracer = Tracer(design, library)
    blocks = {name for cell, name, _ in design.top.instances if cell in modules}

    # Only cells of the first netlist's own module are changed, so that the edit is one place.
    def own(index):
        return design.leaves[index][0].split("/", 1)[0] not in blocks

    chains = []
    for head in sorted(bit for bit in design.ports if bit.startswith("scan_in[")):
        flops, tail, _, problem = tracer.trace(head)
        if problem or tail is None:
            raise CheckError(f"{head}: {problem}, the fault needs an intact netlist")
        chains.append([index for index in flops if own(index)])

    def name(index):
        return design.leaves[index][0]

    text = pathlib.Path(arguments.netlist[0]).read_text()

    # FAULTS
    if arguments.fault == "cut":
        flop = chains[0][10]
        text = reconnect(text, [(name(flop), "SI", "1'b0")])
        print(f"Cut: SI of {name(flop)} tied low")
    elif arguments.fault == "swap":
        first, second = chains[0][10], chains[0][11]
        text = swap(text, name(first), name(second), "SI")
        print(f"Swap: SI of {name(first)} and {name(second)}")
    elif arguments.fault == "gate":
        gate = None
        for flop in chains[0]:
            gate = clock_gate_of(tracer, flop)
            if gate is not None:
                break
        if gate is None:
            raise CheckError("no clock gate drives a flop of the first chain")
        test_pin = library[design.leaves[gate][1]]["test"]
        text = reconnect(text, [(name(gate), test_pin, "1'b0")])
        print(f"Gate: {test_pin} of {name(gate)} tied low")
    elif arguments.fault == "mix":
        first, second = chains[0][len(chains[0]) // 2], chains[-1][len(chains[-1]) // 2]
        if tracer.clock_of(first) == tracer.clock_of(second):
            raise CheckError("the first and last chains share a clock")
        text = swap(text, name(first), name(second), "SI")
        print(f"Mix: SI of {name(first)} and {name(second)}")
    else:
        for chain in chains:
            stages = [index for index in chain if fnmatch.fnmatchcase(name(index), "*sync/stage_1*")]
            if stages and stages[0] != chain[-1]:
                text = swap(text, name(stages[0]), name(chain[-1]), "QN")
                print(f"End: QN of {name(stages[0])} and {name(chain[-1])}")
                break
        else:
            raise CheckError("no chain holds a synchroniser's first stage")

    pathlib.Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
