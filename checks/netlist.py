# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # port name -> input or output
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit nets]})
        self.assigns = []        # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        parse(stream, modules, path)
    return modules


def parse(stream, modules, path):
    position = 0
    module = None

    def statement():
        nonlocal position
        end = position
        depth = 0
        while end < len(stream):
            token = stream[end]
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            elif token == ";" and depth == 0:
                break
            end += 1
        if end >= len(stream):
            raise NetlistError(f"{path}: statement without an end")
        words = stream[position:end]
        position = end + 1
        return words

    while position < len(stream):
        token = stream[position]
        if token == "endmodule":
            module = None
            position += 1
            continue
        words = statement()
        if not words:
            continue
        keyword = words[0]

        if keyword == "module":
            module = Module(words[1])
            modules[module.name] = module
            module.ports = [word for word in words[2:] if word not in "(),"]
        elif module is None:
            raise NetlistError(f"{path}: '{keyword}' outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            names = words[1:]
            if names and names[0] == "[":
                module_range = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                module_range = None
            for name in names:
                if name == ",":
                    continue
                if module_range:
                    module.ranges[name] = module_range
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            split = words.index("=")
            module.assigns.append((expression(module, words[1:split]), expression(module, words[split + 1:])))
        else:
            master, name = words[0], words[1]
            pins = {}
            body = words[2:]
            if body[0] != "(":
                raise NetlistError(f"{path}: unread statement in {module.name}: {' '.join(words[:6])}")
            index = 1
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != ".":
                    raise NetlistError(f"{path}: unread connection of {name}")
                pin = body[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression(module, body[start + 1:end])
                index = end + 1
            module.instances.append((master, name, pins))


def expression(module, words):
    bits = []
    if not words:
        return bits
    if words[0] == "{":
        parts = []
        depth = 0
        current = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += word in "{[" and 1 or 0
            depth -= word in "}]" and 1 or 0
            current.append(word)
        parts.append(current)
        for part in parts:
            bits.extend(expression(module, part))
        return bits
    name = words[0]
    if re.match(r"\d+'", name):
        size, value = name.split("'")
        radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), radix)
        return [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise NetlistError(f"unread expression in {module.name}: {' '.join(words)}")
