#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "logic", "reg", "signed", "tri", "supply0", "supply1")


class Error(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Error(f"cannot read {path}: {error.strerror}")
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            result.append(match.group(kind))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, bits)
        self.widths = {}         # declared name -> list of bit keys, MSB first
        self.instances = []      # (cell, name, {pin: nets})
        self.assigns = []        # (target net, source net)

    def bits(self, name):
        return self.widths.get(name, [name])


def parse_range(items, index):
    # [msb:lsb] or [bit], returns (msb, lsb, next index)
    if items[index] != "[":
        return None, None, index
    close = items.index("]", index)
    inside = items[index + 1:close]
    if ":" in inside:
        colon = inside.index(":")
        return int(inside[0]), int(inside[colon + 1]), close + 1
    return int(inside[0]), int(inside[0]), close + 1


def expand(msb, lsb, name):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_modules(path, ports_only=False):
    """Modules of a structural netlist, or only the ports of the cells of a library."""
    items = tokens(path)
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = Module(items[index + 1])
        end = items.index("endmodule", index)
        body = items[index + 2:end]
        index = end + 1
        parse_body(module, body, ports_only)
        modules[module.name] = module
    return modules


def parse_body(module, body, ports_only):
    position = 0
    while position < len(body):
        item = body[position]
        if ports_only and item not in DIRECTIONS:
            position += 1
            continue

        # DECLARATIONS (ANSI headers and body statements alike)
        if item in DIRECTIONS or item in NET_TYPES:
            direction = item if item in DIRECTIONS else None
            position += 1
            while position < len(body) and body[position] in NET_TYPES:
                position += 1
            msb, lsb, position = parse_range(body, position)
            while position < len(body):
                name = body[position]
                names = expand(msb, lsb, name)
                module.widths[name] = names
                if direction is not None:
                    module.ports[name] = (direction, names)
                position += 1
                if position < len(body) and body[position] == "[":
                    # unpacked dimension of a memory, not a net
                    position = body.index("]", position) + 1
                if position >= len(body) or body[position] != ",":
                    break
                position += 1
                if position < len(body) and body[position] in DIRECTIONS:
                    break
            continue

        # CONTINUOUS ASSIGNMENTS
        if item == "assign":
            semicolon = body.index(";", position)
            statement = body[position + 1:semicolon]
            equals = statement.index("=")
            targets = net_bits(module, statement[:equals])
            sources = net_bits(module, statement[equals + 1:])
            if len(targets) != len(sources):
                raise Error(f"cannot parse the assignment to {statement[0]} in {module.name}")
            module.assigns.extend(zip(targets, sources))
            position = semicolon + 1
            continue

        # INSTANCES
        if (re.match(r"[A-Za-z_\\]", item) and position + 2 < len(body)
                and re.match(r"[A-Za-z_\\]", body[position + 1]) and body[position + 2] == "("):
            cell, name = item, body[position + 1]
            position += 3
            connections = {}
            while body[position] != ")":
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != ".":
                    raise Error(f"unexpected '{body[position]}' in instance {name} of {module.name}")
                pin = body[position + 1]
                depth = 0
                start = position + 3
                position += 2
                while True:
                    if body[position] == "(":
                        depth += 1
                    elif body[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                connections[pin] = net_bits(module, body[start:position])
                position += 1
            module.instances.append((cell, name, connections))
            position += 2
            continue

        position += 1


def net_bits(module, expression):
    """The bit nets of a connection expression, MSB first."""
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        part = []
        for item in expression[1:-1] + [","]:
            if item == ",":
                result.extend(net_bits(module, part))
                part = []
            else:
                part.append(item)
        return result
    name = expression[0]
    if len(expression) > 1 and expression[1] == "[":
        msb, lsb, _ = parse_range(expression, 1)
        return expand(msb, lsb, name)
    if re.match(r"\d", name):
        return [f"constant {name}"]
    return module.bits(name)


class Design:
    """One level of the netlist, with the cells and blocks it instantiates."""

    def __init__(self, module, library):
        self.module = module
        self.drivers = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
        for target, source in module.assigns:
            self.drivers.setdefault(target, []).append(("assign", None, source))
        missing = set()
        for cell, name, connections in module.instances:
            if cell not in library:
                missing.add(cell)
                continue
            cell_ports = library[cell].ports
            bit_nets = {}
            instance = (cell, name, bit_nets)
            for pin, nets in connections.items():
                if pin not in cell_ports:
                    raise Error(f"{name} connects pin {pin}, which {cell} does not have")
                direction, pin_bits = cell_ports[pin]
                if nets and len(nets) != len(pin_bits):
                    raise Error(f"{name}/{pin} has {len(nets)} nets for {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    bit_nets[pin_bit] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(("cell", instance, pin_bit))
        if missing:
            raise Error(f"no model for {', '.join(sorted(missing))}")

    def driver(self, net):
        found = self.drivers.get(net, [])
        if not found:
            raise Error(f"net {net} has no driver")
        if len(found) > 1:
            raise Error(f"net {net} has {len(found)} drivers")
        return found[0]

    def root(self, net, through_gates):
        """The port a net is buffered from, with the count of inversions on the way."""
        inversions = 0
        for _ in range(10000):
            kind, item, pin = self.driver(net)
            if kind == "port":
                return item, inversions
            if kind == "assign":
                net = pin
                continue
            cell, name, _ = item
            if cell.startswith("BUF"):
                net = pin_net(item, "A")
            elif cell.startswith("INV"):
                inversions += 1
                net = pin_net(item, "A")
            elif through_gates and cell.startswith("ICG"):
                net = pin_net(item, "CLK")
            else:
                raise Error(f"net {net} comes from {cell} {name}/{pin}")
        raise Error(f"net {net} runs in a loop")


def pin_net(instance, pin):
    cell, name, bit_nets = instance
    return bit_nets.get(pin, f"{name}/{pin} (open)")


def is_scan_flop(cell):
    return cell.startswith("SDFH") or cell.startswith("SDFL")


def trace_chains(design, count, clocks, blocks):
    """Walks every chain back from scan_out[i] to scan_in[i]. blocks gives the chains of each macro."""
    chains = []
    in_chain = {}
    for index in range(count):
        chain = {"chain": index, "length": 0, "inversions": 0, "clock": None, "error": None, "hops": []}
        chains.append(chain)
        roots = set()
        try:
            net = f"scan_out[{index}]"
            for _ in range(1000000):
                kind, item, pin = design.driver(net)
                if kind == "port":
                    if pin != f"scan_in[{index}]":
                        raise Error(f"chain reaches input {pin} instead of scan_in[{index}]")
                    break
                if kind == "assign":
                    net = pin
                    continue
                cell, name, _ = item
                if cell.startswith("BUF"):
                    net = pin_net(item, "A")
                elif cell.startswith("INV"):
                    chain["inversions"] += 1
                    net = pin_net(item, "A")
                elif is_scan_flop(cell) and pin == "QN":
                    if name in in_chain:
                        raise Error(f"{name} is reached twice (chains {in_chain[name]} and {index})")
                    in_chain[name] = index
                    chain["length"] += 1
                    chain["inversions"] += 1
                    enable, enable_inversions = design.root(pin_net(item, "SE"), False)
                    if enable != "scan_en" or enable_inversions % 2:
                        raise Error(f"{name}/SE comes from {enable} through {enable_inversions} inverters")
                    clock, clock_inversions = design.root(pin_net(item, "CLK"), True)
                    if clock_inversions % 2:
                        raise Error(f"{name}/CLK is an inverted {clock}")
                    roots.add(clock)
                    net = pin_net(item, "SI")
                elif cell in blocks and pin.startswith("scan_out["):
                    inner = blocks[cell][int(pin[9:-1])]
                    if inner["error"]:
                        raise Error(f"passes through {name}/{pin}, which is broken")
                    hop = f"{name}/{pin}"
                    if hop in in_chain:
                        raise Error(f"{hop} is reached twice (chains {in_chain[hop]} and {index})")
                    in_chain[hop] = index
                    chain["length"] += inner["length"]
                    chain["inversions"] += inner["inversions"]
                    chain["hops"].append(hop)
                    clock, clock_inversions = design.root(pin_net(item, inner["clock"]), True)
                    if clock_inversions % 2:
                        raise Error(f"{name}/{inner['clock']} is an inverted {clock}")
                    roots.add(clock)
                    net = pin_net(item, f"scan_in[{inner['chain']}]")
                else:
                    raise Error(f"net {net} comes from {cell} {name}/{pin}")
            else:
                raise Error("chain runs in a loop")
            if len(roots) != 1:
                raise Error(f"flip-flops on clocks {', '.join(sorted(roots)) or 'none'}")
            chain["clock"] = roots.pop()
            if chain["clock"] != clocks[index]:
                raise Error(f"chain runs on {chain['clock']}, expected {clocks[index]}")
            chain["hops"].reverse()
        except Error as error:
            chain["error"] = str(error)

    flops = [name for cell, name, _ in design.module.instances if is_scan_flop(cell)]
    outside = [name for name in flops if name not in in_chain]
    plain = [name for cell, name, _ in design.module.instances if cell.startswith("DFF")]
    return chains, len(flops), outside, plain


# TRACE

def load_library(paths):
    library = {}
    for path in paths:
        for name, module in parse_modules(path, ports_only=True).items():
            library[name] = module
    return library


def write_plan(path, level, chains):
    with open(path, "w") as plan:
        for chain in chains:
            error = chain["error"] or "-"
            plan.write(f"{level} {chain['chain']} {chain['clock'] or '-'} {chain['length']} "
                       f"{chain['inversions']} {error}\n")


def command_trace(arguments):
    library = load_library(arguments.library)
    engine_netlist = parse_modules(arguments.engine)
    if "engine" not in engine_netlist:
        raise Error(f"{arguments.engine} has no module engine")
    engine = engine_netlist["engine"]
    library["engine"] = engine

    levels = [("engine", Design(engine, library), 4, ["clk"] * 4, {})]
    if arguments.cluster:
        cluster_netlist = parse_modules(arguments.cluster)
        if "cluster" not in cluster_netlist:
            raise Error(f"{arguments.cluster} has no module cluster")
        levels.append(("cluster", Design(cluster_netlist["cluster"], library), 17,
                       ["clk"] * 16 + ["csr_clk"], None))

    results = {}
    status = 0
    for level, design, count, clocks, blocks in levels:
        if blocks is None:
            blocks = {"engine": results["engine"]}
        chains, flop_count, outside, plain = trace_chains(design, count, clocks, blocks)
        for chain in chains:
            chain["clock"] = chain["clock"] or clocks[chain["chain"]]
            if chain["error"] is None and chain["inversions"] % 2:
                chain["error"] = f"odd count of inversions ({chain['inversions']}), the chain inverts"
        results[level] = chains
        print(f"SCAN {level} netlist: {flop_count} scan flip-flops, {len(plain)} plain flip-flops")
        for chain in chains:
            hops = f", through {' '.join(chain['hops'])}" if chain["hops"] else ""
            if chain["error"]:
                print(f"SCAN {level} chain {chain['chain']} trace FAIL: {chain['error']}")
                status = 1
            else:
                print(f"SCAN {level} chain {chain['chain']} traced: {chain['length']} flip-flops, "
                      f"{chain['inversions']} inversions{hops}")
        if outside:
            print(f"SCAN {level} FAIL {len(outside)} scan flip-flops are in no chain, such as {outside[0]}")
            status = 1
        write_plan(f"{arguments.out}/{level}.plan", level, chains)
    return status


# CHECK

def read_plan(path):
    chains = []
    for line in open(path):
        level, chain, clock, length, inversions, error = line.rstrip("\n").split(" ", 5)
        chains.append({"level": level, "chain": int(chain), "clock": clock, "length": int(length),
                       "inversions": int(inversions), "error": None if error == "-" else error})
    return chains


def read_trace(path):
    """Per phase, the scan_in and scan_out streams of every chain, one character a cycle."""
    phases = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Error(f"cannot read {path}: {error.strerror}")
    if "end" not in lines:
        raise Error(f"{path} is incomplete")
    for line in lines:
        fields = line.split()
        if fields == ["end"] or not fields:
            continue
        if len(fields) != 3:
            raise Error(f"{path}: cannot parse '{line}'")
        phase, inputs, outputs = fields
        phases.setdefault(phase, []).append((inputs[::-1], outputs[::-1]))
    return phases


def measure(inputs, outputs, window):
    """Smallest delay at which the outputs repeat the inputs over at least window cycles."""
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(len(inputs) - window + 1):
        tail = outputs[delay:]
        if tail == inputs[:len(inputs) - delay]:
            return delay, False
        if tail == inverted[:len(inputs) - delay]:
            return delay, True
    return None, False


def command_check(arguments):
    chains = read_plan(arguments.plan)
    runs = [read_trace(path) for path in arguments.trace]
    status = 0
    for chain in chains:
        index = chain["chain"]
        label = f"SCAN {chain['level']} chain {index:2d} {chain['clock']:7s}"
        streams = []
        for run in runs:
            cycles = run.get(chain["clock"], [])
            streams.append(("".join(row[0][index] for row in cycles),
                            "".join(row[1][index] for row in cycles)))
        inputs, outputs = streams[0]
        traced = chain["error"] is None
        problems = [] if traced else [f"netlist trace: {chain['error']}"]

        # A broken chain has no length from the netlist, so any delay up to half the run is sought.
        window = chain["length"] + 1 if traced else len(inputs) // 2
        length = None
        if len(inputs) < 2 * window - 1:
            problems.append(f"only {len(inputs)} shift cycles for a chain of {chain['length']}")
        elif any(bit not in "01" for bit in inputs):
            problems.append("scan_in is not 0 or 1 throughout")
        else:
            results = [measure(run_inputs, run_outputs, window) for run_inputs, run_outputs in streams]
            length, inverted = results[0]
            if length is None:
                problems.append("scan_out never repeats its scan_in")
                for other in chains:
                    if other["chain"] == index or other["clock"] != chain["clock"]:
                        continue
                    other_inputs = "".join(row[0][other["chain"]] for row in runs[0][chain["clock"]])
                    delay, _ = measure(other_inputs, outputs, window)
                    if delay is not None:
                        problems.append(f"it repeats scan_in[{other['chain']}] after {delay} cycles")
            elif inverted:
                problems.append(f"scan_out repeats scan_in inverted after {length} cycles")
            elif traced and length != chain["length"]:
                problems.append(f"scan_out repeats scan_in after {length} cycles, "
                                f"the netlist has {chain['length']} flip-flops")
            filled = chain["length"] if traced else (length or 0)
            if any(bit not in "01" for bit in outputs[filled:]):
                problems.append("scan_out is X or Z after the chain is filled")
            if any(result != results[0] for result in results):
                problems.append("the runs from different initial states disagree")
            elif length is not None and len({run_outputs[filled:] for _, run_outputs in streams}) > 1:
                problems.append("scan_out depends on the initial state after the chain is filled")
        shown = "-" if length is None else str(length)
        if problems:
            status = 1
            print(f"{label} length {shown:>5s} FAIL {'; '.join(problems)}")
        else:
            print(f"{label} length {shown:>5s} PASS")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--engine", required=True)
    trace.add_argument("--cluster")
    trace.add_argument("--library", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--plan", required=True)
    check.add_argument("--trace", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_check(arguments)
    except Error as error:
        print(f"SCAN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
