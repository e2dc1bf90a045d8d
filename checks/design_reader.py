# ==============================================================================
# design_reader.py : netlist, cell model, LEF and DEF readers
# ==============================================================================

import gzip
import re


class InputError(Exception):
    """An input that is missing or can't be read."""


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as problem:
        raise InputError(f"{path}: {problem.strerror}") from None

# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(found.group(1)) if found.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()]
    digits = found.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None or (wanted is not None and token != wanted):
            raise InputError(f"{self.path}: expected {wanted or 'more text'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def range_of(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        bounds = self.range_of() if self.peek() == "[" else None
        while True:
            name = clean(self.take())
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0 and token == ")":
                    break
        name = clean(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = clean(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(clean(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token not in (",", "input", "output", "inout", "wire", "logic"):
                        module.ports.append(clean(token))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise InputError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += list(zip(left, right))
                else:
                    self.instance(module, clean(token))
            found[module.name] = module
        return found


def read_netlist(path):
    modules = Parser(read_text(path), path).modules()
    if not modules:
        raise InputError(f"{path}: no module")
    return modules

# ------------------------------------------------------------------------------
# Cell models: pin directions
# ------------------------------------------------------------------------------

def read_pin_directions(paths):
    """Directions of every cell pin, with the kit's _R models standing for _L and _SL."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for found in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+);", found.group(3), re.M):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            cells[found.group(1)] = pins
    for name in list(cells):
        if name.endswith("_ASAP7_75t_R"):
            for vt in ("L", "SL"):
                cells.setdefault(name[:-1] + vt, cells[name])
    return cells

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "area": 0.0}
            elif name and words and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words and words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                name = None
    if not macros:
        raise InputError("no MACRO in the LEF files given")
    return macros


def read_def_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[found.group(1).replace("\\", "")] = found.group(2)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: read {len(components)} components of {section.group(1)}")
    return components


def standard_cells(components, macros, path):
    """Cells other than taps, fill, decaps and blocks, by LEF class."""
    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        raise InputError(f"{path}: masters with no LEF, first {unknown[0]}")
    kept = {}
    for name, master in components.items():
        kind = macros[master]["class"]
        if kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER"):
            kept[name] = master
    return kept
