import gzip
import itertools
import random
import re


# liberty functions
def _expression(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return re.sub(r"\s+", " ", text).strip()


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = _expression(function.group(1))
            functions[cell.group(1)] = pins
    return functions


# layout netlist
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.cells[name] = (master, pins)
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))

    def connect(self, functions):
        self.driver.clear()
        self.loads.clear()
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "GCLK") or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        """The flip-flop whose instance name starts with the RTL register name."""
        found = [cell for cell in self.cells if (cell == name or cell.startswith(name + "$"))
                 and self.cells[cell][0].startswith(("SDF", "DFF"))]
        if len(found) != 1:
            raise ValueError(f"register {name}: {len(found)} instances")
        return found[0]


def is_sequential(master):
    return master.startswith(("SDF", "DFF", "ASYNC", "ICG", "DHL", "DLL", "fakeram"))


class Cone:
    """A net's function over the flip-flops and ports where its cone stops."""

    def __init__(self, netlist, functions, limit=200):
        self.netlist = netlist
        self.functions = functions
        self.limit = limit

    def support(self, net):
        if isinstance(net, tuple):
            return set().union(*(self.support(part) for part in net[1:]))
        leaves, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > self.limit:
                raise ValueError(f"cone of {net} larger than {self.limit} nets")
            if current not in self.netlist.driver:
                leaves.add(("port", current))
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            if is_sequential(master):
                leaves.add((name, pin))
                continue
            stack.extend(net_in for pin_in, net_in in pins.items() if pin_in != pin)
        return leaves

    def value(self, net, leaf_values, memo=None):
        memo = {} if memo is None else memo
        if isinstance(net, tuple):
            return all(self.value(part, leaf_values, memo) for part in net[1:])
        if net in memo:
            return memo[net]
        if net not in self.netlist.driver:
            result = leaf_values[("port", net)]
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            if is_sequential(master):
                result = leaf_values[(name, pin)]
            else:
                scope = {pin_in: self.value(net_in, leaf_values, memo) for pin_in, net_in in pins.items()
                         if pin_in != pin}
                result = bool(eval(self.functions[master][pin], {}, scope))
        memo[net] = result
        return result

    def matches(self, net, reference, names, exhaustive=16, samples=4000, seed=1, forced=None):
        """As exact_matches up to `exhaustive` leaves; beyond, on random assignments.

        forced gives variable values that make the reference true; half the samples take them, each
        flipped with a small chance, so that the rare true side is visited too."""
        leaves = sorted(self.support(net))
        if len(leaves) <= exhaustive:
            return self.exact_matches(net, reference, names)
        names = dict(names)
        for leaf in leaves:
            names.setdefault(leaf, (f"{leaf[0]}/{leaf[1]}", False))
        generator = random.Random(seed)
        for sample in range(samples):
            variables = {}
            for leaf in leaves:
                variable, inverted = names[leaf]
                if variable in variables:
                    continue
                if forced and sample % 2 and variable in forced:
                    variables[variable] = forced[variable] != (generator.random() < 0.05)
                else:
                    variables[variable] = generator.random() < 0.5
            leaf_values = {leaf: variables[names[leaf][0]] != names[leaf][1] for leaf in leaves}
            try:
                expected = reference(variables)
            except KeyError as missing:
                return False, f"support lacks {missing}"
            if self.value(net, leaf_values) != expected:
                return False, f"differs at {variables}"
        return True, f"equal on {samples} random assignments of {len(leaves)} leaves"

    def exact_matches(self, net, reference, names):
        """Whether net equals reference(values) on every assignment of its support.

        names maps a support leaf (instance, pin) or ("port", net) to the variable that reference reads;
        a flip-flop's QN is given as the variable's complement by the caller's naming."""
        leaves = sorted(self.support(net))
        names = dict(names)
        for leaf in leaves:
            names.setdefault(leaf, (f"{leaf[0]}/{leaf[1]}", False))
        for bits in itertools.product((False, True), repeat=len(leaves)):
            leaf_values = dict(zip(leaves, bits))
            variables = {}
            for leaf, bit in leaf_values.items():
                variable, inverted = names[leaf]
                if variable in variables and variables[variable] != (bit != inverted):
                    break
                variables[variable] = bit != inverted
            else:
                try:
                    expected = reference(variables)
                except KeyError as missing:
                    return False, f"support lacks {missing}"
                if self.value(net, leaf_values) != expected:
                    return False, f"differs at {variables}"
        return True, f"equal over {len(leaves)} leaves"
