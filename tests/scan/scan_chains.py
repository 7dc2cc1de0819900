#!/usr/bin/python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^\\?spare_\d+_")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.source = None
        self.header = []
        self.declarations = []
        self.directions = {}
        self.instances = []
        self.drivers = {}


# PARSER
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    current = []
    for token in TOKEN.findall(strip_comments(text)):
        if token.startswith("\\"):
            token = token.rstrip()
        current.append(token)
        if token in (";", "endmodule"):
            yield current
            current = []


def join_net(tokens):
    """A scalar net as one string: name, name[3] or a constant. An escaped name keeps a space before its select."""
    text = ""
    for index, token in enumerate(tokens):
        text += token + (" " if token.startswith("\\") and index < len(tokens) - 1 else "")
    return text


def net_text(net):
    return net + " " if net.startswith("\\") and " " not in net else net


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                module.source = path
                module.header = statement
                modules[module.name] = module
                continue
            if head == "endmodule" or module is None:
                module = None if head == "endmodule" else module
                continue
            if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                module.declarations.append(statement)
            if head in ("input", "output", "inout"):
                body = [token for token in statement[1:-1]]
                width = None
                if body and body[0] == "[":
                    close = body.index("]")
                    msb, lsb = int(body[1]), int(body[3])
                    width = (msb, lsb)
                    body = body[close + 1:]
                for name in [token for token in body if token != ","]:
                    if width is None:
                        module.directions[name] = head
                    else:
                        step = 1 if width[1] >= width[0] else -1
                        for bit in range(width[0], width[1] + step, step):
                            module.directions[f"{name}[{bit}]"] = head
                continue
            if head in ("wire", "supply0", "supply1", "tri"):
                continue
            if head == "assign":
                equals = statement.index("=")
                target = join_net(statement[1:equals])
                source = join_net(statement[equals + 1:-1])
                instance = ("assign", f"assign_{target}", {"A": source, "Y": target})
                module.instances.append(instance)
                continue
            cell, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) - 2:
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = join_net(statement[start:end])
                position = end + 1
            module.instances.append((cell, name, pins))
    return modules


def index_drivers(modules):
    for module in modules.values():
        for instance in module.instances:
            cell, name, pins = instance
            child = modules.get(cell)
            for pin, net in pins.items():
                output = (child.directions.get(pin) == "output") if child else pin in CELL_OUTPUTS
                if cell == "assign":
                    output = pin == "Y"
                if output and net:
                    module.drivers[net] = (instance, pin)


# TRACE
def trace(modules, module_name, scan_in, scan_out):
    """Walk back from scan_out to scan_in. Returns flop names (scan_in side first) and the inversion count."""
    module = modules[module_name]
    flops = []
    inversions = 0
    net = scan_out
    visited = set()
    while net != scan_in:
        if net in visited:
            raise ChainError(f"{module_name}: the scan path loops at net {net}")
        visited.add(net)
        if net not in module.drivers:
            raise ChainError(f"{module_name}: net {net} on the scan path of {scan_out} has no driver")
        (cell, name, pins), pin = module.drivers[net]
        if cell == "assign" or BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
            if not net:
                raise ChainError(f"{module_name}: scan flop {name} has no SI connection")
        elif cell in modules and "scan_out" in modules[cell].directions and pin == "scan_out":
            inner, inner_inversions = trace(modules, cell, "scan_in", "scan_out")
            flops.extend(f"{name}/{flop}" for flop in reversed(inner))
            inversions += inner_inversions
            net = pins.get("scan_in", "")
        else:
            raise ChainError(f"{module_name}: the scan path of {scan_out} reaches {cell} {name} pin {pin} (net {net}), "
                             f"{len(flops)} flops from the output")
    flops.reverse()
    return flops, inversions


# SIMULATION COPY
def emit(tokens):
    return " ".join(tokens)


def shift_cone(modules, module):
    """Instances that act in shift: flops, clock gates, blocks and whatever feeds SI, SE, CLK or a scan output."""
    nets = []
    keep = set()
    for index, (cell, name, pins) in enumerate(module.instances):
        if SCAN_FLOP.match(cell):
            keep.add(index)
            nets += [pins.get(pin, "") for pin in ("SI", "SE", "CLK")]
        elif cell.startswith("ICG"):
            keep.add(index)
            nets += [pins.get(pin, "") for pin in ("SE", "CLK")]
        elif cell in modules:
            keep.add(index)
            nets += [pins.get(pin, "") for pin in ("clk", "scan_en", "scan_in")]
    nets += [name for name, direction in module.directions.items()
             if direction == "output" and name.startswith("scan_out")]
    position = {id(instance): index for index, instance in enumerate(module.instances)}
    seen = set()
    while nets:
        net = nets.pop()
        if not net or net in seen or net not in module.drivers:
            continue
        seen.add(net)
        instance, pin = module.drivers[net]
        index = position[id(instance)]
        if index in keep:
            continue
        keep.add(index)
        cell, name, pins = instance
        nets += [source for sink, source in pins.items() if sink not in CELL_OUTPUTS]
    return keep


def simulation_copy(modules, source, destination, full):
    """Write a netlist for the shift bench, with every cell on its RVT model and a delay on every flop output.

    The cell models have no delay, so a flop behind a clock gate takes its clock a few events later than its
    neighbour on the chain and would capture the neighbour's new value. A 1 ns clock-to-output delay keeps every
    capture on the old value. Unless full is set, only the shift cone is written, and D and the clock gates' ENA
    are left open: with SE high neither acts, and the functional logic would only slow the run (over five minutes
    for one bank). Each block instance can be swapped for an empty block of the same ports with
    +define+BLACKBOX_<instance>, so that a run need not clock the flops of every block.
    """
    lines = ["`timescale 1ns/1ps"]
    counter = 0
    blocks = set()
    for module in modules.values():
        if module.source != source:
            continue
        keep = range(len(module.instances)) if full else shift_cone(modules, module)
        lines.append(emit(module.header))
        lines += [" " + emit(declaration) for declaration in module.declarations]
        for index in sorted(keep):
            cell, name, pins = module.instances[index]
            if cell == "assign":
                lines.append(f" assign {net_text(pins['Y'])} = {net_text(pins['A'])};")
                continue
            cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            connections = dict(pins)
            if SCAN_FLOP.match(cell):
                if not full:
                    connections.pop("D", None)
                if connections.get("QN"):
                    wire = f"scan_qn_{counter}"
                    counter += 1
                    lines.append(f" wire {wire};")
                    lines.append(f" assign #1 {net_text(connections['QN'])} = {wire};")
                    connections["QN"] = wire
            if cell.startswith("ICG") and not full:
                connections.pop("ENA", None)
            text = ", ".join(f".{pin}({net_text(net)})" for pin, net in connections.items())
            if cell in modules:
                blocks.add(cell)
                lines.append(f"`ifdef BLACKBOX_{re.sub(r'[^A-Za-z0-9_]', '_', name)}")
                lines.append(f" {cell}_blackbox {net_text(name)} ({text});")
                lines.append("`else")
                lines.append(f" {cell} {net_text(name)} ({text});")
                lines.append("`endif")
            else:
                lines.append(f" {cell} {net_text(name)} ({text});")
        lines.append("endmodule")

    # EMPTY BLOCKS
    for block in sorted(blocks):
        module = modules[block]
        lines.append(emit(["module", f"{block}_blackbox"] + module.header[2:]))
        lines += [" " + emit(declaration) for declaration in module.declarations if declaration[0] != "wire"]
        lines.append("endmodule")

    with open(destination, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", nargs=3, action="append", metavar=("NUMBER", "SCAN_IN", "SCAN_OUT"),
                        required=True)
    parser.add_argument("--own-chains", nargs="*", default=[],
                        help="chains that must hold every scan flop of the top module between them")
    parser.add_argument("--table", required=True, help="chain table to write: number, length, inversion")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("NETLIST", "COPY"),
                        help="write the simulation copy of the modules read from NETLIST")
    parser.add_argument("--full", action="store_true", help="keep the functional logic in the copies")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        print(f"FAIL scan: module {arguments.top} is not in {' '.join(arguments.netlists)}")
        return 1
    index_drivers(modules)

    failed = False
    table = []
    on_chain = set()
    for number, scan_in, scan_out in arguments.chain:
        try:
            flops, inversions = trace(modules, arguments.top, scan_in, scan_out)
        except ChainError as error:
            print(f"FAIL scan chain {number}: broken, {error}")
            failed = True
            continue
        if not flops:
            print(f"FAIL scan chain {number}: no scan flop between {scan_in} and {scan_out}")
            failed = True
            continue
        if number in arguments.own_chains:
            on_chain.update(flops)
        invert = inversions % 2
        polarity = "inverted" if invert else "not inverted"
        print(f"scan chain {number}: {scan_in} to {scan_out}, {len(flops)} flops, {inversions} inversions ({polarity})")
        table.append(f"{number} {len(flops)} {invert}")
        # The tester takes every chain as it is written, so a chain must give out its pattern uninverted.
        if invert:
            print(f"FAIL scan chain {number}: inverted, {inversions} inversions from {scan_in} to {scan_out}")
            failed = True

    # Every scan flop of the top module must sit on one of the chains named. At the top these are all ten, since
    # each bank chain ends in two top flops beside its port. Spare flops, kept for metal-only changes with every
    # input tied, are on none.
    if arguments.own_chains and not failed:
        top_flops = {name for cell, name, pins in modules[arguments.top].instances
                     if SCAN_FLOP.match(cell) and not SPARE.match(name)}
        missing = sorted(top_flops - on_chain)
        if missing:
            print(f"FAIL scan: {len(missing)} scan flops of {arguments.top} are on no chain, first {missing[0]}")
            failed = True

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    for source, destination in arguments.copy:
        simulation_copy(modules, source, destination, arguments.full)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
