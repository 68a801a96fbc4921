"""Reader for the structural Verilog that Yosys and OpenROAD write."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, cell_type, name, pins):
        self.cell_type = cell_type
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def expression(tokens):
    """Net names of a pin or assign expression, most significant first."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = name_of(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            name += "[" + "".join(tokens[index + 2:close]) + "]"
            index = close
        names.append(name)
        index += 1
    return names


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
            if token == "endmodule":
                yield statement[:-1]
                yield ["endmodule"]
                statement = []


def parse_instance(statement):
    cell_type = name_of(statement[0])
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            index += 1
            if depth == 0:
                break
    name = name_of(statement[index])
    body = statement[index + 2:-1]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ".":
            pin = body[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = body[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression(body[start:end])
            position = end + 1
        else:
            position += 1
    return Instance(cell_type, name, pins)


def read(path):
    """Modules of a netlist by name."""
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    module = None
    for statement in split_statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
            module.ports = [name_of(token) for token in statement[2:] if token not in "(),"]
        elif head == "endmodule":
            module = None
        elif module is None or head in DECLARATIONS:
            continue
        elif head == "assign":
            equals = statement.index("=")
            module.assigns.append((expression(statement[1:equals]), expression(statement[equals + 1:])))
        else:
            module.instances.append(parse_instance(statement))
    return modules


def top_module(modules):
    """The one module that no other module instantiates."""
    used = {instance.cell_type for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")
    return modules[tops[0]]
