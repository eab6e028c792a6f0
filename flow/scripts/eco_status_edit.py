# ==============================================================================
# eco_status_edit.py : clear-on-read netlist edit of the routed top
# ==============================================================================
# Run by openroad -python on release 1.0's final database. The edit is made at
# the nets, in the order of the patched RTL:
#   STATUS_CONTROL flop, its write enable and read-back in the register port
#   write widened to (write or clear on read) in the counters' clear terms
#   bit 0 of each counter takes its event on a read clear
# New cells are placed beside their loads with every other cell locked, and
# the nets whose pins changed lose their wires for the scratch route.
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_place  # noqa: E402
from eco_place import centre  # noqa: E402

start_db = os.environ["VCAT_ECO_START"]
out_dir = os.environ["VCAT_ECO_OUT"]
logic_only = os.environ.get("VCAT_ECO_LOGIC_ONLY", "0") == "1"
max_fanout = 8

tech = Tech()
design = Design(tech)
design.readDb(start_db)
block = design.getBlock()
db = block.getDataBase()


def fail(message):
    print(f"ECO-EDIT FAIL {message}")
    sys.exit(1)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def master(name):
    cell = db.findMaster(name)
    if cell is None:
        fail(f"no cell {name}")
    return cell


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"no pin {name} on {inst.getName()}")
    return iterm


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def flop_q(name):
    net = pin(instance(name), "Q").getNet()
    if net is None:
        fail(f"{name} has no Q net")
    return net


# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------
new_cells = []
new_nets = []
touched_nets = set()


def new_net(name):
    net = odb.dbNet.create(block, name)
    if net is None:
        fail(f"net {name} exists")
    new_nets.append(net)
    return net


# New logic drives wires of up to a millimetre across the strip, so it takes
# the cells of twice the smallest drive.
STRONGER = {"sg13g2_and2_1": "sg13g2_and2_2", "sg13g2_and3_1": "sg13g2_and3_2",
            "sg13g2_and4_1": "sg13g2_and4_2", "sg13g2_or2_1": "sg13g2_or2_2",
            "sg13g2_nor2_1": "sg13g2_nor2_2", "sg13g2_nor4_1": "sg13g2_nor4_2",
            "sg13g2_inv_1": "sg13g2_inv_2", "sg13g2_mux2_1": "sg13g2_mux2_2",
            "sg13g2_buf_2": "sg13g2_buf_4"}


def add_cell(cell, name, inputs, output_pin, out_name=None):
    inst = odb.dbInst.create(block, master(STRONGER.get(cell, cell)), name)
    if inst is None:
        fail(f"instance {name} exists")
    for pin_name, net in inputs.items():
        pin(inst, pin_name).connect(net)
        touched_nets.add(net.getName())
    out = new_net(out_name or f"{name}_out")
    pin(inst, output_pin).connect(out)
    new_cells.append(inst)
    return out


def move_load(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched_nets.add(old.getName())
    iterm.disconnect()
    iterm.connect(net)
    touched_nets.add(net.getName())


# Flip-flops, latches (dlh, dll) and clock gates. The delay cells
# (sg13g2_dlygate) are combinational: taken for latches, a hold buffer on the
# write bit hid two counters' clear terms from the edit (run 36).
def is_sequential(inst):
    cell = inst.getMaster()
    if cell.isBlock():
        return True
    name = cell.getName()
    return bool(re.match(r"sg13g2_(s?df|dl[hl]|lgcp|slgcp)", name))


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def tap(net, name):
    """A buffer off an existing net, so that new loads add only one to it."""
    return add_cell("sg13g2_buf_2", name, {"A": net}, "X")


# ------------------------------------------------------------------------------
# Register port: STATUS_CONTROL at 0x0005
# ------------------------------------------------------------------------------
# The one-hot state register gives DECODE on state[2]. A local access is
# decided there, so the flop loads in that state and the read data takes its
# value there.
regport_write = flop_q("u_regport.request_write$_DFFE_PN0P_")
regport_wdata0 = flop_q("u_regport.request_wdata[0]$_DFFE_PN0P_")
regport_decode = flop_q("u_regport.state[2]$_DFF_PN0_")
regport_address = [flop_q(f"u_regport.request_address[{bit}]$_DFFE_PN0P_") for bit in range(16)]

address_high = add_cell("sg13g2_nor4_1", "eco_control_zero_high",
                        dict(zip("ABCD", regport_address[12:16])), "Y")
address_middle = add_cell("sg13g2_nor4_1", "eco_control_zero_middle",
                          dict(zip("ABCD", regport_address[8:12])), "Y")
address_low = add_cell("sg13g2_nor4_1", "eco_control_zero_low",
                       dict(zip("ABCD", regport_address[4:8])), "Y")
address_odd = add_cell("sg13g2_nor2_1", "eco_control_zero_odd",
                       {"A": regport_address[1], "B": regport_address[3]}, "Y")
address_upper = add_cell("sg13g2_and3_1", "eco_control_upper",
                         {"A": address_high, "B": address_middle, "C": address_low}, "X")
address_lower = add_cell("sg13g2_and3_1", "eco_control_lower",
                         {"A": address_odd, "B": regport_address[0], "C": regport_address[2]}, "X")
control_address = add_cell("sg13g2_and2_1", "eco_control_address",
                           {"A": address_upper, "B": address_lower}, "X")

control_load = add_cell("sg13g2_and3_1", "eco_control_load",
                        {"A": regport_decode, "B": regport_write, "C": control_address}, "X")

# Flop, named as synthesis names it in the patched netlist. It stays out of
# scan: a place in a chain would move every later flop of that chain by one.
clear_on_read = new_net("clear_on_read")
control_next = new_net("eco_control_next")
mux = odb.dbInst.create(block, master(STRONGER["sg13g2_mux2_1"]), "eco_control_mux")
pin(mux, "A0").connect(clear_on_read)
pin(mux, "A1").connect(regport_wdata0)
pin(mux, "S").connect(control_load)
pin(mux, "X").connect(control_next)
new_cells.append(mux)
touched_nets.add(regport_wdata0.getName())

scratch = instance("u_regport.scratch[0]$_DFFE_PN0P_")
control_flop = odb.dbInst.create(block, master("sg13g2_dfrbpq_1"), "u_regport.clear_on_read$_DFFE_PN0P_")
pin(control_flop, "D").connect(control_next)
pin(control_flop, "RESET_B").connect(pin(scratch, "RESET_B").getNet())
pin(control_flop, "Q").connect(clear_on_read)
new_cells.append(control_flop)
touched_nets.add(pin(scratch, "RESET_B").getNet().getName())

# Read-back: the next state of reg_rdata[0] is copied from the patched
# synthesis, whose state decode also gives values in state codes that the
# register port never reaches, and the equivalence check compares those too.
# A read-back ORed into the old D pin differed there (first routed ECO). The
# cone ends at flops and ports, which are the same in both netlists.
synth_path = os.environ["VCAT_ECO_SYNTH"]
synth_cells = {}
synth_driver = {}
with open(synth_path) as handle:
    text = handle.read()
for found in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
    pins = {}
    for connection in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
        pins[connection.group(1)] = connection.group(2).lstrip("\\").strip()
    synth_cells[name] = (cell, pins)
    for pin_name, net in pins.items():
        if pin_name in ("Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"):
            synth_driver[net] = (name, pin_name)

rdata_name = "u_regport.reg_rdata[0]$_DFFE_PN0P_"
if rdata_name not in synth_cells:
    fail(f"no {rdata_name} in {synth_path}")
copied_cone = {}
cone_taps = {}
cone_uses = {}


def cone_net(net_name):
    """The routed database's net for a net of the patched synthesis."""
    if net_name not in synth_driver:
        bterm = block.findBTerm(net_name)
        if bterm is None:
            fail(f"read-back cone: {net_name} has no driver and is no port")
        return bterm.getNet()
    source, source_pin = synth_driver[net_name]
    cell, pins = synth_cells[source]
    if re.match(r"sg13g2_(s?df|dl|lgcp|slgcp)", cell):
        if source == "u_regport.clear_on_read$_DFFE_PN0P_":
            return clear_on_read
        q = flop_q(source)
        # Loads are connected once every input of a copied cell is known,
        # so the uses handed out so far count as loads already
        if len(signal_loads(q)) + cone_uses.get(q.getName(), 0) < max_fanout:
            cone_uses[q.getName()] = cone_uses.get(q.getName(), 0) + 1
            return q
        if q.getName() not in cone_taps:
            cone_taps[q.getName()] = tap(q, f"eco_rdata_tap_{len(cone_taps)}")
        return cone_taps[q.getName()]
    if source not in copied_cone:
        inputs = {pin_name: cone_net(net) for pin_name, net in pins.items() if pin_name != source_pin}
        copied_cone[source] = add_cell(cell, f"eco_rdata_{len(copied_cone)}", inputs, source_pin)
    return copied_cone[source]


rdata_next = cone_net(synth_cells[rdata_name][1]["D"])
rdata_d = pin(instance(rdata_name), "D")
old_rdata = rdata_d.getNet()
move_load(rdata_d, rdata_next)
print(f"eco_status_edit: reg_rdata[0] takes a copy of the patched synthesis' cone, {len(copied_cone)} cells")

# Cells that fed only the old D pin are swept
removed_cells = []
sweep = [old_rdata]
while sweep:
    net = sweep.pop()
    if signal_loads(net) or net.getBTerms():
        continue
    source = [t for t in net.getITerms() if t.isOutputSignal()]
    if not source:
        continue
    inst = source[0].getInst()
    if is_sequential(inst):
        continue
    for iterm in inst.getITerms():
        input_net = iterm.getNet()
        if iterm.isInputSignal() and input_net is not None:
            touched_nets.add(input_net.getName())
            iterm.disconnect()
            sweep.append(input_net)
    removed_cells.append(inst.getName())
    odb.dbInst.destroy(inst)
    touched_nets.discard(net.getName())
    odb.dbNet.destroy(net)
print(f"eco_status_edit: {len(removed_cells)} cells of the old read data cone swept: {' '.join(removed_cells)}")

# ------------------------------------------------------------------------------
# Counter clear terms: write becomes (write or clear on read)
# ------------------------------------------------------------------------------
# The status unit uses the write bit only in its clear terms and in the read
# data, so every cell whose loads reach only counter flops and clock gates
# takes the widened write. A cell whose loads reach both is copied, and only
# its counter loads move to the copy.
status_write = flop_q("g_region[0].g_forward.forward_write$_DFF_PN0_")


def is_counter(inst):
    return inst.getName().startswith("u_status.g_port\\[")


sink_memo = {}


def sinks(inst):
    key = inst.getName()
    if key in sink_memo:
        return sink_memo[key]
    if is_sequential(inst):
        result = {"counter" if is_counter(inst) else "other"}
        sink_memo[key] = result
        return result
    sink_memo[key] = set()
    result = set()
    out = output_net(inst)
    if out is not None:
        for iterm in signal_loads(out):
            result |= sinks(iterm.getInst())
        if out.getBTerms():
            result.add("other")
    sink_memo[key] = result
    return result


# Combinational cone of the write bit, in topological order
order = []
state = {}


def visit(inst):
    key = inst.getName()
    if state.get(key) == 2 or is_sequential(inst):
        return
    if state.get(key) == 1:
        fail(f"combinational loop at {key}")
    state[key] = 1
    out = output_net(inst)
    if out is not None:
        for iterm in signal_loads(out):
            visit(iterm.getInst())
    state[key] = 2
    order.append(inst)


for iterm in signal_loads(status_write):
    visit(iterm.getInst())
order.reverse()

widened_write = add_cell("sg13g2_or2_1", "eco_status_write",
                         {"A": status_write, "B": clear_on_read}, "X")
primed = {status_write.getName(): widened_write}
rewired = 0
copied = 0
for inst in order:
    kinds = sinks(inst)
    if "counter" not in kinds:
        continue
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None
              and iterm.getNet().getName() in primed]
    if not inputs:
        continue
    if kinds == {"counter"}:
        for iterm in inputs:
            move_load(iterm, primed[iterm.getNet().getName()])
            rewired += 1
        continue
    copy = odb.dbInst.create(block, inst.getMaster(), f"eco_status_copy_{copied}")
    copied += 1
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal():
            continue
        source = primed.get(net.getName(), net)
        pin(copy, iterm.getMTerm().getName()).connect(source)
        touched_nets.add(source.getName())
    out = output_net(inst)
    copy_out = new_net(f"eco_status_copy_{copied - 1}_out")
    pin(copy, [t for t in inst.getITerms() if t.isOutputSignal()][0].getMTerm().getName()).connect(copy_out)
    new_cells.append(copy)
    primed[out.getName()] = copy_out
print(f"eco_status_edit: write cone {len(order)} cells, {rewired} pins moved to the widened write, "
      f"{copied} cells copied")
if rewired == 0:
    fail("no counter cell took the widened write")

# ------------------------------------------------------------------------------
# Read-clear predecode for bit 0
# ------------------------------------------------------------------------------
# On a read clear, bit 0 loads the event of that cycle instead of zero. The
# widened clear already zeroes it, so the event is ORed in at its D pin by the
# read clear of that one counter.
status_valid = flop_q("g_region[0].g_forward.forward_valid$_DFF_PN0_")
status_address = [flop_q(f"g_region[0].g_forward.forward_address[{bit}]$_DFF_PN0_") for bit in range(16)]

select_high = add_cell("sg13g2_nor4_1", "eco_read_zero_high",
                       dict(zip("ABCD", status_address[12:16])), "Y")
select_middle = add_cell("sg13g2_nor4_1", "eco_read_zero_middle",
                         dict(zip("ABCD", [status_address[9], status_address[10], status_address[11],
                                           status_address[7]])), "Y")
select_write = add_cell("sg13g2_nor2_1", "eco_read_not_write",
                        {"A": status_address[6], "B": status_write}, "Y")
select_enable = add_cell("sg13g2_and4_1", "eco_read_enable",
                         {"A": status_valid, "B": clear_on_read, "C": status_address[8], "D": select_high}, "X")
# One select for ports 0 and 1 and one for ports 2 and 3, six port selects each
read_select = [add_cell("sg13g2_and3_1", f"eco_read_select_{pair}",
                        {"A": select_enable, "B": select_middle, "C": select_write}, "X") for pair in range(2)]

address_true = [tap(status_address[bit], f"eco_read_address_{bit}") for bit in range(6)]
address_false = [add_cell("sg13g2_inv_1", f"eco_read_address_n{bit}", {"A": address_true[bit]}, "Y")
                 for bit in range(6)]


def address_term(bit, value):
    return address_true[bit] if value else address_false[bit]


# Three copies of each port's select, four counters each, so that the event
# cells and a diode beside each far one stay under the fanout limit
port_select = {}
for port in range(4):
    for part in range(3):
        port_select[port, part] = add_cell(
            "sg13g2_and3_1", f"eco_read_port_{port}_{part}",
            {"A": read_select[port >> 1], "B": address_term(5, port >> 1), "C": address_term(4, port & 1)}, "X")

index_select = {}
for index in range(12):
    index_select[index] = add_cell(
        "sg13g2_and4_1", f"eco_read_index_{index}",
        {"A": address_term(3, (index >> 3) & 1), "B": address_term(2, (index >> 2) & 1),
         "C": address_term(1, (index >> 1) & 1), "D": address_term(0, index & 1)}, "X")

# The pulse flops sit in the strips, up to a millimetre from the counters,
# and their smallest-drive outputs then broke the slew limit on the new
# branch (trial of run 33: 1.727 ns against 1.5). Each pulse is therefore
# tapped by a buffer placed beside its flop, which drives the branch.
anchors = {}
for port in range(4):
    stage = 0 if port == 0 else port - 1
    for index in range(12):
        pulse_name = f"g_strip[{port}].g_pulse[{stage}].value[{index}]$_DFF_PN0_"
        pulse = tap(flop_q(pulse_name), f"eco_read_pulse_{port}_{index}")
        anchors[f"eco_read_pulse_{port}_{index}"] = centre(instance(pulse_name))
        event = add_cell("sg13g2_and3_1", f"eco_read_event_{port}_{index}",
                         {"A": port_select[port, index // 4], "B": index_select[index], "C": pulse}, "X")
        flop = instance(f"u_status.g_port[{port}].g_counter[{index}].count[0]$_DFF_PN0_")
        d_pin = pin(flop, "D")
        bit_next = add_cell("sg13g2_or2_1", f"eco_read_bit_{port}_{index}",
                            {"A": d_pin.getNet(), "B": event}, "X")
        move_load(d_pin, bit_next)

# ------------------------------------------------------------------------------
# Fanout of every touched net
# ------------------------------------------------------------------------------
# The read-back cone can need a tap on a net that the control decode has
# filled already, and the tap is a load itself (trial of run 33: nine loads on
# two register port address nets). The new loads of a net over the limit
# therefore share one buffer, a tap of the edit's where there is one. A net
# that already had eight loads stays over the limit with the tap (run 38:
# nine on the event list's arrived_write and a repair net), so the old
# loads nearest the net's driver follow them onto the buffer until it fits.
new_cell_names = {inst.getName() for inst in new_cells}
fanout_taps = 0
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    loads = signal_loads(net)
    if len(loads) <= max_fanout:
        continue
    fresh = [iterm for iterm in loads if iterm.getInst().getName() in new_cell_names]
    buffers = [iterm for iterm in fresh if iterm.getInst().getMaster().getName().startswith("sg13g2_buf_")]
    if buffers:
        shared = output_net(buffers[0].getInst())
        fresh = [iterm for iterm in fresh if iterm.getInst().getName() != buffers[0].getInst().getName()]
    else:
        shared = tap(net, f"eco_fanout_tap_{fanout_taps}")
        fanout_taps += 1
    for iterm in fresh:
        move_load(iterm, shared)
    old_loads = [iterm for iterm in signal_loads(net) if iterm.getInst().getName() not in new_cell_names]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    anchor_x, anchor_y = centre((drivers or old_loads)[0].getInst())
    old_loads = sorted(old_loads,
                       key=lambda iterm: abs(centre(iterm.getInst())[0] - anchor_x)
                       + abs(centre(iterm.getInst())[1] - anchor_y))
    moved_old = 0
    while len(signal_loads(net)) > max_fanout and old_loads:
        move_load(old_loads.pop(0), shared)
        moved_old += 1
    print(f"eco_status_edit: {name} had {len(loads)} loads, {len(fresh)} new and {moved_old} old ones "
          f"moved to {shared.getName()}, {len(signal_loads(net))} left")
over = []
for name in sorted(touched_nets | {net.getName() for net in new_nets}):
    net = block.findNet(name)
    if net is None:
        continue
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    count = len(signal_loads(net))
    if count > max_fanout:
        over.append(f"{name}:{count}")
print(f"eco_status_edit: {len(new_cells)} cells added, {len(new_nets)} nets added, "
      f"{len(touched_nets)} existing nets touched")
if over:
    fail(f"nets over the fanout limit of {max_fanout}: {' '.join(over)}")

with open(os.path.join(out_dir, "eco_cells.txt"), "w") as handle:
    for inst in new_cells:
        handle.write(f"{inst.getName()} {inst.getMaster().getName()}\n")

if logic_only:
    pin(control_flop, "CLK").connect(pin(scratch, "CLK").getNet())
    odb.write_db(db, os.path.join(out_dir, "eco_logic.odb"))
    design.evalTclString(f"write_verilog {os.path.join(out_dir, 'eco_logic.v')}")
    print("eco_status_edit: logic written, placement skipped")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Clock and reset of the new flop
# ------------------------------------------------------------------------------
# The flop takes an ungated leaf of the built tree that already clocks the
# register port and has room under the fanout limit, so that it arrives with
# that leaf's other sinks. The reset comes the same way from a reset net of
# the register port with room.
regport_flops = [inst for inst in block.getInsts()
                 if inst.getName().startswith("u_regport.") and is_sequential(inst)
                 and inst.findITerm("CLK") is not None and inst not in new_cells]
if not regport_flops:
    fail("no register port flops")
centre_x = sum(centre(inst)[0] for inst in regport_flops) // len(regport_flops)
centre_y = sum(centre(inst)[1] for inst in regport_flops) // len(regport_flops)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# A clock net is ungated when its chain of buffers and inverters reaches a
# port without passing a clock gate
def ungated(net):
    for _ in range(64):
        source = driver(net)
        if source is None:
            return True
        if not re.match(r"sg13g2_(buf|inv)_", source.getMaster().getName()):
            return False
        net = source.findITerm("A").getNet()
        if net is None:
            return False
    return False


def net_choice(pin_name, want_buffer, candidates=None):
    choices = {}
    for inst in candidates or regport_flops:
        net = pin(inst, pin_name).getNet()
        if net is None or net.getName() in choices:
            continue
        source = driver(net)
        if want_buffer and (source is None or not re.match(r"sg13g2_(buf|inv)_", source.getMaster().getName())
                            or not ungated(net)):
            continue
        loads = signal_loads(net) if pin_name != "CLK" else [t for t in net.getITerms() if t.isInputSignal()]
        if len(loads) >= max_fanout:
            continue
        sinks_x = sum(centre(t.getInst())[0] for t in loads) // len(loads)
        sinks_y = sum(centre(t.getInst())[1] for t in loads) // len(loads)
        choices[net.getName()] = (abs(sinks_x - centre_x) + abs(sinks_y - centre_y), net, len(loads))
    if not choices:
        return None
    return min(choices.values(), key=lambda entry: entry[0])


# Where every register port leaf is full, the nearest ungated leaf of the
# flops within clock_reach of the register port is taken, which arrives with
# the top's own sinks.
clock_reach = 400 * block.getDbUnitsPerMicron()
choice = net_choice("CLK", True)
if choice is None:
    nearby_flops = [inst for inst in block.getInsts()
                    if is_sequential(inst) and inst.findITerm("CLK") is not None and inst not in new_cells
                    and abs(centre(inst)[0] - centre_x) + abs(centre(inst)[1] - centre_y) <= clock_reach]
    choice = net_choice("CLK", True, nearby_flops)
if choice is None:
    fail("no CLK net within 400 um of the register port has room under the fanout limit")
_, clock_leaf, clock_sinks = choice
pin(control_flop, "CLK").connect(clock_leaf)
touched_nets.add(clock_leaf.getName())
print(f"eco_status_edit: flop clocked from {clock_leaf.getName()} ({clock_sinks} sinks before, "
      f"driven by {driver(clock_leaf).getName()})")

reset_net = pin(control_flop, "RESET_B").getNet()
if len(signal_loads(reset_net)) > max_fanout:
    pin(control_flop, "RESET_B").disconnect()
    choice = net_choice("RESET_B", False)
    if choice is None:
        fail("no RESET_B net of the register port has room under the fanout limit")
    _, reset_net, reset_sinks = choice
    pin(control_flop, "RESET_B").connect(reset_net)
    touched_nets.add(reset_net.getName())
    print(f"eco_status_edit: flop reset from {reset_net.getName()} ({reset_sinks} loads before)")

# ------------------------------------------------------------------------------
# Placement of the new cells, every other cell locked
# ------------------------------------------------------------------------------
def pin_centre(iterm):
    return centre(iterm.getInst())


placed = {inst.getName(): anchors.get(inst.getName()) for inst in new_cells}
for inst in new_cells:
    inst.setPlacementStatus("NONE")
for sweep in range(8):
    for inst in new_cells:
        if inst.getName() in anchors:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst == inst:
                    continue
                if other_inst.getName() in placed:
                    if placed[other_inst.getName()] is not None:
                        points.append(placed[other_inst.getName()])
                else:
                    points.append(pin_centre(other))
        if points:
            placed[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                      sum(p[1] for p in points) // len(points))
if any(point is None for point in placed.values()):
    fail("a new cell has no placed neighbour")

# A new cell's input on a net whose driver lies over 200 um away gets an
# antenna diode beside it, since the first routed ECO left 21 such inputs
# over the antenna ratio on Metal3.
diode_reach = 200 * block.getDbUnitsPerMicron()
diodes = []
full_nets = []
for inst in list(new_cells):
    here = placed[inst.getName()]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        source = [t for t in net.getITerms() if t.isOutputSignal()]
        if not source:
            continue
        source_inst = source[0].getInst()
        there = placed.get(source_inst.getName()) or centre(source_inst)
        if abs(there[0] - here[0]) + abs(there[1] - here[1]) <= diode_reach:
            continue
        # A diode is a load too, and the sign-off counts it against the limit
        if len(signal_loads(net)) >= max_fanout:
            full_nets.append(net.getName())
            continue
        diode = odb.dbInst.create(block, master("sg13g2_antennanp"), f"eco_diode_{len(diodes)}")
        pin(diode, "A").connect(net)
        diodes.append(diode)
        placed[diode.getName()] = here
new_cells.extend(diodes)
print(f"eco_status_edit: {len(diodes)} antenna diodes beside inputs more than 200 um from their driver, "
      f"none on {len(full_nets)} nets at the fanout limit: {' '.join(full_nets) or 'none'}")

largest = eco_place.place(design, block, new_cells, placed, "ECO_FILLER_")
print(f"eco_status_edit: new cells legalized, largest move {largest:.1f} um from the neighbours' centre")
eco_place.route_set(block, new_cells, touched_nets | {net.getName() for net in new_nets}, out_dir)
eco_place.write(design, block, out_dir, "eco_placed")
print("ECO-EDIT PASS")
