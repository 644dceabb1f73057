import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


# CELL MODELS
# Output pins of every cell model, and the cells that hold state: those built on a primitive with a
# reg output (the kit's flop and latch tables).
def read_cell_models(paths):
    outputs = {}
    primitives = {}
    instances = {}
    for path in paths:
        module = None
        primitive = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*primitive\s+(\w+)", line)
            if found:
                primitive = found.group(1)
                primitives[primitive] = False
                continue
            if primitive:
                if re.match(r"\s*(output\s+)?reg\b", line):
                    primitives[primitive] = True
                if re.match(r"\s*endprimitive", line):
                    primitive = None
                continue
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                instances[module] = set()
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
                continue
            found = re.match(r"\s*(\w+)\s*(?:#\s*\([^)]*\)\s*)?\w*\s*\(", line)
            if found and module:
                instances[module].add(found.group(1))
    sequential = {module for module, used in instances.items() if any(primitives.get(name) for name in used)}
    return outputs, sequential


# NETLISTS
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.nets = []  # wires and regs that are not ports, in file order
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bits_of(name, widths):
    if name not in widths:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0]]
    digits = value[1:].replace("_", "")
    if any(digit in "xz?" for digit in digits):
        return ["constx"] * int(size)
    number = int(digits, base)
    return [f"const{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]


# Bits of a connection, most significant first. A constant gives const0, const1 or constx for each
# bit, or None (no net) where name_constants is off.
def expression_bits(tokens, position, widths, name_constants=True):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = expression_bits(tokens, position + 1, widths, name_constants)
                bits.extend(inner * count)
                position += 1
            else:
                inner, position = expression_bits(tokens, position, widths, name_constants)
                bits.extend(inner)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"unexpected {tokens[position]} in a concatenation")
    if "'" in token:
        if name_constants:
            return constant_bits(token), position + 1
        return [None] * int(token.split("'")[0]), position + 1
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return bits_of(token, widths), position + 1


# Modules of a structural netlist by name. With assigns off, an assignment is an error.
def parse_netlist(path, assigns=True, name_constants=True):
    tokens = read_tokens(path)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = tokens.index(";", position)
            if keyword in ("input", "output", "inout", "wire", "reg"):
                statement = tokens[position + 1:end]
                if statement and statement[0] in ("wire", "reg"):
                    statement = statement[1:]
                msb = None
                if statement and statement[0] == "[":
                    msb, lsb = int(statement[1]), int(statement[3])
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword in ("wire", "reg"):
                        if name not in module.ports:
                            module.nets.append(name)
                    else:
                        module.ports[name] = keyword
            elif keyword == "assign":
                if not assigns:
                    raise NetlistError(f"{module.name}: assignments are not expected in a routed netlist")
                equals = tokens.index("=", position)
                left, _ = expression_bits(tokens, position + 1, module.widths, name_constants)
                right, _ = expression_bits(tokens, equals + 1, module.widths, name_constants)
                module.assigns.extend(zip(left, right))
            else:
                here = position + 1
                if tokens[here] == "#":
                    depth = 0
                    while True:
                        here += 1
                        if tokens[here] == "(":
                            depth += 1
                        elif tokens[here] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    here += 1
                name = tokens[here]
                pins = {}
                here += 2
                while here < end:
                    if tokens[here] != ".":
                        here += 1
                    elif tokens[here + 3] == ")":
                        pins[tokens[here + 1]] = []
                        here += 4
                    else:
                        pins[tokens[here + 1]], here = expression_bits(tokens, here + 3, module.widths,
                                                                       name_constants)
                        here += 1
                module.instances[name] = (keyword, pins)
            position = end + 1
    return modules
