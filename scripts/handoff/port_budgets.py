#!/usr/bin/env python3
# Port budget table of pde_slice

import argparse
import ast
import difflib
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = "scripts/handoff/port_budgets.py"
DESIGN = "designs/pde_slice.json"
OUT = "doc/integration_ports.rst"
CASES = "tests/cases/handoff/port_budgets"
MEAN_HELPER = "/opt/signoff/sdc.tcl"
DELAY_FLAGS = {"-max", "-min", "-clock_fall", "-network_latency_included", "-source_latency_included"}
IGNORED = {"set_timing_derate", "set_driving_cell", "set_load", "set_max_fanout", "set_max_transition",
           "set_max_capacitance", "set_propagated_clock", "set_input_transition", "set_clock_transition",
           "set_clock_latency", "set_clock_groups", "set_disable_timing", "puts"}

# Failure messages the self-test expects from each case
SELFTEST = (
    ("good", None),
    ("unbudgeted", "busy_out has no -max output delay in mode func"),
    ("unmatched", "pattern data_last matches no port of case_slice"),
    ("unparsed", "can't parse the delay of this set_input_delay"),
)


class BudgetError(Exception):
    pass


def say(text):
    print(f"port_budgets: {text}", flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def number(text):
    value = float(text)
    return str(int(value)) if value == int(value) else f"{value:g}"


# RTL ports

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start, opening, closing):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise BudgetError(f"unbalanced {opening}{closing} from offset {start}")


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def evaluate(expression, parameters):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in parameters:
            return parameters[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, (ast.Div, ast.FloorDiv)):
                return left // right
        raise BudgetError(f"can't evaluate {expression!r}")
    try:
        return walk(ast.parse(expression.strip(), mode="eval"))
    except SyntaxError:
        raise BudgetError(f"can't evaluate {expression!r}")


def read_ports(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not found:
        raise BudgetError(f"{relative(path)} holds no module {top}")
    position = found.end()

    # Read parameter defaults
    parameters = {}
    header = re.match(r"\s*#\s*\(", text[position:])
    if header:
        opening = position + header.end() - 1
        closing = matching(text, opening, "(", ")")
        for entry in split_top(text[opening + 1:closing]):
            setting = re.match(r"(?:parameter|localparam)?\s*(?:int|integer|logic|bit)?\s*(?:\[[^\]]*\]\s*)?"
                               r"([A-Za-z_]\w*)\s*=\s*(.+)$", entry, re.S)
            if setting:
                try:
                    parameters[setting.group(1)] = evaluate(setting.group(2), parameters)
                except BudgetError:
                    pass
        position = closing + 1

    # Read the ANSI port list
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise BudgetError(f"{relative(path)}: module {top} has no ANSI port list")
    opening = position + opening.end() - 1
    closing = matching(text, opening, "(", ")")
    ports, direction = [], None
    declaration = re.compile(r"^(?:(input|output|inout)\s+)?((?:(?:wire|logic|reg|bit|var|signed|unsigned)\s+)*)"
                             r"((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)\s*(\[[^\]]*\])?$", re.S)
    for entry in split_top(text[opening + 1:closing]):
        match = declaration.match(entry)
        if not match:
            raise BudgetError(f"{relative(path)}: can't read the port declaration {entry!r}")
        given, kind, dimensions, name, unpacked = match.groups()
        if given:
            direction = given
        if direction is None:
            raise BudgetError(f"{relative(path)}: port {name} has no direction")
        if direction == "inout":
            raise BudgetError(f"{relative(path)}: port {name} is an inout, which the table does not cover")
        if unpacked:
            raise BudgetError(f"{relative(path)}: port {name} is an unpacked array")
        ranges = re.findall(r"\[([^\]:]+):([^\]]+)\]", dimensions)
        if len(ranges) > 1:
            raise BudgetError(f"{relative(path)}: port {name} has more than one packed dimension")
        port = {"name": name, "direction": direction, "width": 1, "bits": [name], "range": ""}
        if ranges:
            try:
                high, low = (evaluate(bound, parameters) for bound in ranges[0])
            except BudgetError as error:
                raise BudgetError(f"{relative(path)}: port {name}: {error}")
            step = 1 if high >= low else -1
            port.update(width=abs(high - low) + 1, range=f"[{high}:{low}]",
                        bits=[f"{name}[{index}]" for index in range(low, high + step, step)])
        ports.append(port)
    if not ports:
        raise BudgetError(f"{relative(path)}: module {top} has no ports")
    return ports


# Tcl words and commands

class Word:
    def __init__(self, kind, text, line, expand=False):
        self.kind, self.text, self.line, self.expand = kind, text, line, expand

    def __repr__(self):
        return {"braced": "{%s}", "command": "[%s]", "variable": "$%s"}.get(self.kind, "%s") % self.text


def closing(text, start, where, opener, closer):
    """Index of the closer that matches the opener at start; brackets skip braced words"""
    depth, index = 0, start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{" and opener == "[":
            index = closing(text, index, where, "{", "}") + 1
            continue
        if char == opener:
            depth += 1
        elif char == closer:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise BudgetError(f"{where}: unbalanced {'brackets' if opener == '[' else 'braces'}")


def closing_bracket(text, start, where):
    return closing(text, start, where, "[", "]")


def closing_brace(text, start, where):
    return closing(text, start, where, "{", "}")


def parse_script(text, first_line, file):
    """Commands of a Tcl script as (line, words), with braced words kept for a later pass"""
    commands, position, length = [], 0, len(text)

    def line_at(offset):
        return first_line + text.count("\n", 0, offset)

    while position < length:
        while position < length and text[position] in " \t\n;":
            position += 1
        if position >= length:
            break
        if text[position] == "#":
            while position < length and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
            continue
        line = line_at(position)
        where = f"{file}:{line}"
        words = []
        while position < length and text[position] not in "\n;":
            if text[position] in " \t":
                position += 1
                continue
            if text.startswith("\\\n", position):
                position += 2
                continue
            expand = False
            if text.startswith("{*}", position) and position + 3 < length and text[position + 3] not in " \t\n":
                expand = True
                position += 3
            char = text[position]
            word_line = line_at(position)
            if char == "{":
                end = closing_brace(text, position, where)
                word = Word("braced", text[position + 1:end], word_line, expand)
            elif char == "[":
                end = closing_bracket(text, position, where)
                word = Word("command", text[position + 1:end].strip(), word_line, expand)
            elif char == '"':
                end = text.find('"', position + 1)
                if end < 0:
                    raise BudgetError(f"{where}: unbalanced quotes")
                word = Word("literal", text[position + 1:end], word_line, expand)
            elif char == "$":
                name = re.match(r"\$(?:\{([^}]+)\}|((?:::)?[A-Za-z_][\w:]*))", text[position:])
                if not name:
                    raise BudgetError(f"{where}: can't read the variable at {text[position:position + 20]!r}")
                end = position + name.end() - 1
                word = Word("variable", name.group(1) or name.group(2), word_line, expand)
            else:
                end = position
                while end + 1 < length and text[end + 1] not in " \t\n;":
                    end = closing_bracket(text, end + 1, where) if text[end + 1] == "[" else end + 1
                word = Word("literal", text[position:end + 1], word_line, expand)
            position = end + 1
            if position < length and text[position] not in " \t\n;" and not text.startswith("\\\n", position):
                raise BudgetError(f"{where}: can't split the command into words near {text[position:position + 20]!r}")
            words.append(word)
        if words:
            commands.append((where, words))
    return commands


# Constraints of one mode

class Mode:
    def __init__(self, name, ports, top):
        self.name = name
        self.top = top
        self.ports = ports
        self.bits = {bit: port for port in ports for bit in port["bits"]}
        self.variables = {}
        self.clocks = {}
        self.uncertainty = {}
        self.helper = False
        self.scale = 1.0
        self.held = {}
        self.delays = {}
        self.conditional = {}
        self.exempt = {}
        self.notes = {}
        self.groups = []
        self.references = []
        self.parse_errors = []
        self.errors = []

    # Port patterns

    def match(self, pattern, where):
        expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                        for char in pattern.replace("\\", "")) + "$")
        found = []
        for port in self.ports:
            if expression.match(port["name"]):
                found.extend(port["bits"])
            else:
                found.extend(bit for bit in port["bits"] if bit != port["name"] and expression.match(bit))
        if not found:
            self.errors.append(f"{where}: pattern {pattern} matches no port of {self.top}")
        return found

    def port_set(self, word, where):
        """Bits and label of an object argument: [get_ports ...] or a variable that holds one"""
        if word.kind == "variable":
            value = self.variables.get(word.text)
            if not isinstance(value, dict) or value.get("kind") != "ports":
                raise BudgetError(f"{where}: ${word.text} holds no get_ports result")
            return value
        if word.kind != "command":
            raise BudgetError(f"{where}: can't read the ports {word!r}")
        inner = parse_script(word.text, word.line, where.rsplit(":", 1)[0])
        if len(inner) != 1 or inner[0][1][0].text != "get_ports":
            raise BudgetError(f"{where}: [{word.text}] is not a get_ports of port names")
        arguments = inner[0][1][1:]
        if not arguments or any(argument.kind not in ("braced", "literal") or argument.text.startswith("-")
                                for argument in arguments):
            raise BudgetError(f"{where}: can't read the patterns of [{word.text}]")
        patterns = [pattern for argument in arguments for pattern in argument.text.split()]
        bits = []
        for pattern in patterns:
            bits.extend(bit for bit in self.match(pattern, where) if bit not in bits)
        return {"kind": "ports", "patterns": patterns, "bits": bits, "label": " ".join(patterns), "where": where}

    def check_patterns(self, words, where):
        for word in words:
            if word.kind == "command" and re.match(r"get_ports\b", word.text):
                self.port_set(word, where)
            elif word.kind in ("command", "braced") and "get_ports" in word.text:
                for _, inner in parse_script(word.text, word.line, where.rsplit(":", 1)[0]):
                    self.check_patterns(inner, where)

    # Commands

    def run(self, commands, conditions):
        for where, words in commands:
            try:
                self.command(where, words, conditions)
            except BudgetError as error:
                self.parse_errors.append(str(error))

    def command(self, where, words, conditions):
        name = words[0].text if words[0].kind == "literal" else None
        file = where.rsplit(":", 1)[0]
        if name == "if":
            self.branches(where, words, conditions, file)
            return
        if name in ("proc", "foreach", "for", "while", "switch", "eval", "uplevel"):
            if re.search(r"set_(input|output)_delay|set_case_analysis|create_clock|get_ports",
                         " ".join(word.text for word in words)):
                raise BudgetError(f"{where}: port constraints inside {name}, which the table can't follow")
            return
        if any("CORNER" in condition for condition, _ in conditions) or any("-corner" == word.text for word in words):
            if name in ("set_input_delay", "set_output_delay", "set_case_analysis", "create_clock", "set"):
                raise BudgetError(f"{where}: {name} depends on the corner, so one figure can't serve SS and FF")
        handler = {"set": self.assign, "source": self.source, "create_clock": self.create_clock,
                   "set_clock_uncertainty": self.set_uncertainty, "set_units": self.set_units,
                   "set_case_analysis": self.case_analysis, "set_input_delay": self.delay,
                   "set_output_delay": self.delay, "set_false_path": self.exception,
                   "set_multicycle_path": self.exception, "set_max_delay": self.exception,
                   "set_min_delay": self.exception}.get(name)
        if handler:
            handler(where, words, conditions)
        elif name in IGNORED:
            self.check_patterns(words[1:], where)
        elif name == "create_generated_clock":
            raise BudgetError(f"{where}: create_generated_clock, which the table does not cover")
        else:
            if re.search(r"get_ports|all_inputs|all_outputs", " ".join(word.text for word in words)):
                raise BudgetError(f"{where}: {name} refers to ports in a way that the table can't follow")

    def branches(self, where, words, conditions, file):
        index, previous = 1, []
        while index < len(words):
            if words[index].kind != "braced" or index + 1 >= len(words) or words[index + 1].kind != "braced":
                raise BudgetError(f"{where}: can't read the if command")
            condition = words[index].text.strip()
            body = words[index + 1]
            self.run(parse_script(body.text, body.line, file), conditions + [(c, False) for c in previous]
                     + [(condition, True)])
            previous.append(condition)
            index += 2
            if index >= len(words):
                return
            keyword = words[index].text
            if keyword == "elseif":
                index += 1
            elif keyword == "else" and index + 1 < len(words) and words[index + 1].kind == "braced":
                body = words[index + 1]
                self.run(parse_script(body.text, body.line, file), conditions + [(c, False) for c in previous])
                if index + 2 != len(words):
                    raise BudgetError(f"{where}: words after the else branch")
                return
            else:
                raise BudgetError(f"{where}: can't read the if command")

    def assign(self, where, words, conditions):
        if len(words) != 3:
            return
        target, value = words[1].text, words[2]
        if value.kind == "command" and re.match(r"get_ports\b", value.text):
            ports = self.port_set(value, where)
            ports["label"] = f"${target}"
            self.variables[target] = ports
        elif value.kind == "command" and re.match(r"at_mean_arrival\b", value.text):
            clock = value.text.split()
            if len(clock) != 2:
                raise BudgetError(f"{where}: can't read [{value.text}]")
            if not self.helper:
                raise BudgetError(f"{where}: at_mean_arrival before {MEAN_HELPER} is sourced")
            self.variables[target] = {"kind": "reference", "clock": clock[1], "reference": "at the mean arrival",
                                      "where": where}
            self.references.append((where, clock[1]))
        elif value.kind in ("literal", "braced"):
            self.variables[target] = {"kind": "text", "text": value.text}
        else:
            self.variables[target] = {"kind": "unknown", "where": where}

    def source(self, where, words, conditions):
        if len(words) == 2 and words[1].text == MEAN_HELPER:
            self.helper = True
            return
        raise BudgetError(f"{where}: sources {words[1].text if len(words) > 1 else ''}, which the table can't follow")

    def create_clock(self, where, words, conditions):
        options, targets = options_of(words[1:], {"-name": 1, "-period": 1, "-waveform": 1, "-add": 0}, where)
        if "-period" not in options:
            raise BudgetError(f"{where}: create_clock without -period")
        period = float(options["-period"].text) * self.scale
        bits = []
        for target in targets:
            bits.extend(self.port_set(target, where)["bits"])
        name = options["-name"].text if "-name" in options else (bits[0] if bits else None)
        if name is None:
            raise BudgetError(f"{where}: create_clock without a name or a source")
        self.clocks[name] = {"period": period, "bits": bits, "where": where, "conditions": conditions}

    def set_uncertainty(self, where, words, conditions):
        options, targets = options_of(words[1:], {"-setup": 0, "-hold": 0}, where)
        if len(targets) != 2 or targets[1].kind != "command" or not targets[1].text.startswith("get_clocks"):
            return
        sides = [side for side in ("setup", "hold") if f"-{side}" in options] or ["setup", "hold"]
        for clock in targets[1].text.split()[1:]:
            for side in sides:
                self.uncertainty[(clock.strip("{}"), side)] = float(targets[0].text) * self.scale

    def set_units(self, where, words, conditions):
        options, _ = options_of(words[1:], {"-time": 1, "-capacitance": 1, "-resistance": 1, "-voltage": 1,
                                            "-current": 1, "-power": 1}, where)
        if "-time" in options:
            unit = options["-time"].text.lower()
            scales = {"ps": 1.0, "1ps": 1.0, "ns": 1000.0, "1ns": 1000.0}
            if unit not in scales:
                raise BudgetError(f"{where}: time unit {unit} is not ps or ns")
            self.scale = scales[unit]

    def case_analysis(self, where, words, conditions):
        if len(words) != 3:
            raise BudgetError(f"{where}: can't read set_case_analysis")
        value = words[1].text
        for bit in self.port_set(words[2], where)["bits"]:
            self.held[bit] = {"value": value, "where": where, "conditions": conditions}

    def delay(self, where, words, conditions):
        kind = "input" if words[0].text == "set_input_delay" else "output"
        clock, edge, reference, reference_where = None, "rise", None, None
        sides, positional = [], []
        index = 1
        while index < len(words):
            word = words[index]
            if word.expand:
                value = self.variables.get(word.text) if word.kind == "variable" else None
                if not value or value["kind"] != "reference":
                    raise BudgetError(f"{where}: can't parse {{*}}{word!r} of this set_{kind}_delay")
                clock, reference, reference_where = value["clock"], value["reference"], value["where"]
            elif word.kind == "literal" and word.text == "-clock":
                index += 1
                if index >= len(words) or words[index].kind != "literal":
                    raise BudgetError(f"{where}: can't parse the clock of this set_{kind}_delay")
                clock = words[index].text
            elif word.kind == "literal" and word.text == "-reference_pin":
                index += 1
                if index >= len(words):
                    raise BudgetError(f"{where}: can't parse the reference pin of this set_{kind}_delay")
                reference = f"reference pin {words[index]!r}"
            elif word.kind == "literal" and word.text in DELAY_FLAGS:
                if word.text in ("-max", "-min"):
                    sides.append(word.text[1:])
                elif word.text == "-clock_fall":
                    edge = "fall"
            elif word.kind == "literal" and word.text.startswith("-") and not re.match(r"-?[\d.]", word.text[1:]):
                raise BudgetError(f"{where}: can't parse the option {word.text} of this set_{kind}_delay")
            else:
                positional.append(word)
            index += 1
        if len(positional) != 2:
            raise BudgetError(f"{where}: can't parse the delay and ports of this set_{kind}_delay")
        amount = positional[0]
        if amount.kind == "variable":
            value = self.variables.get(amount.text)
            amount = Word("literal", value["text"], amount.line) if value and value["kind"] == "text" else amount
        try:
            value = float(amount.text) * self.scale if amount.kind in ("literal", "braced") else None
        except ValueError:
            value = None
        if value is None:
            raise BudgetError(f"{where}: can't parse the delay of this set_{kind}_delay ({amount!r})")
        if clock is None:
            raise BudgetError(f"{where}: set_{kind}_delay names no clock")
        if clock not in self.clocks:
            raise BudgetError(f"{where}: set_{kind}_delay counts from {clock}, which this mode does not create")
        ports = self.port_set(positional[1], where)
        entry = {"kind": kind, "value": value, "clock": clock, "edge": edge, "reference": reference,
                 "reference_where": reference_where, "where": where, "conditions": conditions}
        for side in sides or ["max", "min"]:
            if not conditions:
                self.groups.append(dict(entry, side=side, label=ports["label"], patterns=ports["patterns"]))
            for bit in ports["bits"]:
                if self.bits[bit]["direction"] != kind:
                    self.errors.append(f"{where}: {bit} is an {self.bits[bit]['direction']}, but gets an {kind} delay")
                if conditions:
                    self.conditional[(bit, side)] = dict(entry, side=side)
                    self.notes.setdefault(bit, []).append((f"-{side} {kind} delay {number(value)} ps", where,
                                                           conditions))
                else:
                    self.delays[(bit, side)] = dict(entry, side=side)

    def exception(self, where, words, conditions):
        command = words[0].text
        flags = {"-from": 1, "-to": 1, "-through": 1, "-setup": 0, "-hold": 0, "-start": 0, "-end": 0,
                 "-rise_from": 1, "-fall_from": 1, "-rise_to": 1, "-fall_to": 1, "-ignore_clock_latency": 0}
        options, rest = options_of(words[1:], flags, where)
        sides = [side for side in ("setup", "hold") if f"-{side}" in options]
        text = {"set_false_path": "false path", "set_max_delay": "max delay", "set_min_delay": "min delay",
                "set_multicycle_path": "multicycle"}[command]
        if rest:
            text += f" {rest[0].text}"
        if len(sides) == 1:
            text += f" for {sides[0]}"
        for key in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            word = options.get(key)
            if word is None:
                continue
            if word.kind != "variable" and not re.match(r"get_ports\b", word.text):
                self.check_patterns([word], where)
                continue
            for bit in self.port_set(word, where)["bits"]:
                # Only a false path that always holds exempts the port from a budget, and its cells say so
                if command != "set_false_path" or key == "-through" or conditions:
                    self.notes.setdefault(bit, []).append((text, where, conditions))
                    continue
                exempted = {"setup": ["max"], "hold": ["min"]}[sides[0]] if len(sides) == 1 else ["max", "min"]
                for side in exempted:
                    self.exempt[(bit, side)] = where


def options_of(words, flags, where):
    options, rest, index = {}, [], 0
    while index < len(words):
        word = words[index]
        if word.kind == "literal" and word.text in flags:
            if flags[word.text]:
                if index + 1 >= len(words):
                    raise BudgetError(f"{where}: {word.text} has no value")
                options[word.text] = words[index + 1]
                index += 1
            else:
                options[word.text] = word
        elif word.kind == "literal" and word.text.startswith("-") and not re.match(r"-?[\d.]", word.text[1:]):
            raise BudgetError(f"{where}: can't parse the option {word.text}")
        else:
            rest.append(word)
        index += 1
    return options, rest


def condition_text(conditions):
    phrases = []
    for condition, holds in conditions:
        negated = condition.startswith("!")
        plain = condition[1:].strip() if negated else condition
        found = re.fullmatch(r"\[info exists (?:::)?(?:env\((\w+)\)|(\w+))\]", plain)
        if found:
            name = found.group(1) or found.group(2)
            phrases.append(f"{'unless' if negated == holds else 'while'} {name} is set")
        else:
            phrases.append(f"{'if' if holds else 'unless'} {condition}")
    return " and ".join(phrases)


def read_mode(name, files, ports, top):
    mode = Mode(name, ports, top)
    for path in files:
        if not os.path.isfile(path):
            raise BudgetError(f"constraints {relative(path)} of mode {name} not found")
        with open(path) as handle:
            text = handle.read()
        try:
            mode.run(parse_script(text, 1, relative(path)), [])
        except BudgetError as error:
            mode.parse_errors.append(str(error))
    if not mode.clocks and not mode.parse_errors:
        mode.parse_errors.append(f"mode {name} creates no clock")
    return mode


# Coverage and rows

def explain(mode, port):
    """One row of the port in this mode; every bit must have the same budget"""
    rows, missing = [], {}
    for bit in port["bits"]:
        clock = next((clock for clock, entry in mode.clocks.items() if bit in entry["bits"]), None)
        held = mode.held.get(bit)
        held_always = held is not None and not held["conditions"]
        row = {"clock": clock, "held": held, "max": None, "min": None, "notes": mode.notes.get(bit, [])}
        for side in ("max", "min"):
            if (bit, side) in mode.delays:
                row[side] = mode.delays[(bit, side)]
            elif (bit, side) in mode.exempt:
                row[side] = {"exempt": mode.exempt[(bit, side)]}
            elif clock is None and not held_always:
                reason = ""
                if held:
                    condition = condition_text(held["conditions"])
                    reason += f" (its case analysis at {held['where']} is conditional: {condition})"
                if (bit, side) in mode.conditional:
                    only = mode.conditional[(bit, side)]
                    reason += f" (its delay at {only['where']} is conditional: {condition_text(only['conditions'])})"
                missing.setdefault((side, reason), []).append(bit)
        rows.append(row)

    # Name the whole port when every bit lacks the delay
    for (side, reason), bits in missing.items():
        name = f"{port['name']}{port['range']}" if len(bits) == len(port["bits"]) else " ".join(bits)
        mode.errors.append(f"{name} has no -{side} {port['direction']} delay in mode {mode.name} and is neither "
                           f"a clock nor held constant{reason}")

    first = rows[0]
    if any(describe(row) != describe(first) for row in rows[1:]):
        mode.errors.append(f"the bits of {port['name']} have different budgets in mode {mode.name}, "
                           "which one row a bus can't show")
    return first


def describe(row):
    def side(entry):
        if entry is None:
            return None
        return tuple(sorted((key, str(value)) for key, value in entry.items()))
    return (row["clock"], side(row["held"]), side(row["max"]), side(row["min"]), str(row["notes"]))


def cell(row, side):
    entry = row[side]
    if entry is None:
        return ""
    if "exempt" in entry:
        return "false path"
    return number(entry["value"])


def derived(row, mode):
    lines = []
    if row["clock"]:
        lines.append(mode.clocks[row["clock"]]["where"])
    if row["held"] and not row["max"] and not row["min"]:
        lines.append(row["held"]["where"])
    for side in ("max", "min"):
        entry = row[side]
        if entry:
            lines.append(entry.get("where") or entry.get("exempt"))
    merged = []
    for where in lines:
        file, line = where.rsplit(":", 1)
        if merged and merged[-1][0] == file:
            if line not in merged[-1][1]:
                merged[-1][1].append(line)
        else:
            merged.append((file, [line]))
    return ", ".join(f"``{file}:{', '.join(numbers)}``" for file, numbers in merged)


def reference_text(row, mode):
    if row["clock"]:
        clock = mode.clocks[row["clock"]]
        return f"defines ``{row['clock']}``, {number(clock['period'])} ps"
    entry = row["max"] if row["max"] and "exempt" not in row["max"] else row["min"]
    if not entry or "exempt" in entry:
        return ""
    edge = "falling edge" if entry["edge"] == "fall" else "rising edge"
    return f"``{entry['clock']}`` {edge}" + (f" {entry['reference']}" if entry["reference"] else "")


def notes_text(row, mode):
    sentences = []
    if row["clock"]:
        sentences.append("Clock port, so it carries no delay.")
    held = row["held"]
    if held:
        condition = condition_text(held["conditions"])
        text = f"Held at {held['value']} by case analysis"
        if row["max"] or row["min"]:
            text += f" (``{held['where']}``)"
        if condition:
            text += f" {condition}"
        elif not row["max"] and not row["min"]:
            text += ", so it carries no delay"
        sentences.append(text + ".")
    # Join exceptions that share a condition
    joined = {}
    for text, where, conditions in row["notes"]:
        key = condition_text(conditions)
        texts, places = joined.setdefault(key, ([], []))
        texts.append(text)
        places.append(where)
    for condition, (texts, places) in joined.items():
        summary = " and ".join(texts)
        file = places[0].rsplit(":", 1)[0]
        if all(place.startswith(file + ":") for place in places):
            lines = f"``{file}:{', '.join(place.rsplit(':', 1)[1] for place in places)}``"
        else:
            lines = ", ".join(f"``{place}``" for place in places)
        sentences.append(f"{summary[0].upper()}{summary[1:]} ({lines}){' ' + condition if condition else ''}.")
    return " ".join(sentences)


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}".rstrip())
    return lines + [""]


def generate(top, rtl, modes):
    say(f"reading the ports of {top} from {relative(rtl)}")
    ports = read_ports(rtl, top)
    say(f"{len(ports)} ports, {sum(port['width'] for port in ports)} bits")

    parsed = []
    for name, files in modes:
        say(f"reading mode {name} from {', '.join(relative(path) for path in files)}")
        mode = read_mode(name, files, ports, top)
        if mode.parse_errors:
            raise BudgetError("\n".join(mode.parse_errors))
        parsed.append(mode)

    # Explain every port in every mode
    rows, errors = [], []
    for port in ports:
        for mode in parsed:
            row = explain(mode, port)
            rows.append([f"``{port['name']}{port['range']}``", port["direction"], str(port["width"]), mode.name,
                         cell(row, "max"), cell(row, "min"), reference_text(row, mode), derived(row, mode),
                         notes_text(row, mode)])
    for mode in parsed:
        errors.extend(dict.fromkeys(mode.errors))
    if errors:
        raise BudgetError("\n".join(errors))

    # Budget left to the slice by group
    groups = []
    for mode in parsed:
        for group in mode.groups:
            if group["side"] != "max":
                continue
            period = mode.clocks[group["clock"]]["period"]
            uncertainty = mode.uncertainty.get((group["clock"], "setup"), 0.0)
            left = period - group["value"]
            members = " ".join(f"``{pattern}``" for pattern in group["patterns"])
            if group["label"].startswith("$"):
                members += f" (``{group['label'][1:]}``)"
            groups.append([members, mode.name, group["kind"], number(group["value"]),
                           number(period), number(left), number(left - uncertainty), f"``{group['where']}``"])
        say(f"mode {mode.name}: {sum(1 for group in mode.groups if group['side'] == 'max')} groups, "
            f"every port explained")

    references = {}
    for mode in parsed:
        for where, clock in mode.references:
            references.setdefault(clock, []).append(where)
    sources = [relative(rtl)] + [relative(path) for _, files in modes for path in files]
    lines = [f".. Generated by {SCRIPT} from {', '.join(sources)}.",
             ".. Do not edit this file by hand: change the RTL or the constraints and run make port-budgets.", ""]
    text = (f"The constraints of {'both modes' if len(parsed) == 2 else 'every mode'} set one figure for every "
            "corner, so each delay below holds at SS and at FF alike. Delays are in ps and count from the clock "
            "edge named in each row.")
    for clock, places in references.items():
        text += (f" The mean arrival is the reference that ``at_mean_arrival {clock}`` gives "
                 f"({', '.join(f'``{where}``' for where in places)}).")
    lines += [text, ""]
    lines += table(f"Ports of ``{top}``", [14, 7, 5, 5, 5, 5, 14, 18, 27],
                   ["Port", "Direction", "Width", "Mode", "Max (ps)", "Min (ps)", "Clock and reference",
                    "Derived from", "Note"], rows)
    lines += ["The budget left to the slice is the period less the external delay, which the last column also "
              "takes the setup uncertainty from.", ""]
    lines += table("Budget left to the slice", [34, 5, 6, 5, 6, 7, 9, 18],
                   ["Ports", "Mode", "Direction", "Max (ps)", "Period (ps)", "Left (ps)",
                    "Less uncertainty (ps)", "Derived from"], groups)
    return "\n".join(lines).rstrip() + "\n", parsed


# Inputs of the real slice

def slice_inputs():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    top = design["top"]
    rtl = None
    for file in design["files"]:
        path = os.path.join(ROOT, file)
        with open(path) as handle:
            if re.search(rf"\bmodule\s+{re.escape(top)}\b", strip_comments(handle.read())):
                rtl = path
    if rtl is None:
        raise BudgetError(f"no file of {DESIGN} holds module {top}")
    signoff = os.path.join(ROOT, "signoff", f"{top}.toml")
    with open(signoff, "rb") as handle:
        config = tomllib.load(handle)
    modes = [(mode["name"], [os.path.join(ROOT, path) for path in mode["sdc"]]) for mode in config.get("mode", [])]
    if not modes:
        raise BudgetError(f"{relative(signoff)} lists no mode")
    return top, rtl, modes, design


def check_period(design, parsed):
    """The main mode's clock must have the design's period, which also proves the SDC's unit"""
    mode = parsed[0]
    for clock in design.get("clocks", []):
        period = next((entry["period"] for entry in mode.clocks.values() if clock["port"] in entry["bits"]), None)
        if period is None or abs(period - clock["period_ns"] * 1000) > 0.5:
            raise BudgetError(f"mode {mode.name} clocks {clock['port']} at {period} ps, but {DESIGN} gives "
                              f"{clock['period_ns']} ns")


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def selftest():
    cases = os.path.join(ROOT, CASES)
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for case, expected in SELFTEST:
            rtl = os.path.join(cases, f"{case}.sv")
            sdc = sorted(glob.glob(os.path.join(cases, f"{case}_*.sdc")))
            if not os.path.isfile(rtl) or not sdc:
                say(f"selftest: FAIL, case {case} lacks its RTL or constraints in {CASES}")
                failed += 1
                continue
            out = os.path.join(work, f"{case}.rst")
            command = [sys.executable, os.path.abspath(__file__), "--top", "case_slice", "--rtl", rtl, "--out", out]
            for path in sdc:
                command += ["--sdc", f"{os.path.basename(path)[len(case) + 1:-4]}={path}"]
            say(f"selftest: case {case}")
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            output = result.stdout + result.stderr
            if expected is None:
                names = [port["name"] for port in read_ports(rtl, "case_slice")]
                written = open(out).read() if os.path.isfile(out) else ""
                missing = [name for name in names if f"``{name}" not in written]
                if result.returncode != 0 or missing:
                    print(output, end="")
                    say(f"selftest: FAIL, case {case} should pass"
                        + (f" with a row for {', '.join(missing)}" if missing else ""))
                    failed += 1
            elif result.returncode == 0 or expected not in output:
                print(output, end="")
                say(f"selftest: FAIL, case {case} should fail with '{expected}'")
                failed += 1
            else:
                say(f"selftest: case {case} failed as it should: "
                    f"{next(line for line in output.splitlines() if expected in line).strip()}")
    if failed:
        say(f"selftest: FAIL, {failed} of {len(SELFTEST)} cases")
        return 1
    say(f"selftest: PASS, the good case passed and the {len(SELFTEST) - 1} bad cases failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Port budget table of the slice for the integration notes")
    parser.add_argument("--out", default=os.path.join(ROOT, OUT))
    parser.add_argument("--check", action="store_true", help="fail when the committed table is stale")
    parser.add_argument("--selftest", action="store_true", help="run the cases in " + CASES)
    parser.add_argument("--top", help="module name, with --rtl and --sdc instead of the slice's own files")
    parser.add_argument("--rtl")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()

    try:
        if arguments.top:
            if not arguments.rtl or not arguments.sdc:
                raise BudgetError("--top needs --rtl and at least one --sdc MODE=FILE")
            modes = {}
            for item in arguments.sdc:
                name, _, path = item.partition("=")
                if not path:
                    raise BudgetError(f"--sdc {item} is not MODE=FILE")
                modes.setdefault(name, []).append(path)
            text, _ = generate(arguments.top, arguments.rtl, list(modes.items()))
        else:
            top, rtl, modes, design = slice_inputs()
            text, parsed = generate(top, rtl, modes)
            check_period(design, parsed)
    except (BudgetError, OSError) as error:
        for line in str(error).splitlines():
            say(f"FAIL {line}")
        return 1

    if arguments.check:
        if not os.path.isfile(arguments.out):
            say(f"FAIL {relative(arguments.out)} is missing, run make port-budgets")
            return 1
        with open(arguments.out) as handle:
            committed = handle.read()
        with tempfile.NamedTemporaryFile("w", suffix=".rst", delete=False) as handle:
            handle.write(text)
            fresh = handle.name
        try:
            if committed != text:
                diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), relative(arguments.out),
                                            fresh, lineterm="")
                for line in list(diff)[:40]:
                    print(line)
                say(f"FAIL {relative(arguments.out)} is stale, run make port-budgets")
                return 1
        finally:
            os.unlink(fresh)
        say(f"PASS {relative(arguments.out)} matches the RTL and the constraints")
        return 0

    write(arguments.out, text)
    say(f"wrote {relative(arguments.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
