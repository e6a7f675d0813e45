import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.aliases = []


def _net_reference(tokens, position):
    token = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        close = tokens.index("]", position)
        token += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return token, position


def read(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                close = declaration.index("]")
                msb, lsb = "".join(declaration[1:close]).split(":")
                width = (int(msb), int(lsb))
                declaration = declaration[close + 1:]
            if token != "wire":
                for name in declaration:
                    if name != ",":
                        netlist.ports[name] = (token, width)
            position = end + 1
        elif token == "assign":
            left, position = _net_reference(tokens, position + 1)
            if tokens[position] != "=":
                raise ValueError(f"{path}: unreadable assign to {left}")
            right, position = _net_reference(tokens, position + 1)
            if tokens[position] != ";":
                raise ValueError(f"{path}: assign to {left} is not a plain connection")
            netlist.aliases.append((left, right))
            position += 1
        elif token == "endmodule":
            position += 1
        elif tokens[position + 1] == "(" or (position + 2 < count and tokens[position + 2] == "("):
            cell = token
            if tokens[position + 1] == "#":
                raise ValueError(f"{path}: parameters on instance of {cell} are not read")
            name = tokens[position + 1]
            instance = Instance(cell, name)
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{path}: instance {name} has a connection by order")
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = _net_reference(tokens, position)
                        nets.append(net)
                    position += 1
                elif tokens[position] != ")":
                    net, position = _net_reference(tokens, position)
                    nets.append(net)
                if tokens[position] != ")":
                    raise ValueError(f"{path}: instance {name} pin {pin} is not a plain connection")
                position += 1
                instance.pins[pin] = nets
            position += 1
            if tokens[position] != ";":
                raise ValueError(f"{path}: instance {name} is not closed")
            position += 1
            netlist.instances.append(instance)
        else:
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
    return netlist


def port_bits(netlist, name):
    direction, width = netlist.ports[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
