import json
import os
import sys

import odb
from openroad import Design, Tech

WORK = os.environ["ECO_WORK"]
PATCHED_ODB = os.path.join(WORK, "patched.odb")
PATCHED_DEF = os.path.join(WORK, "patched.def")
CHANGED_NETS = os.path.join(WORK, "changed_nets.json")
ROUTED_WIRES = os.path.join(WORK, "routed_wires.json")
ROUTED_DEF = os.path.join(WORK, "routed.def")
ROUTE_LAYERS = "M2-M5"

# KEEP-OUTS
# The router holds the changed nets to end-of-line and corner spacing from its own wires, but not from the
# corners and line ends of fixed special wiring, and sign-off's routing check found such violations on the
# first routes of this change (layer, x and y in um, with the held net). A keep-out of 50 nm on each
# spot, on its layer alone, moves the changed wire there and leaves the held one as it is.
KEEP_OUTS = [
    ("M3", 188.685, 120.493),   # u_flush_seq/_0005_ line end beside spare_13_low
    ("M3", 197.811, 112.831),   # bank_err_valid[2] corner beside wb_sent_valid
    ("M3", 352.251, 167.070),   # hold_pin_2_38808_net
    ("M3", 191.043, 125.040),   # net17612 beside the status write
    ("M3", 192.915, 122.093),   # u_flush_seq/_0445_ beside the status read
    ("M3", 215.415, 112.939),   # u_rsp_merge/_1693_
    ("M3", 352.287, 150.558),   # u_wb_buffer/_03015_
    ("M3", 284.067, 112.459),   # u_wb_buffer/_04638_
    ("M2", 352.033, 185.319),   # u_wb_buffer/_00256_ beside spare_24_low
    ("M2", 193.206, 113.499),   # net13475 beside wb_sent_clear_n
    ("M2", 284.208, 112.653),   # u_wb_buffer/net11763 beside wb_sent_valid
    ("M3", 186.903, 124.981),   # u_flush_seq/net12451 beside cfg_data[5]
    ("M3", 364.131, 124.397),   # u_wb_buffer/net12867 beside the repeaters
    ("M3", 341.667, 125.040),   # u_wb_buffer/_00321_
    ("M3", 333.279, 125.040),   # u_wb_buffer/_09726_
    ("M3", 256.239, 104.047),   # u_snoop_dist/net15692
    ("M3", 206.955, 103.273),   # u_wb_buffer/net15849
    ("M3", 367.011, 125.021),   # u_wb_buffer/net13260 beside net13417
    ("M3", 370.395, 125.021),   # u_wb_buffer/net13424 beside net13417
    ("M4", 320.819, 114.780),   # u_wb_buffer/net11755 line end
    ("M4", 320.459, 119.388),   # u_wb_buffer/net11847 line end
    ("M4", 368.216, 125.244),   # u_wb_buffer/net14335 line end beside net13417
]
KEEP_OUT_HALF = 0.025

# NEIGHBOURS ROUTED AGAIN
# An unchanged net whose held wire leaves a spare's pin no access is routed again with the changed nets.
# The M2 wire of u_wb_buffer/net13417 crosses the output pin of spare_18_buffer on every track.
NEIGHBOURS = ["u_wb_buffer/net13417"]


def fail(message):
    print(f"FAIL wb_sent: {message}", flush=True)
    os._exit(1)


# The database keeps bus brackets escaped in instance and net names.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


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
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def pin_net(inst, name):
    net = pin(inst, name).getNet()
    if net is None:
        fail(f"{inst.getName()}/{name} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst(), iterm.getMTerm().getName()
    fail(f"net {net.getName()} has no driving cell")


def expect_driver(net, master_prefix, output="Y"):
    inst, name = driver(net)
    if not inst.getMaster().getName().startswith(master_prefix) or name != output:
        fail(f"net {net.getName()} is driven by {inst.getName()}/{name} ({inst.getMaster().getName()}), "
             f"expected {master_prefix}/{output}: the start database is not release 1.0's")
    return inst


# PATCH
def patch():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_START_ODB"])
    block = db.getChip().getBlock()
    changed = set()
    created = set()
    losing = set()
    added = {}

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
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(block, name)
        net.setSigType("SIGNAL")
        created.add(name)
        return net

    # ANCHORS IN THE RELEASED NETLIST
    # Each is found from a register of the released design and checked against the cells that synthesis
    # gave it, so that the script stops on any other start database.
    overflow = find_inst(block, "u_flush_seq/overflow_q$_SDFFE_PN0P_")
    overflow_next = expect_driver(pin_net(overflow, "D"), "OA21x2")
    reset_n = pin_net(overflow_next, "B")
    overflow_hold = expect_driver(pin_net(overflow_next, "A2"), "AOI21x1")
    if pin_net(overflow_hold, "A1").getName() != "cfg_data\\[3\\]":
        fail("the credit overflow clear does not take cfg_data[3]")
    status_write = pin_net(overflow_hold, "A2")
    expect_driver(status_write, "AND4x1")
    cfg_data_5 = find_net(block, "cfg_data[5]")

    ports_open_read = expect_driver(pin_net(find_inst(block, "u_flush_seq/rsp_data[4]$_SDFFCE_PP0P_"), "D"), "AO21x1")
    status_merge = expect_driver(pin_net(ports_open_read, "B"), "OAI22x1")
    status_read_n = pin_net(status_merge, "B1")
    expect_driver(status_read_n, "BUFx5")

    response_5 = find_inst(block, "u_flush_seq/rsp_data[5]$_SDFFCE_PP0P_")
    response_5_next = pin_net(response_5, "D")
    expect_driver(response_5_next, "AO22x1")

    writeback = find_inst(block, "u_wb_buffer/wb_valid$_SDFF_PN0_")
    writeback_n = pin_net(writeback, "QN")

    # Scan neighbours: mask_q[3] shifts into mask_q[2] directly, and both hang on one undelayed leaf of the
    # tree that clocks u_flush_seq.
    shift_from = find_inst(block, "u_flush_seq/mask_q[3]$_SDFFE_PN0P_")
    shift_to = find_inst(block, "u_flush_seq/mask_q[2]$_SDFFE_PN0P_")
    if pin_net(shift_to, "SI").getId() != pin_net(shift_from, "QN").getId():
        fail("mask_q[2] does not shift from mask_q[3]")
    leaf = pin_net(shift_to, "CLK")
    if leaf.getId() != pin_net(shift_from, "CLK").getId():
        fail("mask_q[3] and mask_q[2] are on different clock leaves")
    if "pick" in leaf.getName() or not leaf.getName().startswith("clknet_leaf_"):
        fail(f"{leaf.getName()} is not an undelayed leaf of the register tree")
    scan_enable = pin_net(shift_to, "SE")

    # SPARES TAKEN
    # Cluster 13 lies 5 um from the middle of u_flush_seq, but M2 wires of u_req_dist cross its AO22 and
    # NAND2s on all but one or two tracks, and the router found no way into the AO22's pins without moving
    # them. The sticky bit therefore takes cluster 11, 8 um south, whose AO22 and inverters have free
    # tracks, and the read path the NOR2 and an inverter of cluster 13 beside the response register.
    # Cluster 24 lies beside the writeback port register, 250 um east along the spine, and clusters 18, 10,
    # 09 and 04 on the way.
    taken = {}
    ties = {}
    for name, master in [
        ("spare_11_flop_0", "SDFHx1_ASAP7_75t_L"),      # wb_sent_q
        ("spare_11_inverter_0", "INVx1_ASAP7_75t_L"),   # wb_sent_q from QN, and mask_q[2]'s scan input
        ("spare_11_nand2_0", "NAND2x1_ASAP7_75t_L"),    # clear: STATUS write with bit 5
        ("spare_11_nand2_1", "NAND2x1_ASAP7_75t_L"),    # held: set and not cleared
        ("spare_11_inverter_1", "INVx1_ASAP7_75t_L"),
        ("spare_11_ao22", "AO22x1_ASAP7_75t_L"),        # next state, out of reset
        ("spare_11_nor2", "NOR2x1_ASAP7_75t_L"),        # read: STATUS read and wb_sent_q
        ("spare_13_nor2", "NOR2x1_ASAP7_75t_L"),        # response bit 5 with the read, inverted
        ("spare_13_inverter_1", "INVx1_ASAP7_75t_L"),
        ("spare_24_inverter_0", "INVx1_ASAP7_75t_L"),   # wb_valid from its register's QN
        ("spare_24_buffer", "BUFx2_ASAP7_75t_L"),       # wb_valid repeaters, east to west along the spine
        ("spare_18_buffer", "BUFx2_ASAP7_75t_L"),
        ("spare_10_buffer", "BUFx2_ASAP7_75t_L"),
        ("spare_09_buffer", "BUFx2_ASAP7_75t_L"),
        ("spare_04_buffer", "BUFx2_ASAP7_75t_L"),
    ]:
        inst = find_inst(block, name)
        if inst.getMaster().getName() != master:
            fail(f"{name} is {inst.getMaster().getName()}, expected {master}")
        # Each cluster's tie net is marked do not touch, so it is freed while its inputs are moved and
        # marked again at the end, for the spares that stay.
        tie = find_net(block, name[:len("spare_13")] + "_low")
        tie.setDoNotTouch(False)
        ties[tie.getName()] = tie
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or net.getId() != tie.getId()):
                fail(f"{name}/{iterm.getMTerm().getName()} is not on its tie net: the spare was taken before")
        inst.setDoNotTouch(False)
        taken[name] = inst

    # WRITEBACK VALID ALONG THE SPINE
    # The writeback port register lies 250 um from the flop, and one buffer over that length gave 1.02 ns
    # of slew at SS. Five spare buffers, 50 to 72 um apart, carry wb_valid to the flop.
    valid = new_net("u_flush_seq/wb_sent_valid_0")
    connect(pin(taken["spare_24_inverter_0"], "A"), writeback_n)
    connect(pin(taken["spare_24_inverter_0"], "Y"), valid)
    for stage, cluster in enumerate(["24", "18", "10", "09", "04"]):
        repeater = taken[f"spare_{cluster}_buffer"]
        connect(pin(repeater, "A"), valid)
        valid = new_net(f"u_flush_seq/wb_sent_valid_{stage + 1}")
        connect(pin(repeater, "Y"), valid)

    # STICKY BIT
    # next = reset_n & (wb_valid | (wb_sent_q & ~(status_write & cfg_data[5])))
    flop = taken["spare_11_flop_0"]
    state_n = new_net("u_flush_seq/wb_sent_qn")
    state = new_net("u_flush_seq/wb_sent_q")
    clear_n = new_net("u_flush_seq/wb_sent_clear_n")
    hold_n = new_net("u_flush_seq/wb_sent_hold_n")
    hold = new_net("u_flush_seq/wb_sent_hold")
    state_next = new_net("u_flush_seq/wb_sent_next")
    connect(pin(flop, "QN"), state_n)
    connect(pin(taken["spare_11_inverter_0"], "A"), state_n)
    connect(pin(taken["spare_11_inverter_0"], "Y"), state)
    connect(pin(taken["spare_11_nand2_0"], "A"), cfg_data_5)
    connect(pin(taken["spare_11_nand2_0"], "B"), status_write)
    connect(pin(taken["spare_11_nand2_0"], "Y"), clear_n)
    connect(pin(taken["spare_11_nand2_1"], "A"), state)
    connect(pin(taken["spare_11_nand2_1"], "B"), clear_n)
    connect(pin(taken["spare_11_nand2_1"], "Y"), hold_n)
    connect(pin(taken["spare_11_inverter_1"], "A"), hold_n)
    connect(pin(taken["spare_11_inverter_1"], "Y"), hold)
    ao22 = taken["spare_11_ao22"]
    connect(pin(ao22, "A1"), reset_n)
    connect(pin(ao22, "A2"), valid)
    connect(pin(ao22, "B1"), reset_n)
    connect(pin(ao22, "B2"), hold)
    connect(pin(ao22, "Y"), state_next)
    connect(pin(flop, "D"), state_next)

    # CLOCK AND SCAN
    # The flop joins the chain between mask_q[3] and mask_q[2]. SDFHx1 has only QN, so mask_q[2] shifts
    # from the inverter's true output and the chain keeps its polarity.
    connect(pin(flop, "CLK"), leaf)
    connect(pin(flop, "SE"), scan_enable)
    connect(pin(flop, "SI"), pin_net(shift_from, "QN"))
    connect(pin(shift_to, "SI"), state)

    # READ PATH
    # rsp_data_q[5] takes STATUS bit 5 beside LEVELS bit 5: the released next state is ORed with
    # (STATUS read & wb_sent_q) by a NOR2 and an inverter.
    read = new_net("u_flush_seq/wb_sent_read")
    response_next_n = new_net("u_flush_seq/rsp_data_next_5_n")
    response_next = new_net("u_flush_seq/rsp_data_next_5")
    connect(pin(taken["spare_11_nor2"], "A"), status_read_n)
    connect(pin(taken["spare_11_nor2"], "B"), state_n)
    connect(pin(taken["spare_11_nor2"], "Y"), read)
    connect(pin(taken["spare_13_nor2"], "A"), response_5_next)
    connect(pin(taken["spare_13_nor2"], "B"), read)
    connect(pin(taken["spare_13_nor2"], "Y"), response_next_n)
    connect(pin(taken["spare_13_inverter_1"], "A"), response_next_n)
    connect(pin(taken["spare_13_inverter_1"], "Y"), response_next)
    connect(pin(response_5, "D"), response_next)

    # CHECKS AND OUTPUT
    for name, inst in taken.items():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is None:
                fail(f"{name}/{iterm.getMTerm().getName()} is left open")
    for tie in ties.values():
        tie.setDoNotTouch(True)
    # A net that only gains pins keeps its wires and is given a branch to them. Every other changed net,
    # new or with a pin taken away, loses its wires and is routed whole.
    changes = {}
    changed.update(NEIGHBOURS)
    for name in sorted(changed):
        net = find_net(block, name)
        branch = name not in created and name not in losing and name not in NEIGHBOURS
        changes[name] = {"kind": "branch" if branch else "route", "added": added.get(name, [])}
        if not branch and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    with open(CHANGED_NETS, "w") as output:
        json.dump(changes, output, indent=1)
    odb.write_db(db, PATCHED_ODB)
    odb.write_def(block, PATCHED_DEF)
    branches = sorted(name for name, change in changes.items() if change["kind"] == "branch")
    print(f"wb_sent: {len(taken)} spares taken, {len(changed)} nets changed, {len(branches)} of them only "
          f"gain pins and keep their wires: {' '.join(branches)}")
    print(f"wb_sent: routed whole: {' '.join(sorted(set(changed) - set(branches)))}")


# ROUTE
# A scratch session from the DEF: every net but the changed ones becomes special, its wires turned into
# special wires, so that the router treats them as fixed and routes the changed nets alone, on M2 to M5.
def route():
    tech = Tech()
    for lef in os.environ["ECO_LEFS"].split():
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
        pins = [pin(find_inst(block, instance), terminal) for instance, terminal in change["added"]]
        centre_x = sum(iterm.getBBox().xCenter() for iterm in pins) / len(pins)
        centre_y = sum(iterm.getBBox().yCenter() for iterm in pins) / len(pins)
        others = [iterm for iterm in net.getITerms()
                  if [iterm.getInst().getName(), iterm.getMTerm().getName()] not in change["added"]]
        if not others:
            fail(f"{name} has no pin of its own to branch from")
        anchor = min(others, key=lambda iterm: abs(iterm.getBBox().xCenter() - centre_x)
                     + abs(iterm.getBBox().yCenter() - centre_y))
        branch = odb.dbNet_create(block, f"wb_sent_branch_{len(branches)}")
        branch.setSigType(net.getSigType())
        for iterm in pins + [anchor]:
            iterm.disconnect()
            iterm.connect(branch)
        branches[name] = (branch, anchor.getBBox())
        print(f"wb_sent: {name} branches from {anchor.getInst().getName()}/{anchor.getMTerm().getName()} "
              f"to {len(pins)} new pins")

    held = 0
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name.startswith("wb_sent_branch_") or \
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
    print(f"wb_sent: {held} nets held, {len(routed)} routed whole, {len(branches)} branches")

    units = block.getDbUnitsPerMicron()
    for layer_name, x, y in KEEP_OUTS:
        layer = block.getDataBase().getTech().findLayer(layer_name)
        odb.dbObstruction_create(block, layer, round((x - KEEP_OUT_HALF) * units), round((y - KEEP_OUT_HALF) * units),
                                 round((x + KEEP_OUT_HALF) * units), round((y + KEEP_OUT_HALF) * units))

    threads = os.environ.get("ECO_THREADS", "8")
    for command in [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal {ROUTE_LAYERS} -clock {ROUTE_LAYERS}",
        "global_route -verbose",
        f"detailed_route -droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '64')} "
        f"-output_drc {WORK}/route_drc.rpt -verbose 1",
    ]:
        print(f"wb_sent: {command}", flush=True)
        if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
            fail(f"{command}: {design.evalTclString('set eco_message')}")

    wires = {}
    for name in sorted(changes):
        net = branches[name][0] if name in branches else find_net(block, name)
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() < 2:
                continue
            fail(f"the router left {name} without a wire")
        wires[name] = {"steps": decode(net.getWire()), "shapes": shapes(net.getWire()),
                       "stream": stream(net.getWire())}
    with open(ROUTED_WIRES, "w") as output:
        json.dump(wires, output, indent=0)
    design.writeDef(ROUTED_DEF)
    markers = open(f"{WORK}/route_drc.rpt").read().count("violation type") \
        if os.path.exists(f"{WORK}/route_drc.rpt") else 0
    print(f"wb_sent: {len(wires)} nets routed, {markers} violations left by the router")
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
            # read from the wire's data, where the patch's opcode holds the first and the three after it
            # the rest.
            index = decoder.getJunctionId()
            steps.append(["rect", *[wire.getData(index + offset) for offset in range(4)]])
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            fail(f"wire opcode {opcode} is not handled")


# The raw opcodes and data of a wire. Both sessions read the same technology LEF, so layers and vias carry
# the same numbers, and a spliced wire must equal the router's word for word.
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
            if net.getITermCount() + net.getBTermCount() < 2:
                continue
            fail(f"the changed net {name} has no route")
        encoder = odb.dbWireEncoder()
        if branch:
            if net.getWire() is None:
                fail(f"{name} lost its wires")
            before = shapes(net.getWire())
            encoder.append(net.getWire())
        else:
            if net.getWire() is not None:
                fail(f"the changed net {name} kept a wire")
            before = []
            encoder.begin(odb.dbWire_create(net))
        junctions = {}
        for step in wires[name]["steps"]:
            kind = step[0]
            if kind == "path":
                encoder.newPath(layer(tech, step[1]), step[2])
            elif kind in ("junction", "short"):
                if step[1] not in junctions:
                    fail(f"{name}: a branch starts at an unknown point")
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
                    fail(f"{name}: no technology via {step[2]}")
                junctions[step[1]] = encoder.addTechVia(via)
            elif kind == "via":
                via = block.findVia(step[2])
                if via is None:
                    fail(f"{name}: the router made via {step[2]}, which the database lacks")
                junctions[step[1]] = encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*step[1:5])
        encoder.end()
        if shapes(net.getWire()) != sorted(before + wires[name]["shapes"]):
            fail(f"the wire of {name} differs from the router's after the splice")
        if not branch and stream(net.getWire()) != wires[name]["stream"]:
            fail(f"the wire of {name} differs from the router's after the splice")

    # Every changed net must have wires, and on each of its pins a wire or a via from the pin's layer.
    landing = {"M1": ("M1", "VIA12"), "M2": ("M2", "VIA12", "VIA23")}
    for name in sorted(changes):
        net = find_net(block, name)
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        if net.getWire() is None:
            fail(f"the changed net {name} has no route")
        wire_shapes = shapes(net.getWire())
        for iterm in net.getITerms():
            pin_box = iterm.getBBox()
            layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                      for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
            names = tuple(name for layer in layers for name in landing.get(layer, (layer,)))
            if not any(box[0].startswith(names) and box[1] <= pin_box.xMax() and box[3] >= pin_box.xMin()
                       and box[2] <= pin_box.yMax() and box[4] >= pin_box.yMin() for box in wire_shapes):
                fail(f"{name} does not reach {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    results = os.environ["ECO_RESULTS"]
    odb.write_db(db, os.path.join(results, "5_route.odb"))
    print(f"wb_sent: wires of {len(wires)} nets spliced into {results}/5_route.odb")


def layer(tech, name):
    found = tech.findLayer(name)
    if found is None:
        fail(f"no layer {name}")
    return found


if __name__ == "__main__":
    stages = {"patch": patch, "route": route, "splice": splice}
    if len(sys.argv) != 2 or sys.argv[1] not in stages:
        fail(f"usage: wb_sent.py {'|'.join(stages)}")
    stages[sys.argv[1]]()
