"""Reader for the flat structural netlists that the layout tools write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.instances = {}    # instance name -> (master, {pin: [net bits, msb first]})
        self.aliases = []      # (left net, right net) from assign statements

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _bits(tokens, position, widths):
    """One connection expression: a net, a bit, a part of a bus or a concatenation."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _bits(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        if base == "b":
            value = digits.rjust(width, "0")
        elif base == "h":
            value = "".join(bin(int(d, 16))[2:].zfill(4) for d in digits)[-width:].rjust(width, "0")
        else:
            value = bin(int(digits))[2:].zfill(width)
        return ["1'b" + bit for bit in value[-width:]], position + 1
    name = token
    position += 1
    if position + 4 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == ":":
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)], position + 5
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)], position
    return [name], position


def read(path, modules=None):
    """Reads every module of a file into modules (name -> Module)."""
    modules = {} if modules is None else modules
    with open(path) as handle:
        text = _strip_comments(handle.read())
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(tokens[1])
            module.port_order = [t for t in tokens[2:] if t not in "(),"]
            widths = {}
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(tokens[:6])))
        if keyword in ("input", "output", "inout", "wire"):
            match = RANGE.search(statement)
            names = [t for t in tokens[1:] if t not in ",[]:" and not t.isdigit()]
            for name in names:
                widths[name] = (int(match.group(1)), int(match.group(2))) if match else None
                if keyword != "wire":
                    msb, lsb = widths[name] if match else (None, None)
                    module.ports[name] = (keyword, msb, lsb)
            continue
        if keyword == "assign":
            equal = tokens.index("=")
            left, _ = _bits(tokens, 1, widths)
            right, _ = _bits(tokens, equal + 1, widths)
            if len(left) != len(right):
                raise NetlistError("%s: assign of unequal widths: %s" % (path, " ".join(tokens)))
            module.aliases.extend(zip(left, right))
            continue
        # Cell or module instance: MASTER NAME ( .PIN(expr), ... )
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError("%s: unread statement: %s" % (path, " ".join(tokens[:8])))
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError("%s: %s: connection by order is not read" % (path, name))
            pin = tokens[position + 1]
            position += 3
            bits, position = _bits(tokens, position, widths)
            pins[pin] = bits
            position += 1
        module.instances[name] = (master, pins)
    return modules


def read_files(paths):
    modules = {}
    for path in paths:
        read(path, modules)
    return modules
