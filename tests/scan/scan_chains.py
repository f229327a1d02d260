#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx[0-9a-z]+|HB\d+xp\d+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx[0-9a-z]+|CKINVDCx[0-9a-z]+)_ASAP7_75t_")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Chain:
    def __init__(self):
        self.flops = 0
        self.buffers = 0
        self.inverters = 0
        self.output = None
        self.first = None
        self.last = None


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


# PARSING
class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.path}: expected a name, found '{token}'")
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.position -= 1
                self.instance(module)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterised instance of {cell} in {module.name}")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))

    # An expression is kept as a list of terms, most significant first.
    def expression(self):
        if self.peek() == "{":
            self.take()
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == "}":
                    return terms
        token = self.peek()
        if "'" in token:
            self.take()
            return [("constant", token)]
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return [("slice", name, msb, lsb)]
            self.take("]")
            return [("bit", name, msb)]
        return [("name", name)]


# CONNECTIVITY
def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Netlist:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.constants = 0
        for left, right in module.assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        self.loads = {}
        self.flops = []
        self.covered = {}
        self.entered = {}
        for instance in module.instances:
            submodule = modules.get(instance.cell)
            for pin, expression in instance.connections.items():
                if expression is None:
                    continue
                bits = [self.find(bit) for bit in self.bits(expression)]
                if submodule is None:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in span(len(bits) - 1, 0)]
                    for pin_bit, net in zip(names, bits):
                        instance.pins[pin_bit] = net
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    continue
                names = self.port_bits(submodule, pin)
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}: {len(bits)} bits on port {pin} of {instance.name}, "
                                       f"{instance.cell} has {len(names)}")
                for port_bit, net in zip(names, bits):
                    instance.pins[port_bit] = net
                    self.loads.setdefault(net, []).append((instance, port_bit))
            if SCAN_FLOP.match(instance.cell):
                self.flops.append(instance)

    @staticmethod
    def port_bits(module, port):
        if port not in module.ports:
            raise NetlistError(f"{module.name} has no port {port}")
        if port in module.ranges:
            return [f"{port}[{index}]" for index in span(*module.ranges[port])]
        return [port]

    def bits(self, expression):
        bits = []
        for term in expression:
            if term[0] == "constant":
                self.constants += 1
                bits.append(f"constant {self.constants}")
            elif term[0] == "bit":
                bits.append(f"{term[1]}[{term[2]}]")
            elif term[0] == "slice":
                bits.extend(f"{term[1]}[{index}]" for index in span(term[2], term[3]))
            elif term[1] in self.module.ranges:
                bits.extend(f"{term[1]}[{index}]" for index in span(*self.module.ranges[term[1]]))
            else:
                bits.append(term[1])
        return bits

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b


# TRACING
class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.netlists = {}
        self.through = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules)
        return self.netlists[name]

    def outputs(self, netlist):
        module = netlist.module
        if module.ports.get(self.scan_out) != "output":
            raise ChainError(f"{module.name} has no output port {self.scan_out}")
        return {netlist.find(bit): bit for bit in Netlist.port_bits(module, self.scan_out)}

    # Everything that a chain net reaches through buffers and inverters and
    # that continues the chain: a scan flop's SI, a scan input of a block, or
    # a scan output port. Each comes with the buffers and inverters on the way.
    def successors(self, netlist, net, outputs):
        found = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            net, buffers, inverters = frontier.pop()
            if net in outputs:
                found.append(("port", outputs[net], buffers, inverters))
            for instance, pin in netlist.loads.get(net, []):
                cell = instance.cell
                if cell in self.modules:
                    if re.fullmatch(rf"{re.escape(self.scan_in)}(\[\d+\])?", pin):
                        found.append(("block", (instance, pin), buffers, inverters))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, buffers, inverters))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    driven = instance.pins.get("Y")
                    if driven is not None and driven not in seen:
                        seen.add(driven)
                        if INVERTER.match(cell):
                            frontier.append((driven, buffers, inverters + 1))
                        else:
                            frontier.append((driven, buffers + 1, inverters))
        return found

    # One chain from a scan input net to a scan output port bit.
    def trace(self, netlist, start, origin):
        outputs = self.outputs(netlist)
        module = netlist.module.name
        chain = Chain()
        visited = set()
        net = start
        while True:
            found = self.successors(netlist, net, outputs)
            after = chain.last or origin
            if not found:
                raise ChainError(f"{module}: chain from {origin} is cut after {after} "
                                 f"(net {net} reaches no scan input or {self.scan_out})")
            if len(found) > 1:
                names = ", ".join(self.describe(item) for item in found)
                raise ChainError(f"{module}: chain from {origin} forks after {after} into {names}")
            kind, target, buffers, inverters = found[0]
            chain.buffers += buffers
            chain.inverters += inverters
            if kind == "port":
                chain.output = target
                return chain
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"{module}: chain from {origin} loops back to {target.name}")
                visited.add(target.name)
                netlist.covered.setdefault(target.name, []).append(origin)
                chain.flops += 1
                chain.first = chain.first or target.name
                chain.last = target.name
                net = target.pins.get("QN")
                if net is None:
                    raise ChainError(f"{module}: {target.name} has no QN connection")
                continue
            instance, pin = target
            if (instance.name, pin) in visited:
                raise ChainError(f"{module}: chain from {origin} enters {instance.name} {pin} twice")
            visited.add((instance.name, pin))
            netlist.entered.setdefault((instance.name, pin), []).append(origin)
            inner = self.block(instance.cell, pin)
            chain.flops += inner.flops
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            if inner.flops:
                chain.first = chain.first or f"{instance.name}/{inner.first}"
                chain.last = f"{instance.name}/{inner.last}"
            net = instance.pins.get(inner.output)
            if net is None:
                raise ChainError(f"{module}: {inner.output} of {instance.name} is open")

    @staticmethod
    def describe(item):
        if item[0] == "port":
            return item[1]
        if item[0] == "flop":
            return f"{item[1].name}/SI"
        return f"{item[1][0].name}/{item[1][1]}"

    # Chains of a block, traced once per block and reused for each instance.
    def block(self, name, pin):
        if name not in self.through:
            self.through[name] = self.chains(name)
        return self.through[name][pin]

    def chains(self, name):
        netlist = self.netlist(name)
        module = netlist.module
        if module.ports.get(self.scan_in) != "input":
            raise ChainError(f"{name} has no input port {self.scan_in}")
        result = {}
        for bit in Netlist.port_bits(module, self.scan_in):
            result[bit] = self.trace(netlist, netlist.find(bit), bit)

        # Coverage
        errors = []
        for flop in netlist.flops:
            chains = netlist.covered.get(flop.name, [])
            if len(chains) != 1:
                errors.append(f"{name}: scan flop {flop.name} is on {len(chains)} chains")
        for instance in module.instances:
            if instance.cell not in self.modules:
                continue
            for bit in Netlist.port_bits(self.modules[instance.cell], self.scan_in):
                if len(netlist.entered.get((instance.name, bit), [])) != 1:
                    errors.append(f"{name}: {bit} of {instance.name} is on no chain")
        if errors:
            shown = errors[:20]
            if len(errors) > 20:
                shown.append(f"... {len(errors) - 20} more")
            raise ChainError("\n".join(shown))
        return result


def index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the top must have")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as netlist_file:
                parsed = Parser(netlist_file.read(), path).modules()
            for name in parsed:
                if name in modules:
                    raise NetlistError(f"{path}: module {name} defined twice")
            modules.update(parsed)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
        chains = tracer.chains(arguments.top)
    except (NetlistError, ChainError, OSError) as error:
        print(f"SCAN TRACE FAIL\n{error}", file=sys.stderr)
        return 1

    # Each chain must come out at the scan output of its own number.
    errors = []
    if len(chains) != arguments.chains:
        errors.append(f"{arguments.top} has {len(chains)} chains, {arguments.chains} expected")
    rows = sorted((index(bit), chain) for bit, chain in chains.items())
    for number, chain in rows:
        if index(chain.output) != number:
            errors.append(f"chain from {arguments.scan_in}[{number}] ends at {chain.output}")
        if chain.flops == 0:
            errors.append(f"chain from {arguments.scan_in}[{number}] holds no scan flop")
    if errors:
        print("SCAN TRACE FAIL\n" + "\n".join(errors), file=sys.stderr)
        return 1

    # A scan flop has QN alone, so each flop inverts as well as each inverter.
    with open(arguments.table, "w") as table:
        for number, chain in rows:
            table.write(f"{number} {chain.flops} {(chain.flops + chain.inverters) % 2}\n")
    with open(arguments.report, "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'buffers':>7} {'inverters':>9}  first and last flop\n")
        for number, chain in rows:
            report.write(f"{number:>5} {chain.flops:>6} {chain.buffers:>7} {chain.inverters:>9}  "
                         f"{chain.first}  {chain.last}\n")
        total = sum(chain.flops for _, chain in rows)
        report.write(f"{len(rows)} chains, {total} scan flops\n")
    print(f"SCAN TRACE PASS {arguments.top}: {len(rows)} chains, {total} scan flops, "
          f"longest {max(chain.flops for _, chain in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
