import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}:;,.=~]")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read {skipped.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # names in header order
        self.direction = {}          # port name -> input, output, inout
        self.width = {}              # vector name -> (msb, lsb)
        self.instances = []          # (cell, name, {pin: [bit, ...]})
        self.assigns = []            # (left bits, right bits)

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            elif self.peek() == "`":
                raise NetlistError("compiler directives are not expected in a netlist")
            else:
                self.take()
        return found

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.width[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            else:
                cell = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        self.take("endmodule")
        return module

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(3).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if re.fullmatch(r"\d+'.*", token):
            raise NetlistError(f"constant {token} is not binary")
        if self.peek() == "[":
            msb, lsb = self.take("["), None
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            if lsb is None:
                return [f"{token}[{msb}]"]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in Parser(handle.read()).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice ({path})")
                modules[name] = module
    return modules


def cell_directions(paths):
    """Pin directions of the cell and macro models, from their declarations."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            words = re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;()]", body)
            pins = {}
            direction = None
            for word in words[1:]:
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in ("wire", "reg", "logic") and not word.startswith("["):
                    pins[word] = direction
            directions[words[0]] = pins
    return directions


class Flat:
    """Leaf cells of one top module, with hierarchical names and merged nets."""

    def __init__(self, modules, top, directions):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.cells = []              # (path, cell, {pin: net})
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                net = self.find(net)
                direction = self.directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{path} ({cell}) has no pin {pin}")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants, then top-level names, stay the representatives.
            if (second.startswith("1'b"), "/" not in second) > (first.startswith("1'b"), "/" not in first):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(local(left_bit), local(right_bit))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    ports = child.bits(pin)
                    if len(bits) != len(ports):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, port has {len(ports)}")
                    for port_bit, bit in zip(ports, bits):
                        inner[port_bit] = local(bit)
                # Ports left open get nets of their own.
                for port in child.ports:
                    for port_bit in child.bits(port):
                        inner.setdefault(port_bit, f"{path}/{port_bit}")
                self.flatten(child, path + "/", inner)
            else:
                if cell not in self.directions:
                    raise NetlistError(f"no model for cell {cell} ({path})")
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = local(bits[0])
                    elif len(bits) > 1:
                        # Bus pins of macros; the tracer never follows them.
                        for offset, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{offset}]"] = local(bit)
                self.cells.append((path, cell, {p: n for p, n in connections.items() if "[" not in p}))
