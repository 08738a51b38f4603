#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


# LIBERTY READING
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def open_text(path):
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    # Some cells of the kit end a simple attribute at the line, with no semicolon.
    return re.sub(r'^(\s*\w+\s*:\s*[^;"\n{}]*[^;"\s{}])[ \t]*$', r"\1;", text, flags=re.M)


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                blocks[name] = text[match.end():match.end() - 1 + brace.start()]
                break
    return blocks


def parse_group(tokens, position):
    # A group is a list of (name, arguments, value or subgroup) entries.
    entries = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return entries, position + 1
        if token in (";", "\\"):
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";" and tokens[position] != "}":
                value.append(tokens[position])
                position += 1
            entries.append((name, None, " ".join(word.strip('"') for word in value)))
            continue
        if tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "\\"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1)
                entries.append((name, arguments, body))
            else:
                entries.append((name, arguments, None))
            continue
        position += 1
    return entries, position


def attribute(group, name, default=None):
    for entry_name, arguments, value in group:
        if entry_name == name and arguments is None:
            return value
    return default


def subgroups(group, name):
    return [(arguments, value) for entry_name, arguments, value in group if entry_name == name and isinstance(value, list)]


# BOOLEAN EXPRESSIONS
# Liberty: ! and postfix ' for not, * & or a space for and, + | for or, ^
# for xor. The result is Verilog, with names mapped through 'rename'.
def expression(text, rename=lambda name: name):
    words = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!~'*&+|^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word in ("!", "~"):
            result = f"~{primary()}"
        elif word == "(":
            result = f"({either()})"
            take()
        elif word in ("0", "1"):
            result = f"1'b{word}"
        else:
            result = rename(word)
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {primary()}"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"{result} ^ {both()}"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = either()
    if position != len(words):
        raise ValueError(f"cannot read '{text}'")
    return f"({result})"


def identifiers(text):
    return set(re.findall(r"[A-Za-z_]\w*", text))


# CELL MODEL
class Cell:
    def __init__(self, name, group):
        self.name = name
        self.group = group
        self.pins = {}
        for arguments, body in subgroups(group, "pin"):
            for pin in arguments:
                self.pins[pin] = body
        self.inputs = [pin for pin, body in self.pins.items() if attribute(body, "direction") == "input"]
        self.outputs = [pin for pin, body in self.pins.items() if attribute(body, "direction") == "output"]
        self.lines = []
        self.state = {}
        self.sensitivity = {}

    def net(self, name):
        if name in self.inputs or name in self.outputs or name in self.state:
            return name
        raise ValueError(f"{self.name}: unknown name {name}")

    def sequential(self):
        for arguments, body in subgroups(self.group, "ff"):
            self.flop(arguments, body)
        for arguments, body in subgroups(self.group, "latch"):
            enable = attribute(body, "enable")
            data = attribute(body, "data_in")
            self.latch(arguments, expression(enable, self.net), data)
        for arguments, body in subgroups(self.group, "statetable"):
            self.statetable(arguments, body)

    def declare_state(self, arguments):
        true_name, false_name = arguments[0], arguments[1] if len(arguments) > 1 else None
        self.state[true_name] = true_name
        if false_name:
            self.state[false_name] = false_name
        self.lines.append(f"  reg {true_name};")
        if false_name:
            self.lines.append(f"  wire {false_name} = ~{true_name};")
        return true_name

    def note_sensitivity(self, data_text):
        # A pin is checked only while the stored value depends on it.
        for pin in sorted(identifiers(data_text) & set(self.inputs)):
            high = expression(data_text, lambda name: "1'b1" if name == pin else self.net(name))
            low = expression(data_text, lambda name: "1'b0" if name == pin else self.net(name))
            wire = f"sens_{pin}"
            if wire not in self.sensitivity:
                self.lines.append(f"  wire {wire} = {high} ^ {low};")
                self.sensitivity[pin] = wire

    def flop(self, arguments, body):
        stored = self.declare_state(arguments)
        clock = attribute(body, "clocked_on")
        next_state = attribute(body, "next_state")
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        both = attribute(body, "clear_preset_var1", "X")
        edge = "negedge" if clock.strip().startswith("!") else "posedge"
        clock_pin = clock.strip().lstrip("!").strip()
        self.lines.append(f"  wire next_{stored} = {expression(next_state, self.net)};")
        events = [f"{edge} {clock_pin}"]
        branches = []
        if clear:
            self.lines.append(f"  wire clear_{stored} = {expression(clear, self.net)};")
            events.append(f"posedge clear_{stored}")
        if preset:
            self.lines.append(f"  wire preset_{stored} = {expression(preset, self.net)};")
            events.append(f"posedge preset_{stored}")
        if clear and preset:
            value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
            branches.append(f"if (clear_{stored} & preset_{stored}) {stored} <= {value};")
        if clear:
            branches.append(f"if (clear_{stored}) {stored} <= 1'b0;")
        if preset:
            branches.append(f"if (preset_{stored}) {stored} <= 1'b1;")
        branches.append(f"{stored} <= next_{stored};")
        self.lines.append(f"  always @({' or '.join(events)})")
        self.lines.append("    " + "\n    else ".join(branches))
        self.lines.append(f"  always @(notifier) {stored} <= 1'bx;")
        self.note_sensitivity(next_state)

    def latch(self, arguments, enable, data_text):
        stored = self.declare_state(arguments)
        self.lines.append(f"  always @* if {enable} {stored} = {expression(data_text, self.net)};")
        self.lines.append(f"  always @(notifier) {stored} = 1'bx;")
        self.note_sensitivity(data_text)

    def statetable(self, arguments, body):
        # Rows that hold the state (N) leave the latch closed. The pins at
        # one level in every other row form its enable, and the rows that
        # give H form its data.
        inputs = arguments[0].split()
        states = arguments[1].split()
        if len(states) != 1:
            raise ValueError(f"{self.name}: statetable with {len(states)} states")
        rows = []
        for row in attribute(body, "table").replace("\\", " ").split(","):
            levels, _, next_state = row.split(":")
            rows.append((dict(zip(inputs, levels.split())), next_state.strip()))
        opening = [levels for levels, next_state in rows if next_state != "N"]
        enable_pins = [pin for pin in inputs if len({levels[pin] for levels in opening}) == 1 and opening[0][pin] in "LH"]
        enable_text = " * ".join(("!" if opening[0][pin] == "L" else "") + pin for pin in enable_pins) or "1"
        high = []
        for levels, next_state in rows:
            if next_state == "H":
                terms = [("!" if levels[pin] == "L" else "") + pin for pin in inputs if pin not in enable_pins and levels[pin] in "LH"]
                high.append("(" + (" * ".join(terms) or "1") + ")")
        data_text = " + ".join(high) or "0"
        self.latch(states, expression(enable_text, self.net), data_text)

    def specify(self):
        paths = []
        for output in self.outputs:
            for arguments, arc in subgroups(self.pins[output], "timing"):
                kind = attribute(arc, "timing_type", "combinational")
                if kind.startswith(("setup", "hold", "min_pulse", "recovery", "removal", "skew", "non_seq", "nochange")):
                    continue
                condition = attribute(arc, "sdf_cond")
                if condition and not identifiers(condition) <= set(self.inputs):
                    condition = None
                # A path may only start at an input, so arcs between two
                # outputs, such as CON to SN of the full adder, have none.
                for related in attribute(arc, "related_pin", "").split():
                    if related not in self.inputs:
                        continue
                    paths.append((related, output, None))
                    if condition:
                        paths.append((related, output, expression(condition)))
        lines = []
        for related, output, condition in dict.fromkeys(paths):
            prefix = f"if {condition} " if condition else ""
            lines.append(f"    {prefix}({related} => {output}) = (0, 0);")

        checks = []
        for pin in self.inputs:
            for arguments, arc in subgroups(self.pins[pin], "timing"):
                kind = attribute(arc, "timing_type", "")
                if not kind.startswith(("setup_", "hold_")):
                    continue
                edge = "posedge" if kind.endswith("rising") else "negedge"
                for related in attribute(arc, "related_pin", "").split():
                    checks.append((pin, related, edge))
        for pin, related, edge in dict.fromkeys(checks):
            guard = f" &&& {self.sensitivity[pin]}" if pin in self.sensitivity else ""
            for data_edge in ("posedge", "negedge"):
                lines.append(f"    $setuphold({edge} {related}{guard}, {data_edge} {pin}, 0, 0, notifier);")
        return lines

    def verilog(self):
        self.sequential()
        for pin in self.outputs:
            function = attribute(self.pins[pin], "function") or attribute(self.pins[pin], "state_function")
            if not function:
                raise ValueError(f"{self.name}: output {pin} has no function")
            self.lines.append(f"  assign {pin} = {expression(function, self.net)};")
        ports = self.outputs + self.inputs
        text = ["`celldefine", f"module {self.name} ({', '.join(ports)});"]
        text += [f"  output {pin};" for pin in self.outputs]
        text += [f"  input {pin};" for pin in self.inputs]
        if self.state:
            text.append("  reg notifier;")
        text += self.lines
        specify = self.specify()
        if specify:
            text += ["  specify"] + specify + ["  endspecify"]
        text += ["endmodule", "`endcelldefine", ""]
        return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    used = set(re.findall(r"^\s*([A-Z]\w*_ASAP7_75t_\w+)\s", open(args.netlist).read(), re.M))
    blocks = {}
    for path in args.liberty:
        for name, block in cell_blocks(open_text(path), used - set(blocks)).items():
            blocks[name] = block

    # GENERATED MODELS
    # Written into the build folder at every run and never committed. Taps
    # and fillers have no Liberty cell and get empty modules from the
    # netlist preparation.
    with open(args.output, "w") as out:
        out.write("// Generated by scripts/timed_cells.py from the kit's Liberty. Not committed.\n")
        out.write("`timescale 1ps / 1fs\n\n")
        for name in sorted(blocks):
            group, _ = parse_group(TOKEN.findall(blocks[name]), 0)
            try:
                out.write(Cell(name, group).verilog())
            except (ValueError, IndexError) as error:
                sys.exit(f"timed_cells: {name}: {error}")
    missing = sorted(name for name in used - set(blocks) if not re.match(r"(TAPCELL|FILLER|DECAP)", name))
    print(f"timed_cells: {len(blocks)} cell models with specify blocks to {args.output}")
    if missing:
        sys.exit(f"timed_cells: no Liberty cell for {' '.join(missing)}")


if __name__ == "__main__":
    main()
