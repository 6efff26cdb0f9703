#!/usr/bin/env python3
"""Find the credit-gate terms of the routed netlist that the tag limit ECO gates, by their function."""
import argparse
import collections
import gzip
import importlib.util
import pathlib
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
REGISTER = re.compile(r"^\\?(.*?)(\$_[A-Z0-9_]+_)?$")
PATTERNS = 4096
BIASES = (0.02, 0.08, 0.3, 0.5, 0.7, 0.92, 0.98)


def load_liberty_reader(path):
    spec = importlib.util.spec_from_file_location("liberty_models", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_cells(reader, paths):
    functions, sequential, directions = {}, set(), {}
    for path in paths:
        for cell in reader.read_cells(pathlib.Path(path)):
            directions[cell.name] = {pin: data.get("direction") for pin, data in cell.pins.items()}
            if cell.sequential or cell.attributes.get("clock_gating_integrated_cell"):
                sequential.add(cell.name)
                continue
            outputs = {}
            for pin, data in cell.pins.items():
                if data.get("direction") == "output" and data.get("function"):
                    text = reader.verilog(data["function"]).replace("1'b1", "ONES").replace("1'b0", "0")
                    outputs[pin] = compile(text.replace("~", "ONES^"), cell.name, "eval")
            functions[cell.name] = outputs
    return functions, sequential, directions


def read_netlist(path):
    instances = {}
    for cell, name, connections in INSTANCE.findall(pathlib.Path(path).read_text()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(connections) if net.strip()})
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--liberty-reader", required=True, help="tests/liberty_models.py")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    reader = load_liberty_reader(args.liberty_reader)
    functions, sequential, directions = read_cells(reader, args.liberty)
    instances = read_netlist(args.netlist)
    ones = (1 << PATTERNS) - 1

    # RANDOM REGISTER STATES
    # Each register group draws with its own bias in each pattern, so that wide ORs of the 16 tag
    # flops see none, one, two and all tags free.
    rng = random.Random(1)
    group_bias = {}

    def draw(group):
        if group not in group_bias:
            group_bias[group] = [rng.choice(BIASES) for _ in range(PATTERNS)]
        word = 0
        for index, bias in enumerate(group_bias[group]):
            if rng.random() < bias:
                word |= 1 << index
        return word

    value, registers, driver, loads = {}, {}, {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        kind = directions.get(cell)
        if kind is None and not cell.startswith(("fakeram", "TAP", "FILL", "DECAP")):
            sys.exit(f"error: no Liberty function for {cell} ({name})")
        for pin, net in pins.items():
            if kind is not None and kind.get(pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        if cell in sequential or cell.startswith("fakeram"):
            register = REGISTER.match(name).group(1)
            word = draw(re.sub(r"\[\d+\]", "", register))
            registers[register] = word
            for pin, net in pins.items():
                if kind is not None and kind.get(pin) == "output":
                    value[net] = (ones ^ word) if pin == "QN" else word
                    if cell.startswith("fakeram"):
                        value[net] = draw(name + pin)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in driver:
                value[top] = 0 if top.startswith("scan_en") else draw(top)
                stack.pop()
                continue
            name, pin = driver[top]
            cell, pins = instances[name]
            inputs = {p: n for p, n in pins.items() if directions[cell].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in value]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: value[n] for p, n in inputs.items()}
            scope["ONES"] = ones
            value[top] = eval(functions[cell][pin], {}, scope) & ones
            stack.pop()

    for net in list(driver):
        evaluate(net)

    # TARGET FUNCTIONS OF THE RELEASE RTL (ipf_issue, grant gates)
    # Each credit gate is the AND of a free-tag term on the pick's worst paths and a wait and
    # channel term from flops. The ECO gates the second, which has time to spare.
    def register(name):
        if name not in registers:
            sys.exit(f"error: no register {name} in {args.netlist}")
        return registers[name]

    free = [ones ^ register(f"issue.tag_busy[{tag}]") for tag in range(16)]
    waiting = register("issue.l2_wait")
    skid = [register(f"issue.skid_valid[{channel}]") for channel in range(2)]
    tag_one, tag_two, seen = 0, 0, 0
    for bit in free:
        tag_two |= seen & bit
        seen |= bit
        tag_one |= bit
    ready = ones ^ waiting
    channel_one = (ones ^ skid[0]) | (ones ^ skid[1])
    channel_two = (ones ^ skid[0]) & (ones ^ skid[1])
    targets = {
        "ready_first": ready & channel_one,
        "ready_second": ready & channel_two,
        "allow_first": ready & tag_one & channel_one,
        "allow_second": ready & tag_two & channel_two,
    }
    for name, word in targets.items():
        share = bin(word).count("1") / PATTERNS
        if not 0.05 < share < 0.95:
            sys.exit(f"error: {name} is {share:.1%} ones over the patterns, too close to a constant to search for")

    by_value = collections.defaultdict(list)
    for net, word in value.items():
        by_value[word].append(net)

    # ROOTS
    # A net is a root when its driver's inputs carry no net of the same function in either polarity,
    # so buffer and inverter trees count once.
    def roots(name):
        found = [(net, True) for net in by_value.get(targets[name], [])]
        found += [(net, False) for net in by_value.get(ones ^ targets[name], [])]
        names = {net for net, _ in found}
        result = []
        for net, positive in found:
            inst, _ = driver[net]
            cell, pins = instances[inst]
            if not any(n in names for p, n in pins.items() if directions[cell].get(p) == "input"):
                result.append((net, positive))
        return result

    def fanout(nets):
        reached, stack = set(nets), list(nets)
        while stack:
            for inst, _ in loads.get(stack.pop(), []):
                cell, pins = instances[inst]
                if cell in sequential:
                    continue
                for pin, out in pins.items():
                    if directions.get(cell, {}).get(pin) == "output" and out not in reached:
                        reached.add(out)
                        stack.append(out)
        return reached

    # Every form of each credit gate must lie behind the gated terms, or the gate would escape the
    # limit somewhere.
    chosen = {}
    for gate, term in (("allow_first", "ready_first"), ("allow_second", "ready_second")):
        term_roots = roots(term)
        if not term_roots:
            sys.exit(f"error: no net carries {term}")
        behind = fanout([net for net, _ in term_roots])
        loose = [root for root in roots(gate) if root[0] not in behind]
        if loose:
            sys.exit(f"error: {gate} is also formed without {term}: {loose}")
        for net, positive in term_roots:
            port = term if positive else term + "_n"
            if port in chosen:
                sys.exit(f"error: {port} has more than one root ({chosen[port]}, {net}), the ECO takes one")
            chosen[port] = net

    lines = ["# Credit-gate terms of the routed netlist, found by function (scripts/eco_gate_nets.py)."]
    for port, net in sorted(chosen.items()):
        lines.append(f"set eco_gate_net({port}) {{{net}}}")
        print(f"{port}: {net} ({len(loads.get(net, []))} loads)")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
