#!/usr/bin/env python3
# Standard-cell models from Liberty

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """Return {cell: {"attributes", "pins", "sequential"}} with only what a model needs."""
    cells = {}
    stack = []
    cell = None
    item = None
    with open_text(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append(kind)
                if len(stack) == 2 and kind == "cell":
                    cell = {"attributes": {}, "pins": {}, "sequential": []}
                    cells[name] = cell
                elif len(stack) == 3 and cell is not None and kind == "pin":
                    item = {"name": name}
                    cell["pins"][name] = item
                elif len(stack) == 3 and cell is not None and kind in ("ff", "latch", "statetable"):
                    names = [part.strip() for part in name.split(",")]
                    item = {"kind": kind, "names": names}
                    cell["sequential"].append(item)
                elif len(stack) == 3 and cell is not None and kind in ("bus", "bundle"):
                    cell["attributes"]["unsupported"] = kind
                    item = None
                else:
                    if len(stack) <= 3:
                        item = None
                line = line[group.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                if len(stack) == 2:
                    cell["attributes"][attribute.group(1)] = attribute.group(2)
                elif len(stack) == 3 and item is not None:
                    item[attribute.group(1)] = attribute.group(2)
            for brace in re.findall(r"[{}]", line):
                if brace == "{":
                    stack.append("")
                    continue
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
                if len(stack) < 3:
                    item = None
    return cells


def read_lef_macros(path):
    """Return {macro: [signal pins]} from a LEF."""
    macros = {}
    macro = None
    pin = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macros[macro][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                macros[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return {name: [p for p, use in pins.items() if use == "SIGNAL"] for name, pins in macros.items()}


def to_verilog(expression, names):
    """Translate a Liberty Boolean function into a fully bracketed Verilog expression."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"can't read '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise ModelError(f"unbalanced brackets in '{text}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError(f"'{token}' in '{text}' is no pin or state")
            value = token
        else:
            raise ModelError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def both():
        value = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif not starts_operand(peek()):
                return value
            value = f"({value} & {exclusive()})"

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if index != len(tokens):
        raise ModelError(f"trailing '{' '.join(tokens[index:])}' in '{text}'")
    return result


def edge_of(expression, pins):
    """Return (edge, pin) for a clock or asynchronous control that is one pin, inverted or not."""
    text = expression.replace(" ", "")
    match = re.fullmatch(r"(!?)\(?(\w+)\)?('?)", text)
    if not match or match.group(2) not in pins:
        raise ModelError(f"'{expression}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return ("negedge" if inverted else "posedge"), match.group(2)


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [p for p, item in pins.items() if item.get("direction") == "input"]
    outputs = [p for p, item in pins.items() if item.get("direction") == "output"]
    if "unsupported" in cell["attributes"]:
        raise ModelError(f"{cell['attributes']['unsupported']} pins are not modelled")
    if not outputs:
        raise ModelError("no output pin")
    known = set(inputs)
    body = []

    # Integrated clock gate: latch the enables while the clock is low
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating is not None:
        if not gating.startswith("latch_posedge"):
            raise ModelError(f"clock gate style {gating} is not modelled")
        role = {}
        for pin, item in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if item.get(key) == "true":
                    role[key] = pin
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
            if key not in role:
                raise ModelError(f"clock gate without {key}")
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        body.append("  reg enable_latched;")
        body.append(f"  always_latch if (!{role['clock_gate_clock_pin']}) enable_latched = {enable};")
        body.append(f"  assign {role['clock_gate_out_pin']} = {role['clock_gate_clock_pin']} & enable_latched;")
        return inputs, outputs, body

    # Flip-flops and latches, with the complement of each state where named
    for sequential in cell["sequential"]:
        if sequential["kind"] == "statetable":
            raise ModelError("state table outside a clock gate")
        state = sequential["names"][0]
        complement = sequential["names"][1] if len(sequential["names"]) > 1 else None
        known.add(state)
        if complement:
            known.add(complement)
    for sequential in cell["sequential"]:
        state = sequential["names"][0]
        complement = sequential["names"][1] if len(sequential["names"]) > 1 else None
        body.append(f"  reg {state};")
        if complement:
            body.append(f"  wire {complement} = ~{state};")
        controls = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in sequential:
                edge, pin = edge_of(sequential[key], set(inputs))
                controls.append((edge, pin, value))
        if sequential["kind"] == "ff":
            edge, clock = edge_of(sequential["clocked_on"], set(inputs))
            sensitivity = " or ".join([f"{edge} {clock}"] + [f"{e} {p}" for e, p, _ in controls])
            next_state = to_verilog(sequential["next_state"], known)
            body.append(f"  always @({sensitivity})")
            chain = "    "
            for control_edge, pin, value in controls:
                active = pin if control_edge == "posedge" else f"!{pin}"
                body.append(f"{chain}if ({active}) {state} <= {value};")
                chain = "    else "
            body.append(f"{chain}{state} <= {next_state};")
        else:
            if controls:
                raise ModelError("latch with clear or preset is not modelled")
            enable = to_verilog(sequential["enable"], known)
            data = to_verilog(sequential["data_in"], known)
            body.append(f"  always_latch if ({enable}) {state} = {data};")

    # Outputs
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"output {pin} has no function")
        body.append(f"  assign {pin} = {to_verilog(function, known)};")
    return inputs, outputs, body


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of standard cells from Liberty functions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs whose cells without signal pins get empty models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read every library, the first definition of a cell wins
    cells = {}
    for path in arguments.liberty:
        for name, cell in read_liberty(path).items():
            cells.setdefault(name, cell)
    print(f"cell_models: {len(cells)} cells in {len(arguments.liberty)} Liberty files")

    # Write the models
    written = 0
    skipped = []
    with open(arguments.out, "w") as out:
        out.write(f"// Generated by scripts/scan_sim/cell_models.py from {len(arguments.liberty)} Liberty files; do not edit\n")
        for name in sorted(cells):
            try:
                inputs, outputs, body = cell_model(name, cells[name])
            except ModelError as error:
                skipped.append(f"{name}: {error}")
                continue
            out.write(f"\nmodule {name} ({', '.join(outputs + inputs)});\n")
            for pin in outputs:
                out.write(f"  output {pin};\n")
            for pin in inputs:
                out.write(f"  input {pin};\n")
            out.write("\n".join(body) + "\n")
            out.write("endmodule\n")
            written += 1

        # Give physical-only cells (taps, fillers, decaps) empty models
        physical = 0
        for path in arguments.lef:
            for name, signals in read_lef_macros(path).items():
                if name in cells or signals:
                    continue
                out.write(f"\nmodule {name} ();\nendmodule\n")
                cells[name] = None
                physical += 1
    print(f"cell_models: {written} logic models and {physical} empty physical cells written to {arguments.out}")
    for line in skipped:
        print(f"cell_models: no model for {line}")
    if written == 0:
        print("cell_models: FAIL, no cell could be modelled")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
