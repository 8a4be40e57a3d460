import os

import odb

result_dir = os.environ["RESULT_DIR"]
chain_count = 8
database = odb.dbDatabase.create()
odb.read_db(database, f"{result_dir}/global_place.odb")
block = database.getChip().getBlock()


def clock_port(iterm):
    """Name of the port that clocks this pin, traced back through clock gates and buffers."""
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def is_first_stage(flop):
    return "first_stage" in flop.getName()


def serpentine(flops, columns):
    """Order flops column by column, up one column and down the next."""
    left = min(flop.getLocation()[0] for flop in flops)
    right = max(flop.getLocation()[0] for flop in flops) + 1
    width = (right - left) / columns

    def key(flop):
        x, y = flop.getLocation()
        column = int((x - left) / width)
        return (column, y if column % 2 == 0 else -y)

    return sorted(flops, key=key)


# FLOPS BY CLOCK
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domain = {}
for flop in flops:
    port = clock_port(flop.findITerm("CLK"))
    if port is None:
        raise SystemExit(f"cannot trace the clock of {flop.getName()}")
    domain[flop.getName()] = port
ports = sorted(set(domain.values()))
main_clock = max(ports, key=lambda port: list(domain.values()).count(port))

# CHAINS
# Flops are cut into equal slices from west to east, so each chain stays in
# its own part of the die. Inside a chain the main clock's flops come first
# and any other clock's follow behind one lockup latch.
flops.sort(key=lambda flop: (flop.getLocation()[0], flop.getLocation()[1]))
chains = []
for index in range(chain_count):
    part = flops[index * len(flops) // chain_count:(index + 1) * len(flops) // chain_count]
    groups = []
    for port in [main_clock] + [port for port in ports if port != main_clock]:
        members = [flop for flop in part if domain[flop.getName()] == port]
        if members:
            groups.append((port, serpentine(members, 4)))
    chains.append(groups)

# A chain must not end on the first stage of a synchronizer, since its output
# would then leave the block before it has settled.
for groups in chains:
    port, members = groups[-1]
    tail = [flop for flop in members if not is_first_stage(flop)]
    if not tail:
        raise SystemExit(f"chain of {port} holds only synchronizer first stages")
    members.remove(tail[-1])
    members.append(tail[-1])

# STITCHING
lockup_master = database.findMaster("DLLx1_ASAP7_75t_L")
buffer_master = database.findMaster("BUFx2_ASAP7_75t_L")


def output_net(flop):
    qn = flop.findITerm("QN")
    if qn.getNet() is None:
        net = odb.dbNet.create(block, f"{flop.getName()}_scan_qn")
        qn.connect(net)
    return qn.getNet()


report = open(f"{result_dir}/reports/scan_chains.rpt", "w")
order = open(f"{result_dir}/scan_chains.txt", "w")
for index, groups in enumerate(chains):
    previous = block.findBTerm(f"scan_in[{index}]").getNet()
    lockups = 0
    length = 0
    last = None
    for port, members in groups:
        if last is not None:
            lockup = odb.dbInst.create(block, lockup_master, f"scan_lockup_{index}_{port}")
            lockup.findITerm("D").connect(previous)
            lockup.findITerm("CLK").connect(last.findITerm("CLK").getNet())
            previous = odb.dbNet.create(block, f"scan_lockup_{index}_{port}_q")
            lockup.findITerm("Q").connect(previous)
            lockup.setLocation(*last.getLocation())
            lockup.setPlacementStatus("PLACED")
            lockups += 1
            order.write(f"{index} lockup {lockup.getName()}\n")
        for flop in members:
            flop.findITerm("SI").connect(previous)
            previous = output_net(flop)
            order.write(f"{index} {port} {flop.getName()}\n")
        length += len(members)
        last = members[-1]

    # The scan output port was tied low in RTL. Its tie driver gives way to a
    # buffer from the last flop.
    scan_out = block.findBTerm(f"scan_out[{index}]").getNet()
    for term in list(scan_out.getITerms()):
        if term.isOutputSignal():
            driver = term.getInst()
            term.disconnect()
            if all(other.getNet() is None for other in driver.getITerms() if other.isOutputSignal()):
                odb.dbInst.destroy(driver)
    buffer = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("Y").connect(scan_out)
    buffer.setLocation(*last.getLocation())
    buffer.setPlacementStatus("PLACED")
    report.write(f"chain {index} flops {length} lockups {lockups} first {groups[0][1][0].getName()} last {last.getName()}\n")

# SCAN ENABLE TREE
# scan_en reaches every flop, so it gets a two-level tree that follows the
# chains: one buffer for each run of 16 flops along a chain, and one root
# for each chain, each at the centre of what it drives.
leaf_master = database.findMaster("BUFx6f_ASAP7_75t_L")
root_master = database.findMaster("BUFx12f_ASAP7_75t_L")
scan_enable = block.findBTerm("scan_en").getNet()


def centre(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def add_buffer(master, name, location, source):
    buffer = odb.dbInst.create(block, master, name)
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(source)
    net = odb.dbNet.create(block, name)
    buffer.findITerm("Y").connect(net)
    return net


for index, groups in enumerate(chains):
    flops_in_order = [flop for _, members in groups for flop in members]
    runs = [flops_in_order[start:start + 16] for start in range(0, len(flops_in_order), 16)]
    leaf_locations = [centre([flop.getLocation() for flop in run]) for run in runs]
    root_net = add_buffer(root_master, f"scan_enable_root_{index}", centre(leaf_locations), scan_enable)
    for number, (run, location) in enumerate(zip(runs, leaf_locations)):
        leaf_net = add_buffer(leaf_master, f"scan_enable_leaf_{index}_{number}", location, root_net)
        for flop in run:
            flop.findITerm("SE").connect(leaf_net)

lengths = [sum(len(members) for _, members in groups) for groups in chains]
report.write(f"longest {max(lengths)} shortest {min(lengths)}\n")
report.close()
order.close()

odb.write_db(database, f"{result_dir}/stitch.odb")
