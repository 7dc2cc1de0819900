# Release 1.1 metal-only change: STATUS bit 5 (wb_sent) on spare cells of the routed top of release 1.0.
#
#   openroad -python wb_sent.py patch   start odb -> patched odb and DEF, changed nets without wires
#   openroad -python wb_sent.py route   patched DEF -> wires of the changed nets, every other net held
#   openroad -python wb_sent.py splice  patched odb + those wires -> 5_route.odb of the change
#
# Paths come from the environment (ECO_START_ODB, ECO_WORK, ECO_RESULTS, ECO_LEFS, ECO_THREADS).
import json
import os
import sys

import odb
from openroad import Design, Tech

WORK = os.environ["ECO_WORK"]
PATCHED_ODB = os.path.join(WORK, "patched.odb")
PATCHED_DEF = os.path.join(WORK, "patched.def")
CHANGED_NETS = os.path.join(WORK, "changed_nets.txt")
ROUTED_WIRES = os.path.join(WORK, "routed_wires.json")
ROUTED_DEF = os.path.join(WORK, "routed.def")
ROUTE_LAYERS = "M2-M5"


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

    def connect(iterm, net):
        old = iterm.getNet()
        if old is not None:
            changed.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        changed.add(net.getName())

    def new_net(name):
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(block, name)
        net.setSigType("SIGNAL")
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
    # Cluster 24 lies beside the writeback port register, 250 um east along the spine.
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
        ("spare_24_buffer", "BUFx2_ASAP7_75t_L"),       # drives wb_valid along the spine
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
    valid_near = new_net("u_flush_seq/wb_sent_valid_near")
    valid = new_net("u_flush_seq/wb_sent_valid")
    connect(pin(taken["spare_24_inverter_0"], "A"), writeback_n)
    connect(pin(taken["spare_24_inverter_0"], "Y"), valid_near)
    connect(pin(taken["spare_24_buffer"], "A"), valid_near)
    connect(pin(taken["spare_24_buffer"], "Y"), valid)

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
    for name in sorted(changed):
        net = find_net(block, name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    with open(CHANGED_NETS, "w") as output:
        output.write("\n".join(sorted(changed)) + "\n")
    odb.write_db(db, PATCHED_ODB)
    odb.write_def(block, PATCHED_DEF)
    print(f"wb_sent: {len(taken)} spares taken, {len(changed)} nets to route: {' '.join(sorted(changed))}")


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
    changed = set(open(CHANGED_NETS).read().split())

    held = 0
    for net in block.getNets():
        if net.getName() in changed or net.isSpecial():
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
    print(f"wb_sent: {held} nets held, {len(changed)} to route")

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
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() < 2:
                continue
            fail(f"the router left {name} without a wire")
        wires[name] = {"steps": decode(net.getWire()), "shapes": shapes(net.getWire())}
    with open(ROUTED_WIRES, "w") as output:
        json.dump(wires, output, indent=0)
    design.writeDef(ROUTED_DEF)
    markers = open(f"{WORK}/route_drc.rpt").read().count("violation type") \
        if os.path.exists(f"{WORK}/route_drc.rpt") else 0
    print(f"wb_sent: {len(wires)} nets routed, {markers} violations left by the router")
    if markers:
        fail(f"{markers} routing violations, see {WORK}/route_drc.rpt")


# A wire's opcodes, with every point, via and patch, so that the splice can encode the same wire into the
# patched database. A patch (RECT) is kept relative to the point before it, as the encoder takes it.
def decode(wire):
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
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
            shape = odb.dbShape()
            wire.getShape(decoder.getJunctionId(), shape)
            box = shape.getBox()
            steps.append(["rect", box.xMin() - point[0], box.yMin() - point[1], box.xMax() - point[0],
                          box.yMax() - point[1]])
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            fail(f"wire opcode {opcode} is not handled")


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
    changed = set(open(CHANGED_NETS).read().split())
    wires = json.load(open(ROUTED_WIRES))

    for name in sorted(changed):
        net = find_net(block, name)
        if name not in wires:
            if net.getITermCount() + net.getBTermCount() < 2:
                continue
            fail(f"the changed net {name} has no route")
        if net.getWire() is not None:
            fail(f"the changed net {name} kept a wire")
        encoder = odb.dbWireEncoder()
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
        if shapes(net.getWire()) != wires[name]["shapes"]:
            fail(f"the wire of {name} differs from the router's after the splice")

    # Every changed net must reach each of its pins.
    for name in sorted(changed):
        net = find_net(block, name)
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        if net.getWire() is None:
            fail(f"the changed net {name} has no route")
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
