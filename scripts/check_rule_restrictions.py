#!/usr/bin/env python3
import argparse
import ast
import bisect
import re
import sys
from fractions import Fraction


class ParseError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Word:
    def __init__(self, kind, text, parts, line, expand):
        self.kind = kind
        self.text = text
        self.parts = parts
        self.line = line
        self.expand = expand

    def literal(self):
        if self.kind == "brace":
            return self.text
        if all(part[0] == "text" for part in self.parts):
            return "".join(part[1] for part in self.parts)
        return None

    def variable(self):
        if self.kind != "brace" and len(self.parts) == 1 and self.parts[0][0] == "var":
            return self.parts[0][1]
        return None

    def substitution(self):
        if self.kind == "bare" and len(self.parts) == 1 and self.parts[0][0] == "cmd":
            return self.parts[0][1]
        return None


class Command:
    def __init__(self, words, line):
        self.words = words
        self.line = line


# tcl script parser
class TclParser:
    def __init__(self, text, first_line=1):
        self.text = text
        self.first_line = first_line
        self.newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line(self, index):
        return self.first_line + bisect.bisect_left(self.newlines, index)

    def fail(self, index, message):
        raise ParseError(self.line(index), message)

    def script(self, index=0, stop=None):
        text = self.text
        commands = []
        while True:
            while index < len(text) and (text[index] in " \t\r\n;" or text.startswith("\\\n", index)):
                index += 2 if text[index] == "\\" else 1
            if index >= len(text):
                if stop:
                    self.fail(index, f"missing '{stop}'")
                return commands, index
            if stop and text[index] == stop:
                return commands, index
            if text[index] == "#":
                while index < len(text) and text[index] != "\n":
                    index += 2 if text[index] == "\\" else 1
                continue
            command, index = self.command(index, stop)
            commands.append(command)

    def command(self, index, stop):
        text = self.text
        words = []
        start = index
        while True:
            while index < len(text) and (text[index] in " \t\r" or text.startswith("\\\n", index)):
                index += 2 if text[index] == "\\" else 1
            if index >= len(text) or text[index] in "\n;" or (stop and text[index] == stop):
                return Command(words, self.line(start)), index
            word, index = self.word(index, stop)
            words.append(word)

    def word(self, index, stop):
        text = self.text
        expand = False
        if text.startswith("{*}", index) and index + 3 < len(text) and text[index + 3] not in " \t\r\n;":
            expand = True
            index += 3
        line = self.line(index)
        if text[index] == "{":
            end = self.close_brace(index)
            word = Word("brace", text[index + 1:end], [], line, expand)
            index = end + 1
        elif text[index] == '"':
            parts, end = self.parts(index + 1, '"', stop)
            word = Word("quote", text[index + 1:end], parts, line, expand)
            index = end + 1
        else:
            parts, end = self.parts(index, None, stop)
            return Word("bare", text[index:end], parts, line, expand), end
        if index < len(text) and text[index] not in " \t\r\n;" and not (stop and text[index] == stop) \
                and not text.startswith("\\\n", index):
            self.fail(index, "extra characters after a closing brace or quote")
        return word, index

    def close_brace(self, index):
        text = self.text
        depth = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        self.fail(index, "missing closing brace")

    def parts(self, index, quote, stop):
        text = self.text
        parts = []
        literal = []
        while True:
            if index >= len(text):
                if quote:
                    self.fail(index, "missing closing quote")
                break
            char = text[index]
            if quote and char == quote:
                break
            if not quote and (char in " \t\r\n;" or (stop and char == stop)):
                break
            if char == "\\":
                literal.append(text[index + 1:index + 2])
                index += 2
            elif char == "[":
                if literal:
                    parts.append(("text", "".join(literal)))
                    literal = []
                commands, end = self.script(index + 1, "]")
                parts.append(("cmd", commands))
                index = end + 1
            elif char == "$" and index + 1 < len(text) and (text[index + 1].isalnum() or text[index + 1] in "_:{"):
                if literal:
                    parts.append(("text", "".join(literal)))
                    literal = []
                name, index = self.variable_name(index + 1)
                parts.append(("var", name))
            else:
                literal.append(char)
                index += 1
        if literal:
            parts.append(("text", "".join(literal)))
        return parts, index

    def variable_name(self, index):
        text = self.text
        if text[index] == "{":
            end = text.find("}", index)
            if end < 0:
                self.fail(index, "missing '}' in a variable name")
            return text[index + 1:end], end + 1
        match = re.compile(r"(?:::)?\w+(?:::\w+)*").match(text, index)
        name = match.group(0)
        index = match.end()
        if index < len(text) and text[index] == "(":
            end = text.find(")", index)
            if end < 0:
                self.fail(index, "missing ')' in an array variable")
            name += text[index:end + 1]
            index = end + 1
        return name, index


def parse_body(word):
    commands, _ = TclParser(word.text, word.line).script()
    return commands


def expression_commands(word):
    if word.kind != "brace":
        return [command for part in word.parts if part[0] == "cmd" for command in part[1]]
    parser = TclParser(word.text, word.line)
    text = word.text
    commands = []
    index = 0
    while index < len(text):
        if text[index] == "[":
            inner, end = parser.script(index + 1, "]")
            commands.extend(inner)
            index = end + 1
        elif text[index] == "\\":
            index += 2
        else:
            index += 1
    return commands


# kit technology LEF
def read_kit(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL kit: cannot read the technology LEF: {error}")
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SystemExit(f"FAIL kit: no DATABASE MICRONS in {path}")
    dbu = int(units.group(1))
    layers = []
    routing = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), re.sub(r"#[^\n]*", "", match.group(2))
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind:
            raise SystemExit(f"FAIL kit: layer {name} has no TYPE in {path}")
        layers.append((name, kind.group(1)))
        if kind.group(1) != "ROUTING":
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            raise SystemExit(f"FAIL kit: routing layer {name} has no WIDTH in {path}")
        spacings = [Fraction(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if table:
            spacings.append(Fraction(table.group(1)))
        if not spacings:
            raise SystemExit(f"FAIL kit: routing layer {name} has no minimum spacing in {path}")
        maximum = re.search(r"^\s*MAXWIDTH\s+([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        routing[name] = {
            "pitch": Fraction(pitch.group(1)) * dbu if pitch else None,
            "width": Fraction(width.group(1)) * dbu,
            "spacing": max(spacings) * dbu,
            "max_width": Fraction(maximum.group(1)) * dbu if maximum else None,
        }
    if not routing:
        raise SystemExit(f"FAIL kit: no routing layer found in {path}")
    order = [name for name, kind in layers if kind == "ROUTING"]
    vias = re.findall(r"^VIA\s+(\S+)", text, re.M)
    return {"dbu": dbu, "routing": routing, "order": order, "vias": vias}


# judging the written rules
NEUTRAL = {
    "set", "lappend", "list", "lindex", "llength", "lsort", "join", "format", "incr", "continue",
    "break", "string", "regexp", "dict", "info", "error", "return", "concat", "lassign", "puts",
    "open", "close", "expr", "lsearch", "lrange", "split",
}
QUERIES = {"ord::get_db", "ord::get_db_block", "ord::get_db_tech"}
GETTER = re.compile(r"^(get|find|is|has)[A-Z]\w*$|^(dbuToMicrons|micronsToDbu|xMin|yMin|xMax|yMax|dx|dy)$")
DIMENSION = re.compile(r"\[\s*\$(\w+)\s+(getWidth|getSpacing|getPitch)\s*\]")
PADDING_SIDES = ("-left", "-right", "-top", "-bottom")


class Judge:
    def __init__(self, path, kit, level_layers):
        self.path = path
        self.kit = kit
        self.level_layers = level_layers
        self.failures = []
        self.passes = []
        self.procedures = {}
        self.called = set()
        self.level = None
        self.clock_ranges = []
        self.rules = {}
        self.rule_entries = {}
        self.layer_variables = {}
        self.sizes = []
        self.applied_rules = 0
        self.paddings = []
        self.blockages = []
        self.loops = []

    def fail(self, line, message):
        where = f"{self.path}:{line}" if line else self.path
        self.failures.append(f"{where}: {message}")

    def resolve(self, word, constants):
        value = word.literal()
        if value is not None:
            return value
        name = word.variable()
        if name is not None:
            return constants.get(name)
        commands = word.substitution()
        if commands and len(commands) == 1:
            words = commands[0].words
            if len(words) == 3 and words[0].literal() == "join" and words[1].variable():
                items = constants.get(words[1].variable())
                separator = words[2].literal()
                if items is not None and separator is not None:
                    return separator.join(items.split())
        return None

    def layer_range(self, text):
        order = self.kit["order"]
        names = text.split("-") if text else []
        if len(names) != 2 or any(name not in order for name in names):
            return None
        low, high = order.index(names[0]), order.index(names[1])
        return (low, high) if low <= high else None

    # top level: the proc, the report path and the call
    def run(self, commands):
        self.walk(commands, {})
        for name, (parameters, body) in self.procedures.items():
            if name not in self.called:
                self.walk(body, {})

    def walk(self, commands, constants):
        for position, command in enumerate(commands):
            self.judge(command, commands[position + 1:], constants)

    def walk_words(self, words, constants):
        for word in words:
            for part in word.parts:
                if part[0] == "cmd":
                    self.walk(part[1], constants)

    def judge(self, command, following, constants):
        words = command.words
        if not words:
            return
        name = words[0].literal()
        if name is None:
            self.walk_words(words, constants)
            self.method(command, constants)
            return
        if name == "proc":
            if len(words) != 4 or words[1].literal() is None or words[2].kind != "brace" or words[3].kind != "brace":
                self.fail(command.line, "a proc the check cannot read")
                return
            self.procedures[words[1].literal()] = (words[2].text.split(), parse_body(words[3]))
            return
        if name in self.procedures:
            self.walk_words(words, constants)
            self.call(command, constants)
            return
        if name == "if":
            self.judge_if(command, constants)
            return
        if name in ("foreach", "lmap"):
            if len(words) < 4 or len(words) % 2:
                self.fail(command.line, f"a {name} the check cannot read")
                return
            self.walk_words(words[1:-1], constants)
            for variable_word in words[1:-1:2]:
                for variable in (variable_word.literal() or "").split():
                    self.forget(variable, constants)
            self.walk(parse_body(words[-1]), constants)
            return
        if name == "for":
            if len(words) != 5:
                self.fail(command.line, "a for loop the check cannot read")
                return
            start, test, step, body = parse_body(words[1]), words[2], parse_body(words[3]), parse_body(words[4])
            self.walk(start, constants)
            self.walk(expression_commands(test), constants)
            self.walk(step, constants)
            self.walk(body, constants)
            self.note_loop(command, start, step, body)
            return
        if name == "while":
            if len(words) != 3:
                self.fail(command.line, "a while loop the check cannot read")
                return
            self.walk(expression_commands(words[1]), constants)
            self.walk(parse_body(words[2]), constants)
            return
        if name == "expr":
            for word in words[1:]:
                self.walk(expression_commands(word), constants)
            return
        if name == "set" and len(words) == 3 and self.is_layer_entry(words[2]):
            inner = words[2].substitution()[0].words
            self.walk_words(inner, constants)
            self.layer_entry(command, words[1].literal(), inner, following, constants)
            return
        self.walk_words(words, constants)
        if name == "set":
            self.judge_set(command, constants)
        elif name in NEUTRAL or name in QUERIES:
            pass
        elif name == "set_routing_layers":
            self.judge_routing_layers(command, constants)
        elif name == "set_placement_padding":
            self.judge_padding(command)
        elif name == "odb::dbTechNonDefaultRule_create":
            rule = self.resolve(words[2], constants) if len(words) == 3 else None
            if rule is None:
                self.fail(command.line, "a non-default rule whose name the check cannot resolve")
            else:
                self.rules[rule] = command.line
        elif name == "odb::dbTechLayerRule_create":
            self.fail(command.line, "a layer entry of a rule that is not kept in a variable, so its width and "
                                    "spacing stay 0")
        elif name == "odb::dbObstruction_create":
            self.judge_blockage(command, constants)
        else:
            self.fail(command.line, f"'{name}' is not a command the check can judge, so it may change the kit")

    def judge_if(self, command, constants):
        words = command.words
        index = 1
        while index < len(words):
            self.walk(expression_commands(words[index]), constants)
            index += 1
            if index < len(words) and words[index].literal() == "then":
                index += 1
            if index >= len(words):
                self.fail(command.line, "an if without a body")
                return
            self.walk(parse_body(words[index]), dict(constants))
            index += 1
            if index < len(words):
                keyword = words[index].literal()
                if keyword == "elseif":
                    index += 1
                elif keyword == "else" and index + 2 == len(words):
                    self.walk(parse_body(words[index + 1]), dict(constants))
                    return
                else:
                    self.fail(command.line, "an if the check cannot read")
                    return

    def call(self, command, constants):
        name = command.words[0].literal()
        parameters, body = self.procedures[name]
        arguments = command.words[1:]
        if len(arguments) != len(parameters):
            self.fail(command.line, f"{name} called with {len(arguments)} arguments for {len(parameters)} parameters")
            return
        self.called.add(name)
        bound = {}
        for parameter, argument in zip(parameters, arguments):
            value = self.resolve(argument, constants)
            if value is not None:
                bound[parameter] = value
        if "level" in bound:
            self.level = bound["level"]
        self.walk(body, bound)

    def forget(self, variable, constants):
        constants.pop(variable, None)
        self.layer_variables.pop(variable, None)
        self.rule_entries.pop(variable, None)

    def is_layer_entry(self, word):
        commands = word.substitution()
        return bool(commands) and len(commands) == 1 and bool(commands[0].words) \
            and commands[0].words[0].literal() == "odb::dbTechLayerRule_create"

    def judge_set(self, command, constants):
        words = command.words
        if len(words) != 3:
            return
        variable = words[1].literal()
        if variable is None:
            self.fail(command.line, "a set of a variable whose name the check cannot resolve")
            return
        self.forget(variable, constants)
        value = words[2].literal()
        if value is not None:
            constants[variable] = value
            return
        commands = words[2].substitution()
        if commands and len(commands) == 1:
            inner = commands[0].words
            if len(inner) == 3 and inner[1].literal() == "findLayer":
                layer = self.resolve(inner[2], constants)
                if layer is not None:
                    self.layer_variables[variable] = layer

    # every layer entry must be given a width and a spacing, or the router reads 0 for them
    def layer_entry(self, command, variable, inner, following, constants):
        if variable is None or len(inner) != 3 or inner[2].variable() is None:
            self.fail(command.line, "a layer entry of a rule the check cannot read")
            return
        self.forget(variable, constants)
        self.rule_entries[variable] = inner[2].variable()
        settled = definite(following)
        for method in ("setWidth", "setSpacing"):
            if (variable, method) not in settled:
                self.fail(command.line, f"the layer entry ${variable} is not given {method} on every path, "
                                        "so it keeps 0")

    def method(self, command, constants):
        words = command.words
        target = words[0].variable()
        method = words[1].literal() if len(words) > 1 else None
        if method is None:
            self.fail(command.line, "a command whose name the check cannot resolve")
            return
        if GETTER.match(method):
            return
        if method in ("setWidth", "setSpacing"):
            if target is None or target not in self.rule_entries:
                self.fail(command.line, f"{method} on an object that is not a layer entry of a rule made here, "
                                        "so a layer of the kit may be changed")
                return
            if len(words) != 3:
                self.fail(command.line, f"{method} with {len(words) - 2} arguments")
                return
            self.judge_size(command, method, words[2], self.rule_entries[target])
        elif method == "setNonDefaultRule":
            commands = words[2].substitution() if len(words) == 3 else None
            inner = commands[0].words if commands and len(commands) == 1 else []
            rule = self.resolve(inner[2], constants) if len(inner) == 3 and inner[1].literal() == "findNonDefaultRule" else None
            if rule is None:
                self.fail(command.line, "a net given a rule that the check cannot resolve")
            elif rule not in self.rules:
                self.fail(command.line, f"a net given the rule {rule}, which this file does not make")
            else:
                self.applied_rules += 1
        else:
            self.fail(command.line, f"'{method}' changes an object, which is not a restriction the check knows")

    # width and spacing of a rule entry, for every routing layer of the kit
    def judge_size(self, command, method, word, layer_variable):
        text = word.text if word.kind == "brace" else word.text.strip()
        expression = text
        match = re.fullmatch(r"\[\s*expr\s+\{(.*)\}\s*\]", text, re.S)
        if match:
            expression = match.group(1)
        names = set()

        def replace(found):
            if found.group(1) != layer_variable:
                names.add(found.group(1))
            return f"({found.group(2)})"

        expression = DIMENSION.sub(replace, expression)
        if names:
            self.fail(command.line, f"{method} sized from ${', $'.join(sorted(names))}, not from the entry's own layer")
            return
        try:
            tree = ast.parse(expression.strip(), mode="eval")
        except SyntaxError:
            self.fail(command.line, f"{method} {text}: a size the check cannot evaluate")
            return
        quantity = "width" if method == "setWidth" else "spacing"
        ratios = []
        for layer, kit in self.kit["routing"].items():
            values = {"getWidth": kit["width"], "getSpacing": kit["spacing"]}
            if kit["pitch"] is not None:
                values["getPitch"] = kit["pitch"]
            try:
                value = evaluate(tree.body, values)
            except ValueError as error:
                self.fail(command.line, f"{method} {text}: {error}")
                return
            if value < kit[quantity]:
                self.fail(command.line, f"{method} gives {layer} a {quantity} of {float(value / self.kit['dbu']):.4f} um, "
                                        f"below the kit's {float(kit[quantity] / self.kit['dbu']):.4f} um")
                return
            if quantity == "width" and kit["max_width"] is not None and value > kit["max_width"]:
                self.fail(command.line, f"setWidth gives {layer} a width above the kit's maximum")
                return
            ratios.append(value / kit[quantity])
        self.sizes.append((command.line, method, text, min(ratios), max(ratios)))

    def judge_routing_layers(self, command, constants):
        words = command.words[1:]
        if not words or len(words) % 2:
            self.fail(command.line, "set_routing_layers with options the check cannot read")
            return
        for option, value_word in zip(words[::2], words[1::2]):
            value = self.resolve(value_word, constants)
            if option.literal() not in ("-clock", "-signal"):
                self.fail(command.line, f"set_routing_layers option {option.text} is not one the check can judge")
            elif value is None:
                self.fail(command.line, f"set_routing_layers {option.text} with a range the check cannot resolve")
            elif self.layer_range(value) is None:
                self.fail(command.line, f"routing layers {value} are not a range of the kit's routing layers")
            else:
                self.clock_ranges.append((command.line, option.literal(), value))

    def judge_padding(self, command):
        words = command.words[1:]
        index = 0
        sides = {}
        while index < len(words):
            option = words[index].literal()
            if option == "-global":
                index += 1
            elif option in ("-masters", "-instances") and index + 1 < len(words):
                index += 2
            elif option in PADDING_SIDES and index + 1 < len(words):
                value = words[index + 1].literal()
                if value is None or not re.fullmatch(r"\d+", value):
                    self.fail(command.line, f"padding {option} {words[index + 1].text} is not a whole number of sites "
                                            "at or above 0")
                else:
                    sides[option] = int(value)
                index += 2
            else:
                self.fail(command.line, f"set_placement_padding option {words[index].text} is not one the check can judge")
                return
        self.paddings.append((command.line, sides))

    def judge_blockage(self, command, constants):
        words = command.words
        if len(words) < 4:
            self.fail(command.line, "a blockage without its layer and box")
            return
        layer_variable = words[2].variable()
        layer = self.layer_variables.get(layer_variable) if layer_variable else words[2].literal()
        if layer is not None and layer not in self.kit["routing"]:
            self.fail(command.line, f"a blockage on {layer}, which is not a routing layer of the kit")
            return
        self.blockages.append((command.line, layer))

    def note_loop(self, command, start, step, body):
        def has_blockage(commands):
            for inner in commands:
                for word in inner.words:
                    if word.literal() == "odb::dbObstruction_create":
                        return True
                    if word.kind == "brace" and "odb::dbObstruction_create" in word.text:
                        return True
            return False

        first = start[0].words if len(start) == 1 else []
        increment = step[0].words if len(step) == 1 else []
        if has_blockage(body) and len(first) == 3 and len(increment) == 3 and first[0].literal() == "set" \
                and increment[0].literal() == "incr":
            self.loops.append((command.line, first[2].literal(), increment[2].literal()))

    def summary(self):
        kit_order = self.kit["order"]
        if self.level is None:
            self.fail(None, "no level found in the call of the rules")
        elif self.level not in self.level_layers:
            self.fail(None, f"no layer range given for the level {self.level}")
        if not self.clock_ranges:
            self.fail(None, "no clock layers set")
        for line, option, value in self.clock_ranges:
            if self.level in self.level_layers:
                low, high = self.layer_range(value)
                level_low, level_high = self.layer_range(self.level_layers[self.level])
                if low < level_low or high > level_high:
                    self.fail(line, f"{option} layers {value} reach outside the level's {self.level_layers[self.level]}")
                    continue
            self.passes.append(f"{option} routing layers {value}, inside the kit's {kit_order[0]}-{kit_order[-1]}"
                               f" and the level's {self.level_layers.get(self.level, '?')}")
        if not self.rules:
            self.fail(None, "no non-default rule made")
        if not any(method == "setSpacing" for _, method, _, _, _ in self.sizes) or \
                not any(method == "setWidth" for _, method, _, _, _ in self.sizes):
            self.fail(None, "no width and spacing of a rule entry found")
        for line, method, text, low, high in self.sizes:
            quantity = "width" if method == "setWidth" else "spacing"
            factor = f"{float(low):g}" if low == high else f"{float(low):g} to {float(high):g}"
            self.passes.append(f"line {line}: {method} {text} is {factor} times the kit's {quantity} on every "
                               "routing layer")
        if self.rules:
            self.passes.append(f"rule {', '.join(sorted(self.rules))} made in the design and given to nets by "
                               f"{self.applied_rules} statement{'' if self.applied_rules == 1 else 's'}, no rule of the kit changed")
        if not self.paddings:
            self.fail(None, "no placement padding set")
        for line, sides in self.paddings:
            self.passes.append("padding of " + ", ".join(f"{count} site{'' if count == 1 else 's'} {side[1:]}" for side, count in sorted(sides.items())))
        if not self.blockages:
            self.fail(None, "no blockage made")
        for line, layer in self.blockages:
            self.passes.append(f"line {line}: blockages only, on {layer or 'a routing layer'}")
        for line, start, step in self.loops:
            self.passes.append(f"line {line}: one blockage on every {step}th track from track {start}")


def definite(commands):
    settled = set()
    for command in commands:
        words = command.words
        if len(words) >= 2 and words[0].variable() and words[1].literal():
            settled.add((words[0].variable(), words[1].literal()))
        elif words and words[0].literal() == "if":
            branches = []
            index = 1
            has_else = False
            while index < len(words):
                index += 1
                if index < len(words) and words[index].literal() == "then":
                    index += 1
                if index >= len(words):
                    break
                branches.append(definite(parse_body(words[index])))
                index += 1
                if index < len(words) and words[index].literal() == "elseif":
                    index += 1
                elif index < len(words) and words[index].literal() == "else" and index + 1 < len(words):
                    branches.append(definite(parse_body(words[index + 1])))
                    has_else = True
                    break
            if has_else and branches:
                settled |= set.intersection(*branches)
        elif words and words[0].literal() in ("continue", "break", "return", "error"):
            break
    return settled


def evaluate(node, values):
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return Fraction(str(node.value))
    if isinstance(node, ast.Name) and node.id in values:
        return values[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.UAdd, ast.USub)):
        value = evaluate(node.operand, values)
        return value if isinstance(node.op, ast.UAdd) else -value
    if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
        left, right = evaluate(node.left, values), evaluate(node.right, values)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if right == 0:
            raise ValueError("division by zero")
        quotient = left / right
        # tcl divides two integers to an integer, rounding down
        if left.denominator == 1 and right.denominator == 1:
            quotient = Fraction(quotient.numerator // quotient.denominator)
        return quotient
    raise ValueError("a term the check cannot evaluate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level-layers", action="append", default=[], metavar="LEVEL=LOW-HIGH")
    parser.add_argument("rules", nargs="+")
    arguments = parser.parse_args()

    kit = read_kit(arguments.tech_lef)
    level_layers = {}
    for item in arguments.level_layers:
        level, _, layers = item.partition("=")
        level_layers[level] = layers
    print(f"kit: {len(kit['routing'])} routing layers {kit['order'][0]} to {kit['order'][-1]}, {len(kit['vias'])} vias, "
          f"from {arguments.tech_lef}")

    failed = 0
    for path in arguments.rules:
        judge = Judge(path, kit, level_layers)
        try:
            text = open(path).read()
            commands, _ = TclParser(text).script()
            judge.run(commands)
            judge.summary()
        except OSError as error:
            judge.fail(None, f"cannot read the rules: {error}")
        except ParseError as error:
            judge.fail(error.line, f"cannot parse the rules: {error}")
        except RecursionError:
            judge.fail(None, "cannot parse the rules: nested too deep")
        for line in judge.passes:
            print(f"  ok   {line}")
        for line in judge.failures:
            print(f"FAIL {line}")
        if judge.failures:
            failed += 1
            count = len(judge.failures)
            print(f"FAIL {path}: {count} finding{'' if count == 1 else 's'}")
        else:
            print(f"PASS {path} (level {judge.level}): only restrictions added to the kit")
    print(f"rule restrictions: {len(arguments.rules) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
