import os
import re

import odb

result_dir = os.environ["RESULT_DIR"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{result_dir}/pdn.odb")
block = database.getChip().getBlock()

# FLOP SWAP
# Synthesis maps every register to DFFHQN. Each becomes the SDFH of the same
# drive and threshold voltage, whose D, CLK and QN match. The masters differ
# in pin count, so the flop is created anew under its own name. SE and SI
# stay open until the chains are stitched after global placement, so that
# the placer neither pulls flops towards scan_en nor buffers it.
swapped = {}
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQN(x\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if match is None:
        continue
    scan_master = database.findMaster(f"SDFH{match[1]}_ASAP7_75t_{match[2]}")
    if scan_master is None:
        raise SystemExit(f"no scan flop for {inst.getMaster().getName()}")
    name = inst.getName()
    connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
    odb.dbInst.destroy(inst)
    flop = odb.dbInst.create(block, scan_master, name)
    for pin, net in connections:
        flop.findITerm(pin).connect(net)
    swapped[scan_master.getName()] = swapped.get(scan_master.getName(), 0) + 1

# CHECK
leftover = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
            and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
if leftover:
    raise SystemExit(f"{len(leftover)} registers without a scan twin, first {leftover[0]}")

with open(f"{result_dir}/reports/scan_swap.rpt", "w") as report:
    for master, count in sorted(swapped.items()):
        report.write(f"{master} {count}\n")
    report.write(f"total {sum(swapped.values())}\n")

odb.write_db(database, f"{result_dir}/scan.odb")
