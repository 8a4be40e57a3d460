include = "signoff/fmc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fmc_top/synth.v"
odb = "build/fmc_top/final.odb"
gds = "build/fmc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fmc_top.sdc"]

# BANK PARTITION
[[macro]]
name = "fmc_bank"
lef = "build/fmc_bank/views/fmc_bank.lef"
gds = "build/fmc_bank/final.gds"
lib = { slow = "build/fmc_bank/views/fmc_bank_SS.lib", typical = "build/fmc_bank/views/fmc_bank_TT.lib", fast = "build/fmc_bank/views/fmc_bank_FF.lib" }

# SRAMS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["models/fakeram_256x128.sv", "models/fmc_ram_model.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["models/fakeram7_64x28.sv", "models/fmc_ram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/fakeram7_128x64.sv", "models/fmc_ram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv", "models/fmc_ram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement"

# UNUSED PINS
[[allow]]
what = "constant_output"
names = ["apb_prdata[7]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[31]"]
reason = "no register of the APB map has a bit in these positions, so they always read 0"

[[allow]]
what = "constant_output"
names = ["rf_req_addr[0]", "rf_req_addr[1]", "rf_req_addr[2]", "rf_req_addr[3]", "rf_req_addr[4]"]
reason = "a remote request addresses a whole 32-byte beat, so the low five address bits are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are word-addressed"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only CTRL bit 0 (BIST start) and STATUS bit 5 (write 1 to clear) take write data"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]"]
reason = "a host request addresses a 32-byte beat, so the byte offset within it is ignored"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from clk to apb_pclk registers goes through a DLLx1 lockup latch, open while the clock is low"

# SUPPLY
# The chip's bumps sit on M9 at 40 um per rail, each where an M8 and an M9 strap of its net cross: VDD at
# x = 13.08 um + 40k and y = 20, 60, 100 and 140 um, VSS at x = 9.08 um + 40k and y = 40, 80, 120 and 160 um.
[power]
sources.VDD = [
    ["M9", 13.08, 20], ["M9", 53.08, 20], ["M9", 93.08, 20], ["M9", 133.08, 20], ["M9", 173.08, 20], ["M9", 213.08, 20],
    ["M9", 253.08, 20], ["M9", 293.08, 20], ["M9", 333.08, 20], ["M9", 373.08, 20], ["M9", 413.08, 20], ["M9", 453.08, 20],
    ["M9", 493.08, 20], ["M9", 533.08, 20], ["M9", 573.08, 20], ["M9", 613.08, 20], ["M9", 653.08, 20], ["M9", 693.08, 20],
    ["M9", 733.08, 20], ["M9", 13.08, 60], ["M9", 53.08, 60], ["M9", 93.08, 60], ["M9", 133.08, 60], ["M9", 173.08, 60],
    ["M9", 213.08, 60], ["M9", 253.08, 60], ["M9", 293.08, 60], ["M9", 333.08, 60], ["M9", 373.08, 60], ["M9", 413.08, 60],
    ["M9", 453.08, 60], ["M9", 493.08, 60], ["M9", 533.08, 60], ["M9", 573.08, 60], ["M9", 613.08, 60], ["M9", 653.08, 60],
    ["M9", 693.08, 60], ["M9", 733.08, 60], ["M9", 13.08, 100], ["M9", 53.08, 100], ["M9", 93.08, 100], ["M9", 133.08, 100],
    ["M9", 173.08, 100], ["M9", 213.08, 100], ["M9", 253.08, 100], ["M9", 293.08, 100], ["M9", 333.08, 100], ["M9", 373.08, 100],
    ["M9", 413.08, 100], ["M9", 453.08, 100], ["M9", 493.08, 100], ["M9", 533.08, 100], ["M9", 573.08, 100], ["M9", 613.08, 100],
    ["M9", 653.08, 100], ["M9", 693.08, 100], ["M9", 733.08, 100], ["M9", 13.08, 140], ["M9", 53.08, 140], ["M9", 93.08, 140],
    ["M9", 133.08, 140], ["M9", 173.08, 140], ["M9", 213.08, 140], ["M9", 253.08, 140], ["M9", 293.08, 140], ["M9", 333.08, 140],
    ["M9", 373.08, 140], ["M9", 413.08, 140], ["M9", 453.08, 140], ["M9", 493.08, 140], ["M9", 533.08, 140], ["M9", 573.08, 140],
    ["M9", 613.08, 140], ["M9", 653.08, 140], ["M9", 693.08, 140], ["M9", 733.08, 140],
]
sources.VSS = [
    ["M9", 9.08, 40], ["M9", 49.08, 40], ["M9", 89.08, 40], ["M9", 129.08, 40], ["M9", 169.08, 40], ["M9", 209.08, 40],
    ["M9", 249.08, 40], ["M9", 289.08, 40], ["M9", 329.08, 40], ["M9", 369.08, 40], ["M9", 409.08, 40], ["M9", 449.08, 40],
    ["M9", 489.08, 40], ["M9", 529.08, 40], ["M9", 569.08, 40], ["M9", 609.08, 40], ["M9", 649.08, 40], ["M9", 689.08, 40],
    ["M9", 729.08, 40], ["M9", 9.08, 80], ["M9", 49.08, 80], ["M9", 89.08, 80], ["M9", 129.08, 80], ["M9", 169.08, 80],
    ["M9", 209.08, 80], ["M9", 249.08, 80], ["M9", 289.08, 80], ["M9", 329.08, 80], ["M9", 369.08, 80], ["M9", 409.08, 80],
    ["M9", 449.08, 80], ["M9", 489.08, 80], ["M9", 529.08, 80], ["M9", 569.08, 80], ["M9", 609.08, 80], ["M9", 649.08, 80],
    ["M9", 689.08, 80], ["M9", 729.08, 80], ["M9", 9.08, 120], ["M9", 49.08, 120], ["M9", 89.08, 120], ["M9", 129.08, 120],
    ["M9", 169.08, 120], ["M9", 209.08, 120], ["M9", 249.08, 120], ["M9", 289.08, 120], ["M9", 329.08, 120], ["M9", 369.08, 120],
    ["M9", 409.08, 120], ["M9", 449.08, 120], ["M9", 489.08, 120], ["M9", 529.08, 120], ["M9", 569.08, 120], ["M9", 609.08, 120],
    ["M9", 649.08, 120], ["M9", 689.08, 120], ["M9", 729.08, 120], ["M9", 9.08, 160], ["M9", 49.08, 160], ["M9", 89.08, 160],
    ["M9", 129.08, 160], ["M9", 169.08, 160], ["M9", 209.08, 160], ["M9", 249.08, 160], ["M9", 289.08, 160], ["M9", 329.08, 160],
    ["M9", 369.08, 160], ["M9", 409.08, 160], ["M9", 449.08, 160], ["M9", 489.08, 160], ["M9", 529.08, 160], ["M9", 569.08, 160],
    ["M9", 609.08, 160], ["M9", 649.08, 160], ["M9", 689.08, 160], ["M9", 729.08, 160],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb_reset_sync.second_stage_reg", "u_apb.acknowledge_reg", "u_apb.core_ready_reg", "u_core_reset_sync.g_ahead.third_stage_reg", "bist_close_reg", "bist_done_reg", "sd_busy_reg"]
reason = "single-bit flags through a two-flop fmc_sync: the BIST command request and the APB reset state into the core, the core status mirror into the APB registers"

[[crossing]]
scheme = "qualified"
from = ["bist_engine_fail*", "bist_engine_sram*", "u_apb.drop_reg"]
reason = "the core holds the BIST results still from the rise of bist_done until it clears them, and the APB side captures them once, at the rise of the synchronised copy of bist_done; it holds the drop flag still from the rise of the acknowledge until a new command, which waits for the synchronised acknowledge to fall, and the APB side takes it only while that copy is high"

# The scan ports have no setup check outside shift mode, so the search takes them as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "bist"]
reason = "the tester drives scan_in only in shift mode; in func and bist scan_en is held low, so the banks' first scan flops take their functional input and the port stands still"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_out"]
to = ["scan_out*"]
modes = ["func", "bist"]
reason = "a top chain that ends on an apb_pclk register ends in a lockup latch on that clock; scan_out is sampled by the tester only in shift mode and carries no function in func and bist"

# Shift mode is not searched once the flops are scan cells with scan_en held at 1, so the reset bypass of test mode needs no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "bist"]
reason = "each reset pin enters only its own reset synchroniser (two flops, three in the core), which asserts and releases on its own clock"

# FAULTS
[[fault]]
patch = "tests/faults/unbounded_crossing.patch"
fails = "constrained"

[[fault]]
name = "write_buffer_moved"
build = "python3 tests/faults/move_write_buffer.py build/fmc_top/place.def"
command = "python3 scripts/check_targets.py --level fmc_top"
says = "FAIL strip/write_buffer_middle"
needs = ["build/fmc_top/place.def", "build/fmc_top/settings.json", "build/fmc_bank/place.def"]
