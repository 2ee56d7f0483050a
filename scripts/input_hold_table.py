#!/usr/bin/env python3
# Hold at the input ports

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

MODE_ORDER = ("func", "shift")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBERTY = {
    "slow": f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
}
HOLD_TYPES = {"hold_rising": "rise", "hold_falling": "fall", "removal_rising": "rise", "removal_falling": "fall"}
# Words of a data edge in the table
EDGE_WORDS = {"rise": "rising", "fall": "falling"}
OTHER_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling", "min_pulse_width",
               "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def progress(message):
    print(message, flush=True)


# Liberty reader

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token == "\\":
            fail(f"{path}: stray backslash at line {text.count(chr(10), 0, match.start()) + 1}")
        tokens.append((token, match.start()))

    def line_of(position):
        return text.count("\n", 0, tokens[min(position, len(tokens) - 1)][1]) + 1

    def parse_body(group, at):
        while at < len(tokens):
            word = tokens[at][0]
            if word == "}":
                return at + 1
            if word in "{}();:,":
                fail(f"{path}: unexpected '{word}' at line {line_of(at)}")
            name = word
            at += 1
            if at >= len(tokens):
                break
            mark = tokens[at][0]
            if mark == ":":
                at += 1
                value = []
                while at < len(tokens) and tokens[at][0] not in (";", "}"):
                    value.append(unquote(tokens[at][0]))
                    at += 1
                if at < len(tokens) and tokens[at][0] == ";":
                    at += 1
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                start = at
                at += 1
                args = []
                while at < len(tokens) and tokens[at][0] != ")":
                    if tokens[at][0] != ",":
                        args.append(unquote(tokens[at][0]))
                    at += 1
                if at >= len(tokens):
                    fail(f"{path}: unclosed '(' at line {line_of(start)}")
                at += 1
                if at < len(tokens) and tokens[at][0] == "{":
                    child = Group(name, args, line_of(start))
                    group.groups.append(child)
                    at = parse_body(child, at + 1)
                else:
                    group.complex.setdefault(name, []).append(args)
                    if at < len(tokens) and tokens[at][0] == ";":
                        at += 1
            else:
                fail(f"{path}: cannot read the statement '{name}' at line {line_of(at)}")
        if group.kind != "file":
            fail(f"{path}: group {group.kind} ({group.name()}) of line {group.line} is not closed")
        return at

    top = Group("file", [], 1)
    parse_body(top, 0)
    libraries = top.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    library.path = path
    library.templates = {template.name(): template for template in library.children("lu_table_template")}
    return library


def numbers(arguments, where):
    values = []
    for argument in arguments:
        for item in argument.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                values.append(float(item))
            except ValueError:
                fail(f"unparsed table: '{item}' is not a number ({where})")
    return values


class Table:
    def __init__(self, library, group, where):
        self.where = where
        if group.name() == "scalar":
            variables, axes = [], []
        else:
            template = library.templates.get(group.name())
            if template is None:
                fail(f"unparsed table: template {group.name()} is not defined ({where})")
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
            axes = []
            for number, variable in enumerate(variables, 1):
                source = group if f"index_{number}" in group.complex else template
                if f"index_{number}" not in source.complex:
                    fail(f"unparsed table: no index_{number} for {variable} ({where})")
                axes.append(numbers(source.complex[f"index_{number}"][0], where))
        if len(variables) > 2:
            fail(f"unparsed table: {len(variables)} variables ({where})")
        if "values" not in group.complex:
            fail(f"unparsed table: no values ({where})")
        values = numbers(group.complex["values"][0], where)
        expected = 1
        for axis in axes:
            expected *= len(axis)
            if not axis or any(later <= earlier for earlier, later in zip(axis, axis[1:])):
                fail(f"unparsed table: index not increasing ({where})")
        if len(values) != expected:
            fail(f"unparsed table: {len(values)} values where the index gives {expected} ({where})")
        self.variables = variables
        self.axes = axes
        self.values = values

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                fail(f"unparsed table: variable {variable} is not known here ({self.where})")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        first, second = self.axes
        rows = [self.values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        column = [interpolate(second, row, point[self.variables[1]]) for row in rows]
        return interpolate(first, column, point[self.variables[0]])


# Interpolate linearly, and extrapolate from the end intervals as static timing does
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def cell_group(library, name):
    for cell in library.children("cell"):
        if cell.name() == name:
            return cell
    fail(f"{library.path}: no cell {name}")


def cell_pins(cell):
    pins = []
    for child in cell.groups:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.children("pin"))
    return pins


def pin_capacitance(pin, transition):
    value = pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance"))
    if value is None:
        return 0.0
    return float(value)


# LEF reader

def read_lef_pins(path, design):
    pins = {}
    in_macro = False
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1 and words[1] == design:
            in_macro = True
        elif in_macro and words[0] == "END" and len(words) > 1 and words[1] == design:
            in_macro = False
        elif in_macro and words[0] == "PIN" and len(words) > 1:
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL"}
        elif in_macro and current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1]
        elif in_macro and current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif in_macro and current and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
    if not pins:
        fail(f"{path}: no pins of macro {design}")
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


# Constraints reader
# Reads the hand-off SDC as Tcl with variables, lists and the object queries that it uses. A
# command that could change a hold requirement and is not handled here stops the script.

IGNORED_COMMANDS = {"set_output_delay", "set_load", "set_max_fanout", "set_max_transition",
                    "set_max_capacitance", "set_max_delay", "set_propagated_clock", "set_clock_groups",
                    "group_path", "set_units"}
ARRIVAL = re.compile(r"^#\s+arrival\s+(\S+)\s+(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$")


class Collection:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = list(names)


def glob_pattern(pattern):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{expression}$")


class Constraints:
    def __init__(self, path, ports, directions):
        self.path = path
        self.ports = ports
        self.directions = directions
        self.variables = {}
        self.clocks = {}
        self.uncertainty = {}
        self.case = {}
        self.hold_false = set()
        self.partial_false = []
        self.derates = {}
        self.drivers = {}
        self.transitions = {}
        self.input_delays = {}
        self.arrivals = {}
        self.first_mention = {}
        self.delay_mention = {}
        self.line = 0
        text = Path(path).read_text()
        for line in text.splitlines():
            match = ARRIVAL.match(line)
            if match:
                corner, clock, pin, early, late = match.groups()
                self.arrivals[(corner, pin)] = (clock, float(early), float(late))
        for line, command in split_commands(text):
            self.line = line
            self.evaluate(command)

    def error(self, message):
        fail(f"{self.path}:{self.line}: {message}")

    def evaluate(self, command):
        words = []
        for kind, word in split_words(command, self):
            if kind == "literal":
                words.append(word)
            elif kind == "expand":
                value = self.substitute(word)
                if isinstance(value, list):
                    words.extend(value)
                elif isinstance(value, str):
                    words.extend(split_list(value, self))
                else:
                    words.append(value)
            else:
                words.append(self.substitute(word))
        if not words:
            return ""
        name = words[0]
        handler = getattr(self, "command_" + str(name), None)
        if handler is None:
            if name in IGNORED_COMMANDS:
                return ""
            self.error(f"unsupported command {name}")
        return handler(words[1:])

    def substitute(self, word):
        if word.startswith("$") and re.fullmatch(r"\$[A-Za-z_][A-Za-z0-9_]*", word):
            return self.variable(word[1:])
        if word.startswith("[") and word.endswith("]") and matching_bracket(word, 0) == len(word) - 1:
            return self.evaluate(word[1:-1])
        pieces = []
        at = 0
        while at < len(word):
            if word[at] == "[":
                end = matching_bracket(word, at)
                if end < 0:
                    self.error(f"unclosed bracket in {word}")
                value = self.evaluate(word[at + 1:end])
                at = end + 1
            elif word[at] == "$":
                match = re.match(r"\$([A-Za-z_][A-Za-z0-9_]*)", word[at:])
                if not match:
                    self.error(f"cannot read {word}")
                value = self.variable(match.group(1))
                at += match.end()
            else:
                pieces.append(word[at])
                at += 1
                continue
            if not isinstance(value, str):
                self.error(f"an object list stands inside the word {word}")
            pieces.append(value)
        return "".join(pieces)

    def variable(self, name):
        if name not in self.variables:
            self.error(f"variable {name} is not set")
        return self.variables[name]

    def options(self, args, flags, valued):
        found = {}
        rest = []
        at = 0
        while at < len(args):
            word = args[at]
            if isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
                if word in flags:
                    found[word] = True
                elif word in valued:
                    if at + 1 >= len(args):
                        self.error(f"{word} has no value")
                    found[word] = args[at + 1]
                    at += 1
                else:
                    self.error(f"unsupported option {word}")
            else:
                rest.append(word)
            at += 1
        return found, rest

    def objects(self, value, kind):
        if isinstance(value, Collection):
            if value.kind != kind:
                self.error(f"expected {kind}s, found {value.kind}s")
            return value.names
        if isinstance(value, str):
            if kind == "port":
                return self.match_ports(split_list(value, self))
            if kind == "clock":
                return self.match_clocks(split_list(value, self))
            return split_list(value, self)
        if isinstance(value, list):
            names = []
            for item in value:
                names.extend(self.objects(item, kind))
            return names
        self.error(f"cannot read {value!r} as {kind}s")

    def match_ports(self, patterns):
        names = []
        for pattern in patterns:
            expression = glob_pattern(pattern)
            found = [port for port in self.ports if expression.match(port)]
            if not found:
                self.error(f"get_ports {pattern} matches no port of the views")
            names.extend(found)
        return names

    def match_clocks(self, patterns):
        names = []
        for pattern in patterns:
            expression = glob_pattern(pattern)
            found = [clock for clock in self.clocks if expression.match(clock)]
            if not found:
                self.error(f"get_clocks {pattern} matches no clock")
            names.extend(found)
        return names

    def mention(self, ports):
        for port in ports:
            self.first_mention.setdefault(port, len(self.first_mention))

    def command_set(self, args):
        if len(args) != 2:
            self.error("set needs a name and a value")
        self.variables[args[0]] = args[1]
        return args[1]

    def command_list(self, args):
        return list(args)

    def command_source(self, args):
        self.error("the constraints source another file, which this script does not follow")

    def command_get_ports(self, args):
        found, rest = self.options(args, set(), set())
        names = []
        for item in rest:
            names.extend(self.objects(item, "port"))
        return Collection("port", names)

    def command_get_clocks(self, args):
        found, rest = self.options(args, set(), set())
        names = []
        for item in rest:
            names.extend(self.objects(item, "clock"))
        return Collection("clock", names)

    def command_get_pins(self, args):
        found, rest = self.options(args, set(), set())
        names = []
        for item in rest:
            names.extend(split_list(item, self) if isinstance(item, str) else self.objects(item, "pin"))
        return Collection("pin", names)

    def command_all_inputs(self, args):
        found, rest = self.options(args, {"-no_clocks"}, set())
        clock_ports = {port for ports in self.clocks.values() for port in ports}
        return Collection("port", [port for port in self.ports if self.directions[port] == "INPUT"
                                   and not ("-no_clocks" in found and port in clock_ports)])

    def command_all_registers(self, args):
        # Inner registers start no path from an input port, so they change no hold requirement here
        return Collection("register", [])

    def command_all_outputs(self, args):
        return Collection("port", [port for port in self.ports if self.directions[port] == "OUTPUT"])

    def command_current_design(self, args):
        return Collection("design", [])

    def command_create_clock(self, args):
        found, rest = self.options(args, {"-add"}, {"-name", "-period", "-waveform"})
        if len(rest) != 1:
            self.error("create_clock needs one port list")
        ports = self.objects(rest[0], "port")
        name = found.get("-name", ports[0] if ports else None)
        self.clocks[name] = ports

    def command_set_clock_uncertainty(self, args):
        found, rest = self.options(args, {"-setup", "-hold"}, set())
        if len(rest) != 2:
            self.error("set_clock_uncertainty needs a value and one clock list")
        if "-hold" in found or "-setup" not in found:
            for clock in self.objects(rest[1], "clock"):
                self.uncertainty[clock] = float(rest[0])

    def command_set_case_analysis(self, args):
        if len(args) != 2:
            self.error("set_case_analysis needs a value and one port list")
        ports = self.objects(args[1], "port")
        self.mention(ports)
        for port in ports:
            self.case[port] = args[0]

    def command_set_false_path(self, args):
        found, rest = self.options(args, {"-setup", "-hold"}, {"-from", "-to", "-through"})
        if rest:
            self.error("set_false_path has words outside its options")
        if "-setup" in found and "-hold" not in found:
            return
        origin = found.get("-from")
        if origin is None:
            return
        if isinstance(origin, Collection) and origin.kind == "port":
            if "-to" in found or "-through" in found:
                self.partial_false.append((self.line, origin.names))
                return
            self.mention(origin.names)
            self.hold_false.update(origin.names)

    def command_set_min_delay(self, args):
        self.error("set_min_delay changes a hold check, which this script does not model")

    def command_set_multicycle_path(self, args):
        self.error("set_multicycle_path can change a hold check, which this script does not model")

    def command_set_clock_transition(self, args):
        self.error("set_clock_transition is not modelled, the clocks are propagated from their pins")

    def command_set_timing_derate(self, args):
        found, rest = self.options(args, {"-early", "-late", "-cell_delay", "-net_delay", "-data", "-clock"},
                                   set())
        if len(rest) != 1:
            self.error("set_timing_derate needs one value")
        sides = [side for side in ("-early", "-late") if side in found] or ["-early", "-late"]
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in found] or ["-cell_delay", "-net_delay"]
        paths = [path for path in ("-data", "-clock") if path in found] or ["-data", "-clock"]
        for side in sides:
            for kind in kinds:
                for path in paths:
                    self.derates[(side[1:], kind[1:], path[1:])] = float(rest[0])

    def derate(self, side, path):
        return self.derates.get((side, "cell_delay", path), 1.0)

    def command_set_driving_cell(self, args):
        found, rest = self.options(args, set(), {"-lib_cell", "-pin", "-from_pin", "-library",
                                                 "-input_transition_rise", "-input_transition_fall"})
        if len(rest) != 1 or "-lib_cell" not in found:
            self.error("set_driving_cell needs -lib_cell and one port list")
        driver = {"cell": found["-lib_cell"], "pin": found.get("-pin"), "from_pin": found.get("-from_pin"),
                  "rise": float(found.get("-input_transition_rise", 0.0)),
                  "fall": float(found.get("-input_transition_fall", 0.0))}
        for port in self.objects(rest[0], "port"):
            self.drivers[port] = driver
            self.transitions.pop(port, None)

    def command_set_input_transition(self, args):
        found, rest = self.options(args, {"-rise", "-fall", "-min", "-max"}, set())
        if len(rest) != 2:
            self.error("set_input_transition needs a value and one port list")
        if "-max" in found and "-min" not in found:
            return
        transitions = [edge for edge in ("rise", "fall") if "-" + edge in found] or ["rise", "fall"]
        for port in self.objects(rest[1], "port"):
            self.drivers.pop(port, None)
            slews = self.transitions.setdefault(port, {"rise": 0.0, "fall": 0.0})
            for edge in transitions:
                slews[edge] = float(rest[0])

    def command_set_input_delay(self, args):
        found, rest = self.options(args, {"-min", "-max", "-add_delay"}, {"-clock", "-reference_pin"})
        if len(rest) != 2:
            self.error("set_input_delay needs a value and one port list")
        if "-clock" not in found:
            self.error("set_input_delay without -clock")
        clock = found["-clock"]
        clock = self.objects(clock, "clock")[0] if not isinstance(clock, str) else clock
        if clock not in self.clocks:
            self.error(f"set_input_delay names the unknown clock {clock}")
        reference = found.get("-reference_pin")
        if reference is not None:
            names = self.objects(reference, "pin")
            if len(names) != 1:
                self.error("a -reference_pin must name one pin")
            reference = names[0]
        ports = self.objects(rest[1], "port")
        self.mention(ports)
        for port in ports:
            self.delay_mention.setdefault(port, len(self.delay_mention))
        if "-max" in found and "-min" not in found:
            return
        for port in ports:
            entries = self.input_delays.setdefault(port, {})
            if "-add_delay" not in found:
                entries.clear()
            entries[clock] = (float(rest[0]), reference)


def matching_bracket(text, start):
    depth = 0
    brace = 0
    for at in range(start, len(text)):
        character = text[at]
        if character == "{":
            brace += 1
        elif character == "}":
            brace -= 1
        elif brace == 0 and character == "[":
            depth += 1
        elif brace == 0 and character == "]":
            depth -= 1
            if depth == 0:
                return at
    return -1


def split_commands(text):
    commands = []
    current = []
    braces = brackets = 0
    line = 1
    start = 1
    at = 0
    at_start = True
    while at < len(text):
        character = text[at]
        if at_start and character == "#":
            end = text.find("\n", at)
            at = len(text) if end < 0 else end
            continue
        if character == "\\" and at + 1 < len(text) and text[at + 1] == "\n":
            current.append(" ")
            line += 1
            at += 2
            continue
        if character == "\n":
            line += 1
        if braces == 0 and brackets == 0 and character in "\n;":
            command = "".join(current).strip()
            if command:
                commands.append((start, command))
            current = []
            at_start = True
            start = line
            at += 1
            continue
        if at_start and not character.isspace():
            at_start = False
            start = line
        if character == "{":
            braces += 1
        elif character == "}":
            braces -= 1
        elif braces == 0 and character == "[":
            brackets += 1
        elif braces == 0 and character == "]":
            brackets -= 1
        current.append(character)
        at += 1
    command = "".join(current).strip()
    if braces or brackets:
        fail(f"unbalanced braces or brackets near line {start}")
    if command:
        commands.append((start, command))
    return commands


def split_words(command, owner):
    words = []
    at = 0
    while at < len(command):
        if command[at].isspace():
            at += 1
            continue
        kind = "word"
        if command.startswith("{*}", at) and at + 3 < len(command) and not command[at + 3].isspace():
            kind = "expand"
            at += 3
        if command[at] == "{":
            depth = 0
            end = at
            while end < len(command):
                if command[end] == "{":
                    depth += 1
                elif command[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(command):
                owner.error("unclosed brace")
            text = command[at + 1:end]
            words.append(("expand_literal" if kind == "expand" else "literal", text))
            at = end + 1
            continue
        end = at
        depth = 0
        while end < len(command) and (depth > 0 or not command[end].isspace()):
            if command[end] == "[":
                depth += 1
            elif command[end] == "]":
                depth -= 1
            elif command[end] == "{" and depth > 0:
                close = end
                braces = 0
                while close < len(command):
                    if command[close] == "{":
                        braces += 1
                    elif command[close] == "}":
                        braces -= 1
                        if braces == 0:
                            break
                    close += 1
                end = close
            end += 1
        words.append((kind, command[at:end]))
        at = end
    result = []
    for kind, text in words:
        if kind == "expand_literal":
            result.extend(("literal", item) for item in split_list(text, owner))
        else:
            result.append((kind, text))
    return result


def split_list(text, owner):
    if not isinstance(text, str):
        owner.error(f"cannot read {text!r} as a list")
    return [word for kind, word in split_words(text, owner)]


# Driving cell at a port, as static timing applies it: the slew at the port and the delay beyond
# the cell's unloaded delay, with the cell's input slew from the constraints

def driver_arc(library, driver):
    cell = cell_group(library, driver["cell"])
    outputs = [pin for pin in cell_pins(cell) if pin.attributes.get("direction") == "output"]
    if driver["pin"]:
        outputs = [pin for pin in outputs if pin.name() == driver["pin"]]
    if len(outputs) != 1:
        fail(f"{library.path}: cannot find the driving pin {driver['pin']} of {driver['cell']}")
    arcs = [timing for timing in outputs[0].children("timing")
            if timing.attributes.get("timing_type", "combinational") == "combinational"
            and (driver["from_pin"] is None or timing.attributes.get("related_pin") == driver["from_pin"])]
    if len(arcs) != 1 or arcs[0].attributes.get("timing_sense") != "positive_unate":
        fail(f"{library.path}: {driver['cell']} needs one positive unate arc to be a driving cell here")
    return arcs[0]


def drive(library, driver, edge, load, where):
    if driver is None:
        return 0.0, 0.0
    arc = driver_arc(library, driver)
    tables = {}
    for kind in (f"cell_{edge}", f"{edge}_transition"):
        groups = arc.children(kind)
        if len(groups) != 1:
            fail(f"{library.path}: {driver['cell']} has no single {kind} table")
        tables[kind] = Table(library, groups[0], f"{library.path} {driver['cell']} {kind}")
    slew_in = driver[edge]
    point = {"input_net_transition": slew_in, "total_output_net_capacitance": load}
    unloaded = {"input_net_transition": slew_in, "total_output_net_capacitance": 0.0}
    slew = tables[f"{edge}_transition"].lookup(point)
    delay = tables[f"cell_{edge}"].lookup(point) - tables[f"cell_{edge}"].lookup(unloaded)
    if slew < 0:
        fail(f"negative driven slew at {where}")
    return slew, delay


# Hold requirement of each input bit in one view

def view_requirements(corner, mode, library, constraints, cell_library, lef_pins):
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{library.path}: expected one cell, found {len(cells)}")
    pins = {pin.name(): pin for pin in cell_pins(cells[0])}
    clock_ports = {port: clock for clock, ports in constraints.clocks.items() for port in ports}
    rows = {}
    for name, lef in lef_pins.items():
        if lef["direction"] != "INPUT" or name in clock_ports:
            continue
        pin = pins[name]
        where = f"{Path(library.path).name} pin {name}"
        holds = []
        others = 0
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in HOLD_TYPES:
                holds.append(timing)
            elif kind in OTHER_TYPES:
                others += 1
            else:
                fail(f"{where}: timing_type {kind} is not read by this script")
        if name in constraints.case:
            if holds:
                fail(f"{where}: a hold arc, although the constraints hold the port at {constraints.case[name]}")
            rows[name] = {"status": f"held at {constraints.case[name]} by case analysis"}
            continue
        if name in constraints.hold_false:
            if holds:
                fail(f"{where}: a hold arc, although the constraints drop hold from the port")
            rows[name] = {"status": "hold dropped by a false path in the constraints"}
            continue
        if not holds:
            if others == 0 and pin_capacitance(pin, "rise") == 0.0 and pin_capacitance(pin, "fall") == 0.0:
                rows[name] = {"status": "no load and no arc inside the block"}
                continue
            fail(f"{where}: no hold arc for the input port")

        edges = {}
        for timing in holds:
            kind = timing.attributes["timing_type"]
            clock_pin = timing.attributes.get("related_pin")
            if clock_pin not in clock_ports:
                fail(f"{where}: hold arc against {clock_pin}, which the constraints define no clock on")
            clock = clock_ports[clock_pin]
            edge = HOLD_TYPES[kind]
            clock_slew, clock_delay = drive(cell_library, constraints.drivers.get(clock_pin), edge,
                                            pin_capacitance(pins[clock_pin], edge), clock_pin)
            if clock_pin in constraints.transitions:
                clock_slew = constraints.transitions[clock_pin][edge]
            delays = constraints.input_delays.get(name, {})
            if clock not in delays:
                fail(f"{where}: hold arc against {clock}, but the constraints give the port no -min delay on it")
            budget, reference = delays[clock]
            reference_arrival = 0.0
            if reference is not None:
                if (corner, reference) not in constraints.arrivals:
                    fail(f"{constraints.path}: no {corner} arrival in the heading for the reference pin {reference}")
                reference_arrival = constraints.arrivals[(corner, reference)][1]
            if clock not in constraints.uncertainty:
                fail(f"{constraints.path}: no hold uncertainty on clock {clock}")
            uncertainty = constraints.uncertainty[clock]
            late_clock = clock_delay * constraints.derate("late", "clock")
            found = 0
            for data_edge in ("rise", "fall"):
                groups = timing.children(f"{data_edge}_constraint")
                if not groups:
                    continue
                if len(groups) > 1:
                    fail(f"{where}: several {data_edge}_constraint tables in one arc")
                found += 1
                table = Table(library, groups[0], f"{where} {kind} {data_edge}_constraint")
                slew, data_delay = drive(cell_library, constraints.drivers.get(name), data_edge,
                                         pin_capacitance(pin, data_edge), name)
                if name in constraints.transitions:
                    slew = constraints.transitions[name][data_edge]
                hold = table.lookup({"related_pin_transition": clock_slew, "constrained_pin_transition": slew})

                # Count the least -min delay from the reference arrival, as the hand-off budgets do
                least_delay = (hold + uncertainty + late_clock - data_delay * constraints.derate("early", "data")
                               - reference_arrival)
                edges.setdefault(clock, []).append(
                    {"clock": clock, "edge": edge, "data_edge": data_edge, "hold": hold, "least_delay": least_delay,
                     "budget": budget, "slew": slew, "clock_slew": clock_slew, "uncertainty": uncertainty})
            if not found:
                fail(f"{where}: the {kind} arc against {clock_pin} has no constraint table")
        checks = {}
        for clock, found in edges.items():
            worst = max(found, key=lambda check: check["hold"])
            checks[clock] = dict(worst, least_delay=max(check["least_delay"] for check in found),
                                 slews=[check["slew"] for check in found])
        rows[name] = {"status": None, "checks": checks}
    return rows


# Bit ranges of a bus

def bit_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_range(names):
    base = bit_of(names[0])[0]
    bits = sorted((bit_of(name)[1] for name in names), reverse=True)
    if bits[0] is None:
        return base
    spans = []
    for bit in bits:
        if spans and spans[-1][1] == bit + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    text = ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)
    return f"{base}[{text}]"


def listed(names, limit=4):
    quoted = [f"``{name}``" for name in names[:limit]]
    if len(names) > limit:
        quoted.append(f"and {len(names) - limit} more")
    return ", ".join(quoted)


# Ports that the netlist connects, outside the module header and the declarations

def connected_ports(path, names):
    text = Path(path).read_text()
    body = re.sub(r"\bmodule\b.*?\);", "", text, count=1, flags=re.S)
    body = "\n".join(line for line in body.splitlines()
                     if not re.match(r"\s*(input|output|inout|wire)\b", line))
    return [name for name in names if re.search(r"(?<![\w\\$])" + re.escape(name) + r"(?![\w\[])", body)]


# Manifest of the release, when the views folder has one

def check_manifest(folder, files):
    manifest = Path(folder) / "manifest.txt" if folder else None
    if manifest is None or not manifest.exists():
        return None
    commit = None
    sums = {}
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "commit:":
            commit = words[1]
        elif len(words) == 3 and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            sums[words[0]] = words[2]
    for path in files:
        name = Path(path).name
        if name in sums and hashlib.sha256(Path(path).read_bytes()).hexdigest() != sums[name]:
            fail(f"{path} differs from the SHA-256 in {manifest}")
    return commit


def main():
    parser = argparse.ArgumentParser(description="Write the hold that the timing views ask for at every input port.")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--design", default="sea")
    parser.add_argument("--lef", help="LEF abstract, by default DESIGN.lef in the views folder")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="hand-off SDC of a mode, by default DESIGN_MODE.sdc in the views folder")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER_MODE=FILE",
                        help="timing view, by default DESIGN_CORNER_MODE.lib in the views folder")
    parser.add_argument("--netlist", help="netlist that must leave every port without load unconnected, "
                        "by default DESIGN.v in the views folder where it stands there")
    parser.add_argument("--cell-liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="cell Liberty with the driving cells of the constraints")
    parser.add_argument("--corners", default="fast,slow", help="corners to read, separated by commas")
    parser.add_argument("--modes", default=",".join(MODE_ORDER), help="modes to read, separated by commas")
    options = parser.parse_args()
    options.corners = [corner for corner in options.corners.split(",") if corner]
    options.modes = [mode for mode in options.modes.split(",") if mode]

    try:
        write_table(options)
    except Failure as error:
        print(f"INPUT HOLD FAIL: {error}", file=sys.stderr)
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"INPUT HOLD FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} {item}: expected NAME=FILE")
        key, value = item.split("=", 1)
        result[key] = value
    return result


def write_table(options):
    folder = options.views
    sdc_files = pairs(options.sdc, "--sdc")
    lib_files = pairs(options.lib, "--lib")
    cell_files = {**{corner: path for corner, path in CELL_LIBERTY.items()}, **pairs(options.cell_liberty, "--cell-liberty")}

    def default(given, name):
        if given:
            return given
        if not folder:
            fail(f"no views folder, and no file given for {name}")
        return str(Path(folder) / name)

    lef_file = default(options.lef, f"{options.design}.lef")
    for mode in options.modes:
        sdc_files[mode] = default(sdc_files.get(mode), f"{options.design}_{mode}.sdc")
        for corner in options.corners:
            key = f"{corner}_{mode}"
            lib_files[key] = default(lib_files.get(key), f"{options.design}_{key}.lib")
    for corner in options.corners:
        if corner not in cell_files:
            fail(f"no cell Liberty for the {corner} corner, give --cell-liberty {corner}=FILE")
    netlist = options.netlist
    if netlist is None and folder and (Path(folder) / f"{options.design}.v").exists():
        netlist = str(Path(folder) / f"{options.design}.v")
    read_files = [lef_file, *sdc_files.values(), *lib_files.values(), *([netlist] if netlist else [])]
    Path(options.output).unlink(missing_ok=True)
    commit = check_manifest(folder, read_files)

    progress(f"reading {lef_file}")
    lef_pins = read_lef_pins(lef_file, options.design)
    ports = list(lef_pins)
    directions = {name: pin["direction"] for name, pin in lef_pins.items()}

    # Read the views and hold their ports to the LEF
    views = {}
    for key, path in lib_files.items():
        progress(f"reading {path}")
        library = read_liberty(path)
        cells = library.children("cell")
        if len(cells) != 1 or cells[0].name() != options.design:
            fail(f"{path}: expected the one cell {options.design}")
        view_pins = {pin.name(): pin.attributes.get("direction", "").upper() for pin in cell_pins(cells[0])}
        views[key] = library
        for name, direction in view_pins.items():
            if name not in directions:
                fail(f"{path}: port {name} is not in the LEF")
            if direction != directions[name]:
                fail(f"{path}: port {name} is {direction.lower()} here and {directions[name].lower()} in the LEF")
    for name in ports:
        missing = [key for key, library in views.items()
                   if name not in {pin.name() for pin in cell_pins(library.children("cell")[0])}]
        if len(missing) == len(views):
            fail(f"port {name} is in the LEF but in no view")
        if missing:
            fail(f"port {name} is in the LEF but not in the views {', '.join(sorted(missing))}")

    constraints = {}
    for mode in options.modes:
        progress(f"reading {sdc_files[mode]}")
        constraints[mode] = Constraints(sdc_files[mode], ports, directions)
        for line, names in constraints[mode].partial_false:
            progress(f"note: {sdc_files[mode]}:{line} drops hold on some paths from {port_range(names)}; "
                     "the views keep them, so their figures are the tighter")
    cell_libraries = {}
    for corner in options.corners:
        progress(f"reading {cell_files[corner]}")
        cell_libraries[corner] = read_liberty(cell_files[corner])

    results = {}
    for corner in options.corners:
        for mode in options.modes:
            key = f"{corner}_{mode}"
            progress(f"finding the hold of every input port in {Path(lib_files[key]).name}")
            results[(corner, mode)] = view_requirements(corner, mode, views[key], constraints[mode],
                                                        cell_libraries[corner], lef_pins)

    # Hold every port without load to the other views and to the netlist
    unloaded = {}
    for (corner, mode), rows in results.items():
        for port, row in rows.items():
            unloaded.setdefault(port, set()).add(row["status"] == "no load and no arc inside the block")
    for port, states in unloaded.items():
        if len(states) > 1:
            fail(f"port {port} has no load in some views and hold arcs in others")
    without_load = [port for port, states in unloaded.items() if True in states]
    if without_load and netlist:
        progress(f"checking that {netlist} leaves {port_range(without_load)} unconnected")
        connected = connected_ports(netlist, without_load)
        if connected:
            fail(f"the views give {', '.join(connected)} no load, but {netlist} connects them")
    elif without_load:
        progress(f"note: no netlist read, so {port_range(without_load)} is taken as unloaded from the views alone")

    # Group the bits of each bus by mode, clock and status
    # Order the ports as the budgets of the constraints do, and put a port that only a later mode
    # budgets after the port that comes before it there
    order = {}
    for number, mode in enumerate(options.modes):
        last = -1.0
        for port in sorted(constraints[mode].delay_mention, key=constraints[mode].delay_mention.get):
            if port not in order:
                last += 1000.0 ** -number
                order[port] = last
            last = order[port]
    for mode in options.modes:
        for port, position in constraints[mode].first_mention.items():
            order.setdefault(port, 10.0 ** 6 + position)
    lines = [f".. Generated by scripts/input_hold_table.py from the hand-off views"
             f"{' of commit ' + commit[:7] if commit else ''}. Do not edit.", ""]
    for corner in options.corners:
        library = views[f"{corner}_{options.modes[0]}"]
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        groups = {}
        slews = []
        for mode in options.modes:
            for port, row in results[(corner, mode)].items():
                base = bit_of(port)[0]
                if row["status"]:
                    groups.setdefault((base, mode, None, row["status"]), []).append(port)
                    continue
                for clock, check in row["checks"].items():
                    groups.setdefault((base, mode, clock, None), []).append(port)
                    slews.extend((slew, check["clock"], check["clock_slew"]) for slew in check["slews"])

        def sort_key(item):
            (base, mode, clock, status), names = item
            first = min(order.get(name, 10.0 ** 7) for name in names)
            return (first, base, clock or "", status or "", options.modes.index(mode))

        lines += [f".. list-table:: Hold at the input ports, {corner} corner ({voltage:.2f} V, {temperature:g} C)",
                  "   :header-rows: 1", "",
                  "   * - Ports", "     - Mode", "     - Clock", "     - View hold (ns)",
                  "     - Earliest arrival (ns)", "     - Least ``-min`` delay (ns)", "     - Set by"]
        for (base, mode, clock, status), names in sorted(groups.items(), key=sort_key):
            label = f"``{port_range(names)}``"
            if status:
                lines += [f"   * - {label}", f"     - {mode}", "     - none", "     - none", "     - none",
                          "     - none", f"     - {status[0].upper()}{status[1:]}"]
                progress(f"{corner} {mode} {port_range(names)}: {status}")
                continue
            checks = [(name, results[(corner, mode)][name]["checks"][clock]) for name in names]
            worst = max(check["hold"] for name, check in checks)
            least = max(check["least_delay"] for name, check in checks)
            setters = [name for name, check in checks if round(check["hold"], 3) == round(worst, 3)]
            setter_edges = sorted({check["data_edge"] for name, check in checks if name in setters})
            note = f"{listed(setters)}, {' and '.join(EDGE_WORDS[edge] for edge in setter_edges)}"
            least_setters = [name for name, check in checks if round(check["least_delay"], 3) == round(least, 3)]
            if not set(least_setters) & set(setters):
                note += f" (least delay: {listed(least_setters)})"
            arrival = worst + checks[0][1]["uncertainty"]
            lines += [f"   * - {label}", f"     - {mode}", f"     - ``{clock}``", f"     - {worst:.3f}",
                      f"     - {arrival:.3f}", f"     - {least:+.3f}", f"     - {note}"]
            budget = min(check["budget"] for name, check in checks)
            progress(f"{corner} {mode} {port_range(names)} on {clock}: view hold {worst:.4f} ns, "
                     f"earliest arrival {arrival:.4f} ns, least -min delay {least:+.4f} ns against "
                     f"{budget:+.4f} ns in the constraints, set by {', '.join(setters[:4])}")
        clock_slews = sorted({(clock, slew) for data, clock, slew in slews})
        data_slews = [data for data, clock, slew in slews]
        lines += ["", f"Slews at the pins from the hand-off constraints, {corner} corner: "
                  + ", ".join(f"``{clock}`` {slew:.4f} ns" for clock, slew in clock_slews)
                  + f", data pins {min(data_slews):.4f} to {max(data_slews):.4f} ns.", ""]

    Path(options.output).write_text("\n".join(lines).rstrip("\n") + "\n")
    progress(f"INPUT HOLD PASS: wrote {options.output}")


if __name__ == "__main__":
    sys.exit(main())
