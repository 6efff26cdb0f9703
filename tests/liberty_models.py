#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

GROUP_OPEN = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*(.+?)\s*;')
STRING = re.compile(r'"[^"]*"')
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.sequential = []


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def logical_lines(handle):
    pending = ""
    for line in handle:
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


# LIBERTY READER
# Only cells, their pins and their ff, latch and statetable groups are kept.
def read_cells(path):
    cells = []
    stack = []
    cell = None
    target = None
    with open_text(path) as handle:
        for line in logical_lines(handle):
            match = GROUP_OPEN.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells.append(cell)
                    target = cell.attributes
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    target = cell.pins.setdefault(argument, {})
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                    target = {"kind": kind, "variables": [v.strip() for v in argument.split(",")]}
                    cell.sequential.append(target)
                else:
                    target = None
            else:
                match = ATTRIBUTE.match(line)
                if match and target is not None:
                    target[match.group(1)] = match.group(2).strip('"')
            closes = STRING.sub("", line).count("}")
            for _ in range(closes):
                if not stack:
                    raise SystemExit(f"error: {path}: unbalanced braces")
                stack.pop()
                if len(stack) == 1:
                    cell = None
                    target = None
                elif cell is not None and len(stack) == 2:
                    target = cell.attributes
    return cells


# EXPRESSIONS
# Liberty precedence: negation, then XOR, AND, OR. Output is fully bracketed.
class Expression:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read function '{text}'")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "(~" + self.parse_unary() + ")"
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        else:
            result = token
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result


def verilog(text):
    return Expression(text).parse()


# MODELS
def model(cell):
    pins = {name: pin for name, pin in cell.pins.items() if pin.get("direction") in ("input", "output", "inout")}
    if any(pin.get("direction") == "inout" for pin in pins.values()):
        return None, "inout pin"
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    body = []

    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        # Integrated clock gate: a latch open while the clock is low, then an AND.
        role = {}
        for name, pin in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.get(key) == "true":
                    role[key] = name
        if gating not in ("latch_posedge_precontrol", "latch_posedge") or \
                "clock_gate_clock_pin" not in role or "clock_gate_enable_pin" not in role:
            return None, f"clock gate kind {gating}"
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        latch = next((s for s in cell.sequential if s["kind"] == "statetable"), None)
        state = latch["variables"][-1].split()[-1] if latch else "IQ"
        body.append(f"  reg {state};")
        body.append(f"  always @(*) if (~{clock}) {state} = {enable};")
    else:
        for group in cell.sequential:
            if group["kind"] == "statetable":
                return None, "state table"
            if any(key in group for key in ("clear", "preset")):
                return None, "asynchronous clear or preset"
            state, inverse = (group["variables"] + [""])[:2]
            body.append(f"  reg {state};")
            if inverse:
                body.append(f"  wire {inverse} = ~{state};")
            if group["kind"] == "ff":
                body.append(f"  always @(posedge {verilog(group['clocked_on'])}) "
                            f"{state} <= {verilog(group['next_state'])};")
            else:
                body.append(f"  always @(*) if ({verilog(group['enable'])}) "
                            f"{state} = {verilog(group['data_in'])};")
    
    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            return None, f"no function on {name}"
        body.append(f"  assign {name} = {verilog(function)};")

    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  input {name};" for name in inputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", None


# PHYSICAL CELLS
# Taps, fillers and decaps have no Liberty view. A LEF macro whose pins are all supplies gets an empty
# module, so that a netlist written with them still elaborates.
def supply_only_macros(path):
    macros = []
    macro = None
    pin = None
    signal = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, signal = words[1], False
            elif words[0] == "PIN" and macro:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and words[1] == pin:
                signal = signal or use not in ("POWER", "GROUND")
                pin = None
            elif words[0] == "END" and macro and words[1] == macro:
                if not signal:
                    macros.append(macro)
                macro = None
    return macros


def main():
    parser = argparse.ArgumentParser(
        description="Write zero-delay Verilog models of standard cells from their Liberty functions.")
    parser.add_argument("liberty", nargs="+", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="cell LEF whose supply-only macros get empty modules")
    args = parser.parse_args()

    written = set()
    left_out = []
    text = ["`timescale 1ns/1ps\n"]
    for path in args.liberty:
        if not path.is_file():
            sys.exit(f"error: Liberty file {path} is missing")
        for cell in read_cells(path):
            if cell.name in written:
                continue
            try:
                source, reason = model(cell)
            except (KeyError, ValueError) as error:
                source, reason = None, str(error)
            if source is None:
                left_out.append(f"{cell.name} ({reason})")
                continue
            text.append(source)
            written.add(cell.name)

    if not written:
        sys.exit("error: no cell models written")
    physical = 0
    for path in args.lef:
        if not path.is_file():
            sys.exit(f"error: LEF file {path} is missing")
        for name in supply_only_macros(path):
            if name not in written:
                text.append(f"module {name};\nendmodule\n")
                written.add(name)
                physical += 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"{len(written) - physical} cell models and {physical} empty physical cells in {args.out}")
    if left_out:
        print(f"left out, {len(left_out)}: " + ", ".join(left_out))


if __name__ == "__main__":
    main()
