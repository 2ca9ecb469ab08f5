#!/usr/bin/env python3
# ==============================================================================
# check_clock_gating.py
# Share of flip-flops clocked through ICG cells
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# ------------------------------------------------------------------------------
# Cell classes of the ASAP7 library
# ------------------------------------------------------------------------------
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
LATCH_CELL = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"^fake(ram|regfile)")

BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "final",
             "generate", "function", "task"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#@~&|^!<>+\-*/?])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute", "string"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, stop):
        items = []
        while self.peek()[1] not in stop:
            items.append(self.take())
        return items


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(parser):
    parser.take("[")
    msb = parser.take()
    parser.take(":")
    lsb = parser.take()
    parser.take("]")
    if msb[0] != "number" or lsb[0] != "number":
        raise NetlistError(f"line {msb[2]}: range with parameters")
    return int(msb[1]), int(lsb[1])


def parse_declaration(parser, module):
    parser.take()
    if parser.peek()[1] in ("wire", "reg", "signed"):
        parser.take()
    if parser.peek()[1] == "signed":
        parser.take()
    width = None
    if parser.peek()[1] == "[":
        width = parse_range(parser)
    while True:
        token = parser.take()
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: bad declaration")
        if width is not None:
            module.widths[token[1]] = width
        else:
            module.widths.setdefault(token[1], None)
        if parser.peek()[1] == "=":
            parser.expression({",", ";"})
        separator = parser.take()[1]
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"line {token[2]}: bad declaration")


# Bit names of a net expression, most significant first
def expand(tokens, module):
    bits = []
    index = 0

    def reference(position):
        name = tokens[position][1]
        if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
            if position + 3 < len(tokens) and tokens[position + 3][1] == "]":
                return [f"{name}[{int(tokens[position + 2][1])}]"], position + 4
            if position + 5 < len(tokens) and tokens[position + 3][1] == ":" and tokens[position + 5][1] == "]":
                msb, lsb = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
            raise NetlistError(f"line {tokens[position][2]}: unsupported select on {name}")
        width = module.widths.get(name)
        if width is None:
            return [name], position + 1
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 1

    while index < len(tokens):
        kind, value, line = tokens[index]
        if value in ("{", "}", ","):
            index += 1
        elif kind == "name":
            names, index = reference(index)
            bits.extend(names)
        elif kind == "number":
            size = value.split("'")[0].strip()
            bits.extend(["constant"] * (int(size) if size else 1))
            index += 1
        else:
            raise NetlistError(f"line {line}: unsupported expression near {value!r}")
    return bits


def parse_instance(parser, module):
    cell = parser.take()[1]
    if parser.peek()[1] == "#":
        parser.take()
        parser.skip_balanced("(", ")")
    name_token = parser.take()
    if name_token[0] != "name":
        raise NetlistError(f"line {name_token[2]}: unparsed statement starting with {cell!r}")
    if parser.peek()[1] == "[":
        raise NetlistError(f"line {name_token[2]}: instance arrays are not supported")
    parser.take("(")
    pins = {}
    while parser.peek()[1] != ")":
        if parser.peek()[1] != ".":
            raise NetlistError(f"line {parser.peek()[2]}: positional connections on {name_token[1]}")
        parser.take(".")
        pin = parser.take()[1]
        parser.take("(")
        depth = 0
        items = []
        while depth > 0 or parser.peek()[1] != ")":
            token = parser.take()
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1
            items.append(token)
        parser.take(")")
        pins[pin] = items
        if parser.peek()[1] == ",":
            parser.take()
    parser.take(")")
    parser.take(";")
    module.instances.append((cell, name_token[1], pins, name_token[2]))


def parse_netlist(text):
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] != "end":
        token = parser.take()
        if token[1] != "module":
            raise NetlistError(f"line {token[2]}: expected module, found {token[1]!r}")
        module = Module(parser.take()[1])
        if parser.peek()[1] == "#":
            parser.take()
            parser.skip_balanced("(", ")")
        if parser.peek()[1] == "(":
            parser.skip_balanced("(", ")")
        parser.take(";")
        while True:
            kind, value, line = parser.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                parser.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                parse_declaration(parser, module)
            elif value in ("parameter", "localparam", "defparam"):
                parser.skip_statement()
            elif value == "assign":
                parser.take()
                target = parser.expression({"="})
                parser.take("=")
                source = parser.expression({";"})
                parser.take(";")
                module.assigns.append((target, source))
            elif value in BEHAVIOUR:
                raise NetlistError(f"line {line}: '{value}' block, so this is not a mapped netlist")
            elif kind == "name":
                parse_instance(parser, module)
            else:
                raise NetlistError(f"line {line}: unparsed statement starting with {value!r}")
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------
def measure(module):
    aliases = {}
    for target, source in module.assigns:
        target_bits = expand(target, module)
        source_bits = expand(source, module)
        if len(target_bits) == len(source_bits):
            for left, right in zip(target_bits, source_bits):
                aliases[left] = right

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def single_bit(cell, name, pin, items):
        bits = expand(items, module)
        if len(bits) != 1:
            raise NetlistError(f"{cell} {name}: pin {pin} is not one bit")
        return resolve(bits[0])

    gate_outputs = set()
    buffer_inputs = {}
    flops = []
    counts = Counter()
    for cell, name, pins, line in module.instances:
        if GATE_CELL.match(cell):
            counts["gates"] += 1
            if "GCLK" not in pins:
                raise NetlistError(f"line {line}: {cell} {name} has no GCLK connection")
            gate_outputs.add(single_bit(cell, name, "GCLK", pins["GCLK"]))
        elif FLOP_CELL.match(cell):
            if "CLK" not in pins:
                raise NetlistError(f"line {line}: {cell} {name} has no CLK connection")
            # Mapped flops keep their register name on the output net.
            label = name
            output = pins.get("Q") or pins.get("QN")
            if "." not in name and output:
                label = (expand(output, module) or [name])[0]
            flops.append((label, single_bit(cell, name, "CLK", pins["CLK"])))
        elif LATCH_CELL.match(cell):
            counts["latches"] += 1
        elif MACRO_CELL.match(cell):
            counts["macros"] += 1
        elif BUFFER_CELL.match(cell) and set(pins) == {"A", "Y"}:
            buffer_inputs[single_bit(cell, name, "Y", pins["Y"])] = single_bit(cell, name, "A", pins["A"])

    # Clock buffers and inverters between a gate and its flops are followed.
    def gated(net):
        for _ in range(64):
            net = resolve(net)
            if net in gate_outputs:
                return True
            if net not in buffer_inputs:
                return False
            net = buffer_inputs[net]
        return False

    ungated = Counter()
    gated_count = 0
    for name, clock in flops:
        if gated(clock):
            gated_count += 1
        else:
            ungated[name.split(".")[0] if "." in name else "(top level)"] += 1
    return len(flops), gated_count, counts, ungated


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through ICG cells")
    parser.add_argument("--netlist", required=True, help="flat mapped netlist (Yosys write_verilog)")
    parser.add_argument("--min-percent", required=True, type=float, help="least share that passes")
    arguments = parser.parse_args()

    tag = "check_clock_gating"
    try:
        with open(arguments.netlist, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        print(f"{tag}: FAIL: cannot read {arguments.netlist}: {error.strerror}")
        return 1

    try:
        modules = parse_netlist(text)
        populated = [module for module in modules.values() if module.instances]
        if not populated:
            raise NetlistError("no module with cell instances")
        if len(populated) > 1 or any(cell in modules for cell, _, _, _ in populated[0].instances):
            raise NetlistError("the netlist is not flat")
        flops, gated_count, counts, ungated = measure(populated[0])
    except NetlistError as error:
        print(f"{tag}: FAIL: {arguments.netlist}: {error}")
        return 1

    if flops == 0:
        print(f"{tag}: FAIL: {arguments.netlist}: no flip-flops found")
        return 1

    share = 100.0 * gated_count / flops
    print(f"{tag}: {arguments.netlist} (module {populated[0].name})")
    print(f"  flip-flops               {flops:8d}")
    print(f"  clocked through an ICG   {gated_count:8d}  {share:5.1f} %")
    print(f"  ICG cells                {counts['gates']:8d}")
    print(f"  latches, not counted     {counts['latches']:8d}")
    print(f"  macros, not counted      {counts['macros']:8d}")
    print(f"  least share              {arguments.min_percent:8.1f} %")
    if ungated:
        print("  ungated flip-flops by instance:")
        for instance, number in ungated.most_common(12):
            print(f"    {instance:32s} {number:6d}")

    if share < arguments.min_percent:
        print(f"{tag}: FAIL: {share:.1f} % is below {arguments.min_percent:.1f} %")
        return 1
    print(f"{tag}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
