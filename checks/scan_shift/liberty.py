import re

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def _unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


# cells outside `cells` are skipped unparsed, which saves most of the time
def parse(path, cells=None):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//", "\\\n"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}") and not (
                    position + 1 < count and tokens[position + 1] in (":", "(") and value):
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[token] = _unquote(" ".join(value))
            continue
        if following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(_unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                if token == "cell" and cells is not None and args[0] not in cells:
                    depth = 1
                    position += 1
                    while depth:
                        if tokens[position] == "{":
                            depth += 1
                        elif tokens[position] == "}":
                            depth -= 1
                        position += 1
                    continue
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, args)
            continue
        position += 1
    return root


class Cell:
    def __init__(self, group, types):
        self.name = group.name()
        self.ports = []
        self.functions = {}
        self.ff = group.children("ff")
        self.latch = group.children("latch")
        self.statetable = group.children("statetable")
        for pin in group.children("pin"):
            if "[" in pin.name():
                continue
            direction = pin.attributes.get("direction", "input")
            if direction == "internal":
                continue
            self.ports.append((pin.name(), direction, None))
            if "function" in pin.attributes:
                self.functions[pin.name()] = pin.attributes["function"]
            elif "state_function" in pin.attributes:
                self.functions[pin.name()] = pin.attributes["state_function"]
        for bus in group.children("bus"):
            width = types[bus.attributes["bus_type"]]
            direction = bus.attributes.get("direction")
            if direction is None:
                direction = bus.children("pin")[0].attributes.get("direction", "input")
            self.ports.append((bus.name(), direction, width))

    def inputs(self):
        return [name for name, direction, _ in self.ports if direction == "input"]

    def outputs(self):
        return [name for name, direction, _ in self.ports if direction in ("output", "inout")]


def read_cells(paths, names=None):
    cells = {}
    for path in paths:
        root = parse(path, names)
        for library in root.children("library"):
            types = {}
            for kind in library.children("type"):
                types[kind.name()] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
            for group in library.children("cell"):
                cells.setdefault(group.name(), Cell(group, types))
    return cells


# liberty boolean functions to verilog
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|])")


def to_verilog(function):
    tokens = FUNCTION_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{function}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in function '{function}'")
    return result
