import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){}.,;:\[\]=]|\S")
STATEMENT = re.compile(r"\bendmodule\b|[^;]*?(?=\bendmodule\b)|[^;]*;", re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end
        self.bits = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.widths = {}
        self.declared = {"input": [], "output": []}

    def bits_of(self, names):
        bits = []
        for name in names:
            if name not in self.widths:
                bits.append(name)
                continue
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return bits

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# OpenROAD's structural Verilog: ports, wires, assigns, and named pin lists
# whose entries are single nets or concatenations of them
def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    modules = {}
    module = None
    for statement in STATEMENT.finditer(text):
        stripped = statement.group(0).strip()
        if not stripped:
            continue
        keyword = stripped.split(None, 1)[0]
        if keyword == "endmodule":
            module.inputs = module.bits_of(module.declared["input"])
            module.outputs = module.bits_of(module.declared["output"])
            module = None
            continue
        if keyword == "module":
            module = Module(net_name(re.match(r"module\s+(\\\S+|\w+)", stripped).group(1)))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module near '{stripped[:80]}'")

        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);", stripped, re.S)
            for name in [net_name(name) for name in match.group(5).split(",") if name.strip()]:
                if match.group(2):
                    module.widths[name] = (int(match.group(3)), int(match.group(4)))
                if keyword in module.declared:
                    module.declared[keyword].append(name)
            continue
        if keyword == "assign":
            left, right = stripped[len("assign"):].rstrip(";").split("=")
            module.aliases[net_name(left)] = net_name(right)
            continue

        tokens = [token for token in TOKEN.findall(stripped) if token.strip()]
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: cannot read statement near '{stripped[:80]}'")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(net_name(tokens[position]))
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(net_name(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            pins[pin] = nets
        name = net_name(tokens[1])
        module.instances[name] = Instance(net_name(tokens[0]), name, pins, statement.start(), statement.end())
    return modules, text


def pin_bits(child, pin, nets):
    if child is not None and pin in child.widths:
        high, low = child.widths[pin]
        step = -1 if high >= low else 1
        return [(f"{pin}[{index}]", net) for index, net in zip(range(high, low + step, step), nets)]
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{index}]", net) for index, net in zip(range(len(nets) - 1, -1, -1), nets)]


# loads and drivers of every net, with assigned nets merged into their source
def connect(modules, module):
    module.loads = {}
    module.drivers = {}
    for instance in module.instances.values():
        child = modules.get(instance.master)
        outputs = set(child.outputs) if child else set()
        instance.bits = {}
        for pin, nets in instance.pins.items():
            for bit, net in pin_bits(child, pin, nets):
                net = module.find(net)
                instance.bits[bit] = net
                if bit in outputs:
                    module.drivers[net] = (instance, bit)
                else:
                    module.loads.setdefault(net, []).append((instance, bit))
