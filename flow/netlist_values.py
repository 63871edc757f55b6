"""Values of a flat gate-level netlist's nets under many random register states at once.

Every register output, memory output and input port takes a random word (one bit per state), or the
words that the caller gives, and each combinational net is evaluated from its cell's Liberty function
on demand. A change finds the nets of the layout that carry a function of the RTL by comparing these
words with the same function computed from the register values.
"""

import random
import re
import sys

CELL = re.compile(r"\n  cell \((\w+)\) \{(.*?)\n  \}", re.DOTALL)
PIN = re.compile(r"pin \((\w+)\) \{(.*?)\n    \}", re.DOTALL)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def liberty_functions(path):
    """Output functions of each combinational cell, and the names of the cells that store or gate."""
    text = open(path).read()
    functions = {}
    storing = set()
    for name, body in CELL.findall(text):
        outputs = {}
        for pin, pin_body in PIN.findall(body):
            direction = re.search(r'direction : "?(\w+)', pin_body)
            function = re.search(r'function : "([^"]*)"', pin_body)
            if direction and direction.group(1) == "output":
                outputs[pin] = function.group(1) if function else None
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            storing.add(name)
        functions[name] = outputs
    if not functions:
        raise SystemExit(f"{path}: no cell read")
    return functions, storing


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b1\b", "ALL", expression)


class Netlist:
    def __init__(self, netlist_path, liberty_path, states=4096, seed=1):
        self.functions, self.storing = liberty_functions(liberty_path)
        self.states = states
        self.mask = (1 << states) - 1
        self.random = random.Random(seed)
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        text = open(netlist_path).read()
        for master, name, body in INSTANCE.findall(text):
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (master, pins)
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin not in outputs and not master.startswith("RM_"):
                    self.loads.setdefault(net, []).append((name, pin))
                elif pin in outputs and outputs[pin] and master not in self.storing:
                    self.drivers[net] = (master, name, pin)
        if not self.instances:
            raise SystemExit(f"{netlist_path}: no instance read")
        self.given = {"1'b0": 0, "1'b1": self.mask}
        self.values = dict(self.given)
        self.compiled = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

    def set(self, net, word):
        """Holds a net (a register output, say) at one bit per state, and forgets derived values."""
        self.given[net] = word & self.mask
        self.values = dict(self.given)

    def release(self, net):
        """Lets a held net take its driver's function again."""
        self.given.pop(net, None)
        self.values = dict(self.given)

    def set_words(self, nets, numbers):
        """Holds a bus: nets[i] takes bit i of numbers[state] in each state."""
        for bit, net in enumerate(nets):
            word = 0
            for state, number in enumerate(numbers):
                if (number >> bit) & 1:
                    word |= 1 << state
            self.set(net, word)

    def words_of(self, numbers):
        word = 0
        for state, value in enumerate(numbers):
            if value:
                word |= 1 << state
        return word

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.drivers.get(net)
        if driver is None:
            word = self.random.getrandbits(self.states)
            self.given[net] = word
            self.values[net] = word
            return word
        master, name, pin = driver
        function = self.functions[master][pin]
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = (compile(python_expression(function), key[0], "eval"),
                                  set(re.findall(r"[A-Za-z_]\w*", function)))
        code, inputs = self.compiled[key]
        pins = self.instances[name][1]
        scope = {"ALL": self.mask}
        for input_pin in inputs:
            scope[input_pin] = self.value(pins[input_pin])
        word = eval(code, {}, scope) & self.mask
        self.values[net] = word
        return word

    def nets_matching(self, word, prefix=None):
        """Combinational nets whose words equal word, and those equal to its complement."""
        same, complement = [], []
        inverse = self.mask & ~word
        for net, (master, name, pin) in self.drivers.items():
            if prefix and not (name.startswith(prefix) or net.startswith(prefix) or not name.startswith(("g_core", "u_"))):
                continue
            value = self.value(net)
            if value == word:
                same.append(net)
            elif value == inverse:
                complement.append(net)
        return same, complement
