import bisect
import gzip
import itertools
import json
import os
import re

import odb
from openroad import Design, Tech

WORK = os.environ["SRAM_CG_LAYOUT_WORK"]
PATCHED_ODB = os.path.join(WORK, "patched.odb")
PATCHED_DEF = os.path.join(WORK, "patched.def")
CHANGED_NETS = os.path.join(WORK, "changed_nets.json")
CHANGES = os.path.join(WORK, "changes.json")
ROUTED_WIRES = os.path.join(WORK, "routed_wires.json")
ROUTED_DEF = os.path.join(WORK, "routed.def")
NUM_SRAMS = 4

# KEEP-OUTS
# The router holds the changed nets to corner and end-of-line spacing from its own wires but not from the
# corners and line ends of held special wiring, and sign-off's routing check found such violations on the
# first complete route of this change (layer, x and y in um), on spots whose cells and nets did not change
# later. A keep-out of 50 nm is laid on each spot, on its layer alone. The routing check of the route with
# this list cleared 10 of these 13 spots. It found 15 markers: 3 of them 36 nm beside a keep-out, which
# therefore has to cover the held wire's corner rather than the marker's centre, 8 on spots of the enable's
# nets that are left out here because those nets changed, and 3 new ones.
KEEP_OUTS = [
    ("M3", 34.155, 44.688),   # clknet_5_1__leaf_clk and u_pipe/_1916_, corner spacing
    ("M3", 81.027, 53.934),   # clknet_5_20__leaf_clk and u_pipe/s2_raw[213], corner spacing
    ("M3", 17.019, 43.387),   # g_sram[0].u_sram/ram_clk and sram_read_data[35], corner spacing
    ("M3", 36.963, 58.218),   # net3370 and u_walker/_0061_, corner spacing
    ("M3", 37.647, 53.117),   # sram_read_data[100] and u_pipe/clock_enable_quiet, corner spacing
    ("M3", 49.527, 14.915),   # sram_read_data[91] and u_pipe/g_syndrome[2].u_enc/_000_, corner spacing
    ("M3", 81.063, 50.875),   # u_pipe/_1428_ and u_pipe/net3758, corner spacing
    ("M3", 36.999, 77.898),   # u_pipe/_3009_ and u_walker/_0061_, corner spacing
    ("M3", 37.611, 53.760),   # u_pipe/clock_enable_quiet and u_pipe/s2_raw[108], corner spacing
    ("M3", 78.579, 45.149),   # u_pipe/net3473 and u_pipe/net3509, corner spacing
    ("M3", 70.155, 48.161),   # u_pipe/net3509 and u_pipe/net3832, corner spacing
    ("M2", 70.157, 48.159),   # u_pipe/net3509 and u_pipe/net3832, corner spacing
    ("M2", 58.056, 46.845),   # u_pipe/net3642 and u_pipe/net3653, corner spacing
]
KEEP_OUT_HALF = 0.025

# NEIGHBOURS ROUTED AGAIN
# Held nets that sign-off's routing check found at corner or end-of-line spacing to a changed net's wire,
# on the routes of this change, are routed again with the changed nets, since the router then holds both
# wires to those rules.
MARKED_NEIGHBOURS = [
    "u_pipe/_1916_", "sram_read_data[35]", "sram_address[5]", "u_pipe/net3476",
    "u_pipe/net4081", "u_pipe/_2607_", "u_victims/_03360_", "u_pipe/net3473", "u_pipe/net3509",
    "sram_read_data[170]", "u_pipe/_0987_", "u_pipe/net3758", "u_pipe/_3990_",
]

# A changed net whose branch ran into its own held wire at end-of-line spacing is routed whole instead.
ROUTED_WHOLE = ["walk_valid"]

# CELLS OF THE CHANGE
# Every new cell is LVT, the bank's own Vt. The clock gate's size is chosen from the arrival of each SRAM
# clock pin at SS and FF, measured before and after the change (run record of the change).
GATE_CELL = os.environ.get("SRAM_CG_LAYOUT_GATE_CELL", "ICGx5_ASAP7_75t_L")
QUEUES_CELL = "NAND2x1_ASAP7_75t_L"
QUIET_CELL = "AND5x1_ASAP7_75t_L"
OPEN_CELL = "OAI21x1_ASAP7_75t_L"
ENABLE_CELL = "NAND2x2_ASAP7_75t_L"
OPEN_BUFFER_CELL = "BUFx4_ASAP7_75t_L"
WALK_CELL = "AND2x2_ASAP7_75t_L"
GATES_UNDER_WIRES = os.environ.get("SRAM_CG_LAYOUT_GATES_UNDER_WIRES", "1") == "1"


def fail(message):
    print(f"FAIL sram_cg: {message}", flush=True)
    os._exit(1)


def say(message):
    print(f"sram_cg: {message}", flush=True)


# The database keeps bus brackets escaped in instance and net names.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def find_net(block, name):
    net = block.findNet(name if "\\" in name else escaped(name))
    if net is None:
        fail(f"no net {name}")
    return net


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{plain(inst.getName())} has no pin {name}")
    return iterm


def pin_net(inst, name):
    net = pin(inst, name).getNet()
    if net is None:
        fail(f"{plain(inst.getName())}/{name} is not connected")
    return net


def expect_master(inst, prefix):
    if not inst.getMaster().getName().startswith(prefix):
        fail(f"{plain(inst.getName())} is {inst.getMaster().getName()}, expected {prefix}*: "
             "the start database is not the released bank")
    return inst


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"net {plain(net.getName())} has no driving cell")


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def units(block, value):
    return round(value * block.getDbUnitsPerMicron())


def microns(block, value):
    return round(value / block.getDbUnitsPerMicron(), 4)


# LIBERTY FUNCTIONS
# The enable's cone is checked by evaluating each cell's Liberty function, so that an existing net is taken
# only where it is proved to carry the function that the enable needs.
def liberty_functions():
    functions = {}
    for path in os.environ["WC_LIB_FILES"].split():
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin_name = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin_name = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell is not None:
                    functions[(cell, pin_name)] = found.group(1)
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[()!*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"cannot read Liberty function {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            fail(f"Liberty function {expression} names {token}, which is not an input")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        fail(f"cannot read Liberty function {expression}")
    return result


# The logic value of a net with the given register output nets fixed, through combinational cells only
def net_value(net, inputs, functions, depth=0):
    name = net.getName()
    if name in inputs:
        return inputs[name]
    if depth > 12:
        fail(f"the cone of {plain(name)} is deeper than expected")
    source = driver(net)
    master = source.getInst().getMaster().getName()
    function = functions.get((master, source.getMTerm().getName()))
    if function is None:
        fail(f"{plain(name)} is driven by {plain(source.getInst().getName())} ({master}), which is neither a "
             "combinational cell nor one of the enable's registers")
    values = {}
    names = set(re.findall(r"\w+", function))
    for iterm in source.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in names:
            if iterm.getNet() is None:
                fail(f"{plain(source.getInst().getName())}/{iterm.getMTerm().getName()} is open")
            values[iterm.getMTerm().getName()] = net_value(iterm.getNet(), inputs, functions, depth + 1)
    return evaluate(function, values)


# FREE SITES
# New cells go into sites that hold only filler or decap cells, or the removed buffers; no placed cell moves.
# For the enable's gates, a site under a held net's M1 or M2 wire, or under a via between M1, M2 and M3, is
# not free either: the router cannot reach a new cell's pins through a held wire, and the first route of
# this change stopped on two such shorts. The clock gates stay beside their SRAMs' clock pins instead, and
# the held nets over them are routed again, but never a net of an SRAM pin: routed again in the scratch
# session, such a net shorted to the SRAM's obstruction and supply at the pin on M4.
PIN_LAYERS = ("M1", "M2", "VIA12", "VIA23")


class Sites:
    def __init__(self, block, freed, rerouted, areas):
        self.block = block
        self.taken = []
        rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
        boxes = [row.getBBox() for row in rows]
        bottoms = [box.yMin() for box in boxes]
        height = max(box.yMax() - box.yMin() for box in boxes)
        blocking = [[] for row in rows]
        wires = [[] for row in rows]
        macro_wires = [[] for row in rows]

        def block_rows(other, blocking):
            for index in range(bisect.bisect_left(bottoms, other.yMin() - height), len(rows)):
                box = boxes[index]
                if box.yMin() >= other.yMax():
                    break
                if other.yMin() < box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin():
                    blocking[index].append((other.xMin(), other.xMax()))

        for inst in block.getInsts():
            if inst.getName() in freed or is_fill(inst) or inst.getPlacementStatus() == "UNPLACED":
                continue
            block_rows(inst.getBBox(), blocking)

        # A net's wires stay near its pins, so only nets with a pin near a new cell's target are read.
        def near(net):
            for iterm in net.getITerms():
                box = iterm.getBBox()
                if any(box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min
                       for x_min, y_min, x_max, y_max in areas):
                    return True
            return False

        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getName() in rerouted or not near(net):
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            on_macro = any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    name = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() \
                        else shape.getTechLayer().getName()
                    if name.startswith(PIN_LAYERS):
                        block_rows(shape.getBox(), wires)
                        if on_macro:
                            block_rows(shape.getBox(), macro_wires)
        self.rows = list(zip(rows, boxes, blocking, wires, macro_wires))

    def place(self, master, target_x, target_y, under_wires):
        best = None
        width = master.getWidth()
        for row, box, cells, wires, macro_wires in self.rows:
            blocking = cells + (macro_wires if under_wires else wires)
            if row.getSite().getName() != master.getSite().getName():
                continue
            distance_y = abs(box.yMin() - target_y)
            if best is not None and distance_y >= best[0]:
                continue
            pitch = row.getSite().getWidth()
            taken = [(x_min, x_max) for x_min, x_max, y in self.taken
                     if y == box.yMin() and x_min < box.xMax() and x_max > box.xMin()]
            reach = box.xMin()
            for x_min, x_max in sorted(blocking + taken) + [(box.xMax(), box.xMax())]:
                if x_min - reach >= width:
                    x = min(max(target_x, reach), x_min - width)
                    x = box.xMin() + (x - box.xMin()) // pitch * pitch
                    if x < reach:
                        x += pitch
                    if x + width <= x_min:
                        cost = abs(x - target_x) + distance_y
                        if best is None or cost < best[0]:
                            best = (cost, row, x)
                reach = max(reach, x_max)
        if best is None:
            fail(f"no free sites for {master.getName()}")
        cost, row, x = best
        self.taken.append((x, x + width, row.getBBox().yMin()))
        return row, x


# PATCH
def patch():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["SRAM_CG_LAYOUT_START_ODB"])
    block = design.getBlock()
    db = block.getDataBase()
    functions = liberty_functions()
    changed = set()
    created = set()
    losing = set()
    added = {}
    record = {"gate_cell": GATE_CELL, "cells_removed": [], "cells_added": [], "cells_resized": [],
              "hold_buffers": [], "fill_removed": [], "fill_added": []}

    def connect(iterm, net):
        old = iterm.getNet()
        if old is not None:
            changed.add(old.getName())
            losing.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        changed.add(net.getName())
        added.setdefault(net.getName(), []).append([iterm.getInst().getName(), iterm.getMTerm().getName()])

    def new_net(name):
        if block.findNet(escaped(name)) is not None or block.findInst(escaped(name)) is not None:
            fail(f"net {name} exists already, or an instance has its name")
        net = odb.dbNet_create(block, escaped(name))
        net.setSigType("SIGNAL")
        created.add(net.getName())
        return net

    # SRAMS AND THEIR CLOCK BUFFERS
    srams = []
    for m in range(NUM_SRAMS):
        ram = expect_master(find_inst(block, f"g_sram[{m}].u_sram/u_ram"), "fakeram_256x64")
        buffer = expect_master(find_inst(block, f"g_sram[{m}].u_sram/clock_buffer"), "BUFx8_ASAP7_75t_L")
        clock_in = pin_net(buffer, "A")
        ram_clock = pin_net(buffer, "Y")
        if ram_clock.getName() != escaped(f"g_sram[{m}].u_sram/ram_clk"):
            fail(f"the clock buffer of SRAM {m} drives {plain(ram_clock.getName())}, not g_sram[{m}].u_sram/ram_clk")
        if pin_net(ram, "clk").getId() != ram_clock.getId() or ram_clock.getITermCount() != 2:
            fail(f"g_sram[{m}].u_sram/ram_clk does not join the buffer to the SRAM clock pin alone")
        if clock_in.getSigType() != "CLOCK" or driver(clock_in).getInst().getMaster().getName()[:3] not in ("BUF", "INV"):
            fail(f"the clock buffer of SRAM {m} is not a sink of the register tree")
        srams.append({"ram": ram, "buffer": buffer, "clock_in": clock_in, "ram_clock": ram_clock})

    # REGISTERS OF THE ENABLE
    # Each scan flop has only QN, so the enable is built from the inverted outputs.
    def register(name):
        return expect_master(find_inst(block, name), "SDFH")

    writes = [register(f"u_pipe/sram_write[{m}]$_SDFF_PN0_") for m in range(NUM_SRAMS)]
    init = register("u_walker/init_active$_SDFFE_PN1P_")
    snoop = register("u_snoop_queue/head_valid$_SDFF_PN0_")
    request = register("u_req_queue/head_valid$_SDFF_PN0_")
    walker = {name: register(f"u_walker/{name}") for name in [
        "walking$_SDFF_PN0_", "candidate_valid$_SDFFE_PN0P_", "candidate_used$_SDFFE_PP0P_",
        "issued_last$_SDFF_PN0_", "candidate_pending$_SDFFE_PN0P_"]}
    write_n = [pin_net(flop, "QN") for flop in writes]
    init_n = pin_net(init, "QN")
    snoop_n = pin_net(snoop, "QN")
    request_n = pin_net(request, "QN")

    # walk_valid, the walker's module output, is kept by hierarchical synthesis: it is taken only if its cone
    # gives walking & candidate_valid & ~candidate_used & ~issued_last & candidate_pending for every state
    # of those five registers.
    walk_valid = find_net(block, "walk_valid")
    walk_inputs = [pin_net(flop, "QN").getName() for flop in walker.values()]
    for state in itertools.product((0, 1), repeat=5):
        walking, valid, used, last, pending = state
        expected = walking & valid & (1 - used) & (1 - last) & pending
        if net_value(walk_valid, {name: 1 - q for name, q in zip(walk_inputs, state)}, functions) != expected:
            fail(f"walk_valid does not carry the walker's valid term (state {state})")
    say("walk_valid carries walking & candidate_valid & ~candidate_used & ~issued_last & candidate_pending")

    # vq_free_any, the victim queue's output, is taken only if it gives ~allocated[0] | ... | ~allocated[11]
    # for every state of the twelve entry registers.
    allocated = [register(f"u_victims/allocated[{entry}]$_SDFFE_PP0P_") for entry in range(12)]
    allocated_n = [pin_net(flop, "QN").getName() for flop in allocated]
    vq_free_any = find_net(block, "vq_free_any")
    for state in itertools.product((0, 1), repeat=len(allocated_n)):
        expected = 1 - min(state)
        if net_value(vq_free_any, {name: 1 - q for name, q in zip(allocated_n, state)}, functions) != expected:
            fail(f"vq_free_any does not carry the victim queue's free term (state {state})")
    say("vq_free_any carries ~allocated[0] | ... | ~allocated[11]")

    # SCAN ENABLE
    # The clock gates' SE pins branch from the nearest net of the scan_en port's buffer tree.
    scan_nets = []
    frontier = [block.findBTerm("scan_en").getNet()]
    while frontier:
        net = frontier.pop()
        scan_nets.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                frontier.append(pin_net(inst, "Y"))

    def nearest_scan_net(x, y):
        best = None
        for net in scan_nets:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SE":
                    box = iterm.getBBox()
                    distance = abs(box.xCenter() - x) + abs(box.yCenter() - y)
                    if best is None or distance < best[0]:
                        best = (distance, net)
        if best is None:
            fail("no scan enable pin on the scan_en tree")
        return best[1]

    # NEW CELLS IN FREE SITES
    freed = {sram["buffer"].getName() for sram in srams}
    rerouted = {sram[net].getName() for sram in srams for net in ("clock_in", "ram_clock")}
    reach = units(block, 20)
    areas = []
    for inst in [sram["buffer"] for sram in srams] + writes + [init, snoop, request] + list(walker.values()):
        x, y = inst.getLocation()
        areas.append((x - reach, y - reach, x + reach, y + reach))
    sites = Sites(block, freed, rerouted, areas)
    placements = []

    def add_cell(name, master_name, target_x, target_y, under_wires=False):
        if block.findInst(escaped(name)) is not None or block.findNet(escaped(name)) is not None:
            fail(f"instance {name} exists already, or a net has its name")
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no cell {master_name}")
        row, x = sites.place(master, round(target_x), round(target_y), under_wires)
        inst = odb.dbInst_create(block, master, escaped(name))
        inst.setOrient(row.getOrient())
        inst.setLocation(x, row.getBBox().yMin())
        placements.append(inst)
        return inst

    def centre(*insts):
        return (sum(inst.getBBox().xMin() + inst.getBBox().xMax() for inst in insts) / 2 / len(insts),
                sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst in insts) / 2 / len(insts))

    # CLOCK GATES IN PLACE OF THE BUFFERS
    gates = []
    for m, sram in enumerate(srams):
        buffer = sram["buffer"]
        x, y = buffer.getLocation()
        box = buffer.getBBox()
        record["cells_removed"].append({"name": f"g_sram[{m}].u_sram/clock_buffer", "master": buffer.getMaster().getName(),
                                        "x": microns(block, x), "y": microns(block, y)})
        losing.add(sram["clock_in"].getName())
        changed.update([sram["clock_in"].getName(), sram["ram_clock"].getName()])
        losing.add(sram["ram_clock"].getName())
        odb.dbInst_destroy(buffer)
        gate = add_cell(f"g_sram[{m}].u_sram/clock_gate", GATE_CELL, x, y, under_wires=GATES_UNDER_WIRES)
        connect(pin(gate, "CLK"), sram["clock_in"])
        connect(pin(gate, "GCLK"), sram["ram_clock"])
        connect(pin(gate, "SE"), nearest_scan_net(*centre(gate)))
        gates.append(gate)

    # ENABLE
    # enable[m] = s5_write[m] | ~init_active & ~(|s5_write) & (snoop_valid | request_valid | walk_valid & vq_free_any)
    # The queue term sits beside the walker, where walk_valid is driven, so that walk_valid gains only a
    # short branch. The write term and the four enables sit beside the s5_write registers, and each enable
    # runs on its own net to its clock gate.
    walk_driver = driver(walk_valid).getInst()
    queues = add_cell("u_pipe/clock_enable_nand_queues", QUEUES_CELL, *centre(snoop, request, walk_driver))
    opening = add_cell("u_pipe/clock_enable_oai_open", OPEN_CELL, *centre(walk_driver))
    open_buffer = add_cell("u_pipe/clock_enable_buffer_open", OPEN_BUFFER_CELL, *centre(walk_driver))
    walk_ready = add_cell("u_pipe/clock_enable_and_walk", WALK_CELL, *centre(walk_driver))
    quiet = add_cell("u_pipe/clock_enable_and_quiet", QUIET_CELL, *centre(*writes))
    enables = [add_cell(f"u_pipe/clock_enable_nand_{m}", ENABLE_CELL, *centre(writes[m])) for m in range(NUM_SRAMS)]

    queue_valid = new_net("u_pipe/clock_enable_queue_valid")
    connect(pin(queues, "A"), snoop_n)
    connect(pin(queues, "B"), request_n)
    connect(pin(queues, "Y"), queue_valid)

    no_write = new_net("u_pipe/clock_enable_quiet")
    for terminal, net in zip(["A", "B", "C", "D", "E"], [init_n] + write_n):
        connect(pin(quiet, terminal), net)
    connect(pin(quiet, "Y"), no_write)

    walk_term = new_net("u_pipe/clock_enable_walk")
    connect(pin(walk_ready, "A"), walk_valid)
    connect(pin(walk_ready, "B"), vq_free_any)
    connect(pin(walk_ready, "Y"), walk_term)

    open_local = new_net("u_pipe/clock_enable_open_local_n")
    connect(pin(opening, "A1"), queue_valid)
    connect(pin(opening, "A2"), walk_term)
    connect(pin(opening, "B"), no_write)
    connect(pin(opening, "Y"), open_local)

    # The OAI21 alone gave 154 ps of slew at SS on the 30 um to the enables, over the 150 ps limit.
    open_n = new_net("u_pipe/clock_enable_open_n")
    connect(pin(open_buffer, "A"), open_local)
    connect(pin(open_buffer, "Y"), open_n)

    enable_nets = []
    for m in range(NUM_SRAMS):
        enable = new_net(f"sram_clock_enable[{m}]")
        connect(pin(enables[m], "A"), write_n[m])
        connect(pin(enables[m], "B"), open_n)
        connect(pin(enables[m], "Y"), enable)
        connect(pin(gates[m], "ENA"), enable)
        enable_nets.append(enable)

    # FILL
    # Filler and decap cells under the new cells are removed, and the gaps that they and the buffers leave
    # are filled again with the flow's fill cells.
    new_boxes = [inst.getBBox() for inst in placements]
    for inst in list(block.getInsts()):
        if not is_fill(inst):
            continue
        box = inst.getBBox()
        if any(box.xMin() < other.xMax() and box.xMax() > other.xMin() and box.yMin() < other.yMax()
               and box.yMax() > other.yMin() for other in new_boxes):
            record["fill_removed"].append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                                           "x": microns(block, box.xMin()), "y": microns(block, box.yMin())})
            odb.dbInst_destroy(inst)
    for inst in placements:
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        record["cells_added"].append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                                      "x": microns(block, x), "y": microns(block, y), "orient": inst.getOrient()})
    before = {inst.getName() for inst in block.getInsts()}
    if design.evalTclString(f"catch {{filler_placement -prefix SRAM_CG_FILL_ {{{os.environ['FILL_CELLS']}}}}} message") != "0":
        fail(f"filler_placement: {design.evalTclString('set message')}")
    windows = [(entry["x"], entry["y"]) for entry in record["fill_removed"] + record["cells_removed"]]
    for inst in block.getInsts():
        if inst.getName() in before:
            continue
        box = inst.getBBox()
        record["fill_added"].append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                                     "x": microns(block, box.xMin()), "y": microns(block, box.yMin())})
        if not any(abs(microns(block, box.yMin()) - y) < 0.001 and abs(microns(block, box.xMin()) - x) < 3.0
                   for x, y in windows):
            fail(f"fill went into a gap that the change did not open, at {microns(block, box.xMin())} "
                 f"{microns(block, box.yMin())}")

    # SUPPLIES
    supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    for inst in placements + [inst for inst in block.getInsts() if inst.getName() not in before]:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in supplies and iterm.getNet() is None:
                iterm.connect(supplies[kind])
    design.evalTclString("global_connect")

    # CHECKS
    for inst in placements:
        for iterm in inst.getITerms():
            if iterm.getNet() is None:
                fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} is left open")
    if design.evalTclString("catch {check_placement} message") != "0":
        fail(f"check_placement: {design.evalTclString('set message')}")
    # walk_valid and vq_free_any were proved above, so they stand as inputs here.
    register_nets = [net.getName() for net in write_n + [init_n, snoop_n, request_n]]
    for state in itertools.product((0, 1), repeat=len(register_nets) + 2):
        inputs = {name: 1 - q for name, q in zip(register_nets, state)}
        inputs[walk_valid.getName()], inputs[vq_free_any.getName()] = state[-2:]
        write = state[:NUM_SRAMS]
        init_active, snoop_valid, request_valid, walk, free = state[NUM_SRAMS:]
        opened = (1 - init_active) & (1 - max(write)) & (snoop_valid | request_valid | walk & free)
        for m in range(NUM_SRAMS):
            if net_value(enable_nets[m], inputs, functions) != write[m] | opened:
                fail(f"sram_clock_enable[{m}] differs from the RTL's enable in state {state}")
    say(f"the four enables equal the RTL's over all {2 ** (len(register_nets) + 2)} states of their inputs")

    # NEIGHBOURS ROUTED AGAIN
    # Held nets with an M1 or M2 wire or a low via over a clock gate are routed again with the changed nets.
    neighbours = set()
    gate_boxes = [gate.getBBox() for gate in gates]
    for net in block.getNets():
        if net.getName() in changed or net.getWire() is None:
            continue
        for name, x_min, y_min, x_max, y_max in shapes(net.getWire()):
            if name.startswith(PIN_LAYERS) and any(x_min < box.xMax() and x_max > box.xMin() and y_min < box.yMax()
                                                   and y_max > box.yMin() for box in gate_boxes):
                neighbours.add(net.getName())
                break
    for name in MARKED_NEIGHBOURS:
        net = find_net(block, name)
        if net.getName() not in changed:
            neighbours.add(net.getName())
    changed.update(neighbours)
    losing.update(neighbours)
    losing.update(find_net(block, name).getName() for name in ROUTED_WHOLE)
    record["neighbours"] = sorted(plain(name) for name in neighbours)
    say(f"held nets over the clock gates or marked by the routing check, routed again: {' '.join(record['neighbours']) or 'none'}")

    # OUTPUT
    # A net that only gains pins keeps its wires and is given a branch to them. Every other changed net,
    # new or with a pin taken away, loses its wires and is routed whole.
    changes = {}
    for name in sorted(changed):
        net = block.findNet(name)
        branch = name not in created and name not in losing
        changes[name] = {"kind": "branch" if branch else "route", "added": added.get(name, [])}
        if not branch and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    record["nets"] = {plain(name): change["kind"] for name, change in changes.items()}
    with open(CHANGED_NETS, "w") as output:
        json.dump(changes, output, indent=1)
    with open(CHANGES, "w") as output:
        json.dump(record, output, indent=1)
    odb.write_db(db, PATCHED_ODB)
    odb.write_def(block, PATCHED_DEF)
    for entry in record["cells_added"]:
        say(f"added {entry['name']} {entry['master']} at {entry['x']} {entry['y']}")
    branches = sorted(plain(name) for name, change in changes.items() if change["kind"] == "branch")
    say(f"{len(record['fill_removed'])} fill cells removed, {len(record['fill_added'])} added")
    say(f"{len(changes)} nets changed, {len(branches)} of them only gain pins and keep their wires: {' '.join(branches)}")
    say(f"routed whole: {' '.join(sorted(plain(name) for name in set(changes) if plain(name) not in branches))}")


# ROUTE
# A scratch session from the DEF: every net but the changed ones becomes special, its wires turned into
# special wires, so that the router treats them as fixed and routes the changed nets alone.
def route():
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(PATCHED_DEF)
    block = design.getBlock()
    changes = json.load(open(CHANGED_NETS))

    # BRANCHES
    # The new pins of a net that only gains pins move, in this session, to a net of their own with the
    # net's existing pin nearest to them (the anchor), while the net's wires stay held. The router then
    # lays the branch from the anchor to the new pins, and the splice adds it to the net's wires.
    branches = {}
    for name, change in changes.items():
        if change["kind"] != "branch":
            continue
        net = find_net(block, name)
        pins = [pin(block.findInst(instance), terminal) for instance, terminal in change["added"]]
        centre_x = sum(iterm.getBBox().xCenter() for iterm in pins) / len(pins)
        centre_y = sum(iterm.getBBox().yCenter() for iterm in pins) / len(pins)
        others = [iterm for iterm in net.getITerms()
                  if [iterm.getInst().getName(), iterm.getMTerm().getName()] not in change["added"]]
        if not others:
            fail(f"{plain(name)} has no pin of its own to branch from")
        anchor = min(others, key=lambda iterm: abs(iterm.getBBox().xCenter() - centre_x)
                     + abs(iterm.getBBox().yCenter() - centre_y))
        branch = odb.dbNet_create(block, f"sram_cg_branch_{len(branches)}")
        branch.setSigType(net.getSigType())
        for iterm in pins + [anchor]:
            iterm.disconnect()
            iterm.connect(branch)
        branches[name] = (branch, anchor.getBBox())
        say(f"{plain(name)} branches from {plain(anchor.getInst().getName())}/{anchor.getMTerm().getName()} "
            f"to {len(pins)} new pins")

    held = 0
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name.startswith("sram_cg_branch_") or \
                (name in changes and changes[name]["kind"] == "route"):
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        odb.dbSBox_create(swire, via, path_shape.point.x(), path_shape.point.y(), "NONE")
                    else:
                        box = shape.getBox()
                        odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                          box.yMax(), "NONE")
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    routed = [name for name, change in changes.items() if change["kind"] == "route"]
    say(f"{held} nets held, {len(routed)} routed whole, {len(branches)} branches")

    units_per_micron = block.getDbUnitsPerMicron()
    for layer_name, x, y in KEEP_OUTS:
        odb.dbObstruction_create(block, block.getDataBase().getTech().findLayer(layer_name),
                                 round((x - KEEP_OUT_HALF) * units_per_micron), round((y - KEEP_OUT_HALF) * units_per_micron),
                                 round((x + KEEP_OUT_HALF) * units_per_micron), round((y + KEEP_OUT_HALF) * units_per_micron))

    # The router's iterations are capped at 16: each one reads the whole bank, about 30 s, and a marker
    # against a held wire that is left after a few of them stays to the end.
    layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    for command in [
        f"set_thread_count {os.environ['SRAM_CG_LAYOUT_THREADS']}",
        f"set_routing_layers -signal {layers} -clock {layers}",
        "global_route -verbose",
        f"detailed_route -droute_end_iter 16 -output_drc {WORK}/route_drc.rpt -verbose 1",
    ]:
        say(command)
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            fail(f"{command}: {design.evalTclString('set message')}")

    wires = {}
    for name in sorted(changes):
        net = branches[name][0] if name in branches else find_net(block, name)
        if net.getWire() is None:
            fail(f"the router left {plain(name)} without a wire")
        wires[name] = {"steps": decode(net.getWire()), "shapes": shapes(net.getWire()),
                       "stream": stream(net.getWire())}
    with open(ROUTED_WIRES, "w") as output:
        json.dump(wires, output, indent=0)
    design.writeDef(ROUTED_DEF)
    markers = open(f"{WORK}/route_drc.rpt").read().count("violation type") \
        if os.path.exists(f"{WORK}/route_drc.rpt") else 0
    say(f"{len(wires)} nets routed, {markers} violations left by the router")
    if markers:
        fail(f"{markers} routing violations, see {WORK}/route_drc.rpt")


# A wire's opcodes, with every point, via and patch, so that the splice can encode the same wire into the
# patched database.
def decode(wire):
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(["junction", decoder.getJunctionValue(), decoder.getLayer().getName(),
                          decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(["short", decoder.getJunctionValue(), decoder.getLayer().getName(),
                          decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(["point", decoder.getJunctionId(), *decoder.getPoint()])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append(["point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(["via", decoder.getJunctionId(), decoder.getVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder gives a patch's offsets only through references, which Python lacks, so they are
            # read from the wire's data: the patch's opcode holds the first and the three after it the rest.
            index = decoder.getJunctionId()
            steps.append(["rect", *[wire.getData(index + offset) for offset in range(4)]])
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            fail(f"wire opcode {opcode} is not handled")


# Both sessions read the same technology LEF, so layers and vias carry the same numbers, and a spliced wire
# must equal the router's word for word.
def stream(wire):
    return [[wire.getOpcode(index), wire.getData(index)] for index in range(wire.length())]


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            name = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else shape.getTechLayer().getName()
            box = shape.getBox()
            found.append([name, box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    return sorted(found)


def layer(tech, name):
    found = tech.findLayer(name)
    if found is None:
        fail(f"no layer {name}")
    return found


# SPLICE
def splice():
    db = odb.dbDatabase.create()
    odb.read_db(db, PATCHED_ODB)
    block = db.getChip().getBlock()
    tech = db.getTech()
    changes = json.load(open(CHANGED_NETS))
    wires = json.load(open(ROUTED_WIRES))

    for name in sorted(changes):
        net = find_net(block, name)
        branch = changes[name]["kind"] == "branch"
        if name not in wires:
            fail(f"the changed net {plain(name)} has no route")
        encoder = odb.dbWireEncoder()
        if branch:
            if net.getWire() is None:
                fail(f"{plain(name)} lost its wires")
            before = shapes(net.getWire())
            encoder.append(net.getWire())
        else:
            if net.getWire() is not None:
                fail(f"the changed net {plain(name)} kept a wire")
            before = []
            encoder.begin(odb.dbWire_create(net))
        junctions = {}
        for step in wires[name]["steps"]:
            kind = step[0]
            if kind == "path":
                encoder.newPath(layer(tech, step[1]), step[2])
            elif kind in ("junction", "short"):
                if step[1] not in junctions:
                    fail(f"{plain(name)}: a branch starts at an unknown point")
                if kind == "junction":
                    encoder.newPath(junctions[step[1]], step[3])
                else:
                    encoder.newPathShort(junctions[step[1]], layer(tech, step[2]), step[3])
            elif kind == "point":
                junctions[step[1]] = encoder.addPoint(step[2], step[3])
            elif kind == "point_ext":
                junctions[step[1]] = encoder.addPoint(step[2], step[3], step[4])
            elif kind == "tech_via":
                via = tech.findVia(step[2])
                if via is None:
                    fail(f"{plain(name)}: no technology via {step[2]}")
                junctions[step[1]] = encoder.addTechVia(via)
            elif kind == "via":
                via = block.findVia(step[2])
                if via is None:
                    fail(f"{plain(name)}: the router made via {step[2]}, which the database lacks")
                junctions[step[1]] = encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*step[1:5])
        encoder.end()
        if shapes(net.getWire()) != sorted(before + wires[name]["shapes"]):
            fail(f"the wire of {plain(name)} differs from the router's after the splice")
        if not branch and stream(net.getWire()) != wires[name]["stream"]:
            fail(f"the wire of {plain(name)} differs from the router's after the splice")

    # Every changed net must have wires, and on each of its pins a wire or a via from the pin's layer.
    def landing(layer_name):
        level = int(layer_name[1:])
        return (layer_name, f"VIA{level - 1}{level}", f"VIA{level}{level + 1}")

    for name in sorted(changes):
        net = find_net(block, name)
        if net.getWire() is None:
            fail(f"the changed net {plain(name)} has no route")
        wire_shapes = shapes(net.getWire())
        for iterm in net.getITerms():
            pin_box = iterm.getBBox()
            layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                      for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
            names = tuple(name for layer_name in layers for name in landing(layer_name))
            if not any(box[0].startswith(names) and box[1] <= pin_box.xMax() and box[3] >= pin_box.xMin()
                       and box[2] <= pin_box.yMax() and box[4] >= pin_box.yMin() for box in wire_shapes):
                fail(f"{plain(name)} does not reach {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
    results = os.environ["SRAM_CG_LAYOUT_RESULTS"]
    odb.write_db(db, os.path.join(results, "5_route.odb"))
    say(f"wires of {len(wires)} nets spliced into {results}/5_route.odb")


# REPAIR
# The router holds the changed nets to the spacing of regular wires but not to the corner and line-end
# spacing of the held special wiring, and sign-off's routing check found 27 such markers on the spliced
# database. One detailed route of the spliced database, with every wire in place as its start, clears them:
# it adds patches to the wires beside the markers and moves few wires. Every net whose wires it changed is
# recorded, and a changed net must keep its route.
def repair():
    results = os.environ["SRAM_CG_LAYOUT_RESULTS"]
    spliced = os.path.join(results, "5_route.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(spliced)
    block = design.getBlock()

    def wire_stream(net):
        wire = net.getWire()
        return None if wire is None else stream(wire)

    before = {net.getName(): wire_stream(net) for net in block.getNets()}
    layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    for command in [
        f"set_thread_count {os.environ['SRAM_CG_LAYOUT_THREADS']}",
        f"set_routing_layers -signal {layers} -clock {layers}",
        "global_route -start_incremental",
        "global_route -end_incremental",
        f"detailed_route -droute_end_iter 16 -output_drc {WORK}/repair_drc.rpt -verbose 1",
    ]:
        say(command)
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            fail(f"{command}: {design.evalTclString('set message')}")
    markers = open(f"{WORK}/repair_drc.rpt").read().count("violation type") \
        if os.path.exists(f"{WORK}/repair_drc.rpt") else 0
    if markers:
        fail(f"{markers} routing violations after the repair, see {WORK}/repair_drc.rpt")

    changes = json.load(open(CHANGED_NETS))
    touched = sorted(net.getName() for net in block.getNets() if wire_stream(net) != before.get(net.getName()))
    for name in changes:
        if find_net(block, name).getWire() is None:
            fail(f"the changed net {plain(name)} lost its route in the repair")
    held = [plain(name) for name in touched if name not in changes]
    record = json.load(open(CHANGES))
    record["repaired"] = {"changed": sorted(plain(name) for name in touched if name in changes), "held": held}
    with open(CHANGES, "w") as output:
        json.dump(record, output, indent=1)
    odb.write_db(block.getDataBase(), spliced)
    say(f"repair: wires of {len(touched)} nets changed, {len(held)} of them held nets: {' '.join(held)}")


if __name__ == "__main__":
    stages = {"patch": patch, "route": route, "splice": splice, "repair": repair}
    stage = os.environ.get("SRAM_CG_LAYOUT_STAGE")
    if stage not in stages:
        fail(f"SRAM_CG_LAYOUT_STAGE must be one of {' '.join(stages)}")
    stages[stage]()
