include = "signoff/fmc_bank.limits.toml"
design = "designs/fmc_bank.json"

[files]
synth = "build/fmc_bank/synth.v"
odb = "build/fmc_bank/final.odb"
gds = "build/fmc_bank/final.gds"

# PORT BUDGETS
# The top takes 60% of the cycle on each side of a bank port, the bank keeps 40%.
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fmc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fmc_bank.sdc"]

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

# The bench holds the whole top, whose SRAMs need their models here too.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv", "models/fmc_ram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "models/fmc_ram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement"

# UNUSED PINS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank takes its reset already synchronised and has no test-mode logic of its own"

# FAULTS
[[fault]]
name = "data_sram_turned"
build = "python3 tests/faults/turn_data_sram.py build/fmc_bank/place.def"
command = "python3 scripts/check_targets.py --level fmc_bank"
says = "FAIL data/orientation"
needs = ["build/fmc_bank/place.def", "build/fmc_bank/settings.json"]
