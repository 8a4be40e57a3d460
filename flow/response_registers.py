import os

import odb

# RESPONSE REGISTERS
# rsp_ready arrives 600 ps into the cycle and enables the bank's response
# output registers (valid, last, tag and data) through one gate, a buffer
# tree and a two-gate mux in front of each D pin. On B9 the placer put
# rsp_valid's register and that gate 78 um west of the pins and spread the
# per-bit gates up to 80 um above them, and the path missed setup by 62.1 ps
# at sign-off. The output registers, the cells between them and their pins,
# the gates right behind rsp_ready and the gates that rsp_ready reaches in
# front of the registers' D pins therefore go to a box along the bottom edge
# over the response pins. The registers' sources (the queue and the hit data)
# may stay further off: they have the whole cycle.
# The box ends short of the macros beside it. On B10 it reached into the
# channel between the tag SRAMs, the channel took registers whose output
# inverters then stood above the SRAMs, and after the route stage's repair a
# register drove 43 fF at 564 ps of slew (-225.6 ps to its pin).

result_dir = os.environ["RESULT_DIR"]
margin = float(os.environ["RESPONSE_MARGIN"])
height = float(os.environ["RESPONSE_HEIGHT"])
halo = float(os.environ["MACRO_HALO"])
database = odb.dbDatabase.create()
odb.read_db(database, f"{result_dir}/scan.odb")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def is_logic(inst):
    master = inst.getMaster()
    return not master.isSequential() and not master.isBlock()


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def is_repeater(inst):
    return is_logic(inst) and len(input_pins(inst)) == 1 and len(output_nets(inst)) == 1


def source_register(net):
    """The register behind a port net, through at most two one-input cells,
    and those cells."""
    between = []
    for _ in range(3):
        driver = net.getFirstOutput()
        if driver is None:
            return None, between
        inst = driver.getInst()
        if inst.getMaster().isSequential():
            return inst, between
        inputs = input_pins(inst)
        if len(inputs) != 1:
            return None, between
        between.append(inst)
        net = inputs[0].getNet()
    return None, between


ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("rsp_")]
outputs = [bterm for bterm in ports if bterm.getIoType() == "OUTPUT"]
registers = {}
output_cells = {}
for bterm in outputs:
    register, between = source_register(bterm.getNet())
    if register is None:
        raise SystemExit(f"no register drives {bterm.getName()}")
    registers[register.getName()] = register
    output_cells.update((inst.getName(), inst) for inst in between)

# Gates within four levels after rsp_ready. Buffers and inverters do not
# count as a level, and they do not join: the placement stage takes out the
# buffer trees of synthesis and builds its own.
ready = block.findBTerm("rsp_ready")
if ready is None:
    raise SystemExit("no rsp_ready port")
first = {}
reach = {}
work = [(ready.getNet(), 0)]
while work:
    net, depth = work.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or not is_logic(inst) or inst.getName() in reach:
            continue
        step = 0 if is_repeater(inst) else 1
        if depth + step > 4:
            continue
        reach[inst.getName()] = inst
        if depth == 0 and step == 1:
            first[inst.getName()] = inst
        work.extend((output, depth + step) for output in output_nets(inst))

# Gates within four levels before the registers' D pins that rsp_ready
# reaches.
members = dict(registers)
members.update(first)
members.update(output_cells)
work = []
for register in registers.values():
    data = register.findITerm("D")
    if data is None or data.getNet() is None:
        raise SystemExit(f"response register {register.getName()} has no D net")
    work.append((data.getNet(), 0))
seen = set()
while work:
    net, depth = work.pop()
    driver = net.getFirstOutput()
    if driver is None:
        continue
    inst = driver.getInst()
    if inst.getName() not in reach or inst.getName() in seen:
        continue
    seen.add(inst.getName())
    step = 0 if is_repeater(inst) else 1
    if depth + step > 4:
        continue
    if step:
        members[inst.getName()] = inst
    work.extend((iterm.getNet(), depth + step) for iterm in input_pins(inst))

core = block.getCoreArea()
pin_x = [bterm.getBBox().xMin() for bterm in ports]
x_low = max(core.xMin(), min(pin_x) - int(margin * micron))
x_high = min(core.xMax(), max(pin_x) + int(margin * micron))
y_high = core.yMin() + int(height * micron)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() < y_high and box.xMax() > x_low and box.xMin() < x_high:
            x_high = min(x_high, box.xMin() - int(halo * micron))
if x_high - x_low < int(2 * margin * micron):
    raise SystemExit(f"the response box is only {(x_high - x_low) / micron:.2f} um wide")
region = odb.dbRegion.create(block, "response_registers")
if region.getRegionType() != "INCLUSIVE":
    raise SystemExit(f"a new region is {region.getRegionType()}, not INCLUSIVE")
odb.dbBox.create(region, x_low, core.yMin(), x_high, y_high)
group = odb.dbGroup.create(region, "response_registers")
for inst in members.values():
    group.addInst(inst)

gates = len(members) - len(registers) - len(output_cells)
with open(f"{result_dir}/reports/response_registers.rpt", "w") as report:
    report.write(f"registers {len(registers)}\n")
    report.write(f"gates {gates} ({len(first)} right behind rsp_ready)\n")
    report.write(f"cells between registers and pins {len(output_cells)}\n")
    report.write(f"box {x_low / micron:.2f} {core.yMin() / micron:.2f} {x_high / micron:.2f} {y_high / micron:.2f}\n")
print(f"response registers: {len(registers)} registers, {len(output_cells)} output cells and {gates} gates in a box from x "
      f"{x_low / micron:.2f} to {x_high / micron:.2f} um, {height} um high")

odb.write_db(database, f"{result_dir}/scan.odb")
