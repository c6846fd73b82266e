#!/usr/bin/env python3
import argparse
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            position += 1
    return root


def verilog_expression(text):
    """A Liberty boolean function as a Verilog expression."""
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"unsupported function: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        if peek() == "!":
            take()
            return f"~{primary()}"
        if peek() == "(":
            take()
            inner = either()
            if take() != ")":
                raise SystemExit(f"unbalanced function: {text}")
            result = f"({inner})"
        else:
            result = take()
            if result == "0" or result == "1":
                result = f"1'b{result}"
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [differ()]
        while peek() in ("+", "|"):
            take()
            terms.append(differ())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        raise SystemExit(f"unsupported function: {text}")
    return result


def edge(clock):
    expression = verilog_expression(clock)
    if re.fullmatch(r"\w+", expression):
        return f"posedge {expression}"
    if re.fullmatch(r"~\w+", expression):
        return f"negedge {expression[1:]}"
    raise SystemExit(f"unsupported clock: {clock}")


def statetable_lines(table, state):
    inputs = table.args[0].split()
    rows = [row.split(":") for row in table.attributes["table"].split(",")]
    lines = [f"  always_latch begin"]
    first = True
    for levels, _, next_state in rows:
        levels, next_state = levels.split(), next_state.strip()
        terms = []
        for name, level in zip(inputs, levels):
            if level == "L":
                terms.append(f"~{name}")
            elif level == "H":
                terms.append(name)
            elif level != "-":
                raise SystemExit(f"unsupported statetable level {level}")
        condition = " & ".join(terms) or "1'b1"
        if next_state == "N":
            action = "begin end"
        elif next_state in ("L", "H"):
            action = f"{state} = 1'b{0 if next_state == 'L' else 1};"
        else:
            raise SystemExit(f"unsupported statetable state {next_state}")
        lines.append(f"    {'if' if first else 'else if'} ({condition}) {action}")
        first = False
    lines.append("  end")
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    for flop in cell.find("ff"):
        state, complement = flop.args
        for unsupported in ("clear", "preset"):
            if unsupported in flop.attributes:
                raise SystemExit(f"{name}: ff with {unsupported} is not modelled")
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @({edge(flop.attributes['clocked_on'])}) "
                  f"{state} <= {verilog_expression(flop.attributes['next_state'])};"]
    for latch in cell.find("latch"):
        state, complement = latch.args
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always_latch if ({verilog_expression(latch.attributes['enable'])}) "
                  f"{state} = {verilog_expression(latch.attributes['data_in'])};"]
    for table in cell.find("statetable"):
        state = table.args[1].split()
        if len(state) != 1:
            raise SystemExit(f"{name}: statetable with several states is not modelled")
        lines += [f"  reg {state[0]};"] + statetable_lines(table, state[0])
    if len(lines) == 1 + len(outputs) + len(inputs):
        raise SystemExit(f"{name}: no ff, latch or statetable")

    for pin in outputs:
        attributes = pins[pin].attributes
        function = attributes.get("function", attributes.get("state_function"))
        if function is None:
            raise SystemExit(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for path in args.netlists:
        used.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(path).read(), re.M))

    models = []
    for path in args.liberty:
        for library in parse_liberty(path).groups:
            for cell in library.find("cell"):
                if cell.args[0] in used:
                    models.append(cell_model(cell))
    with open(args.out, "w") as out:
        out.write("\n\n".join(models) + "\n")
    print(f"{len(models)} sequential cell models from Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
