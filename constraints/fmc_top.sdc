# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow sets ::sdc_mode, or nothing for the flow variant.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set sdc_mode $::sdc_mode
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift bist flow}} {
    error "fmc_top.sdc: unknown mode $sdc_mode"
}

# CLOCKS
# In shift the tester drives clk and apb_pclk from one 100 MHz source, so both clocks share one waveform and every path between them is timed as a single-phase path.
set period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so the SRAMs take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# TEST CONTROL
if {$sdc_mode in {func bist}} {
    # Functional and BIST timing hold the scan mux and every test bypass in their mission position.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Shift timing holds the scan mux on the chain and the reset and clock-gate bypasses open.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The flow holds test_mode in its mission position, so that the reset bypass muxes do not put the reset pins on every port path at 1 GHz. Those paths are timed in the shift mode.
    set_case_analysis 0 [get_ports test_mode]
    # scan_en stays free so that shift paths get hold repair, but the tester changes it only between 10 ns shift cycles, so it gets ten core cycles to settle and keeps the usual hold check.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
    # Its paths into the APB registers and pins are timed in shift, where both clocks are one phase. Here they would fall under the one-cycle bound between the clocks.
    set_false_path -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

if {$sdc_mode eq "bist"} {
    set select_register [get_cells -hierarchical *bist_sel_reg]
    if {![llength $select_register]} {
        error "fmc_top.sdc: no collar select register (*bist_sel_reg) in this netlist"
    }
    foreach pin [get_pins -of_objects $select_register -filter "direction == output"] {
        # The top's March engine owns the TLB and write-buffer SRAM inputs in this mode, so its collar select is held at BIST and the functional legs of the collar muxes drop out. The register holds the select itself, so an inverted output (QN) is held at 0.
        set_case_analysis [expr {[get_property $pin name] eq "QN" ? 0 : 1}] $pin
    }
}

# PORT ENVIRONMENT
if {!([info exists ::flow_abstract] && $::flow_abstract)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

proc port_budget {ports clock outside} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $outside $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $outside $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Ports without a budget of their own take 40% of their clock's period.
set default_outside [expr {0.4 * $period}]
set host_outside 400
set walk_outside 450
set remote_outside 550
if {$sdc_mode eq "shift"} {
    set host_outside $default_outside
    set walk_outside $default_outside
    set remote_outside $default_outside
}

# HOST
port_budget {host_*} $core_clock $host_outside

# WALK AND SHOOTDOWN
port_budget {walk_* sd_*} $core_clock $walk_outside

# REMOTE FABRIC
port_budget {rf_*} $core_clock $remote_outside

# APB
port_budget {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr} $apb_clock 4500

# TEST
port_budget {scan_en test_mode scan_in* scan_out*} $core_clock $default_outside
if {$sdc_mode ne "shift"} {
    # The tester drives scan_in and samples scan_out only while shifting, which the shift mode times at 10 ns, and the bank chains cross the die to reach the west edge. The scan flops keep their SI setup check with scan_en held low, so these ports are not timed for setup at 1 GHz. Their hold checks stay.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# RESETS
if {$sdc_mode eq "shift"} {
    port_budget {rst_n} $core_clock $default_outside
    port_budget {apb_presetn} $apb_clock 4500
} else {
    set_input_delay {*}$core_clock 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0 [get_ports apb_presetn]
    # Both resets are asserted and released with no relation to either clock and enter through reset synchronisers, so each is bounded to one core cycle without clock latency and has no hold check. The zero input delays only tie the pins to a clock for the timer.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
    set_false_path -hold -from [get_ports {rst_n apb_presetn}]
}

# CROSSINGS
if {$sdc_mode ne "shift"} {
    # clk and apb_pclk are unrelated here. Every path between them ends in a synchroniser or in a register that a synchronised flag qualifies, so it is bounded to one core cycle without clock latency and has no hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
    set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
} else {
    # In shift, scan_en holds every scan flop on its SI input: the scan flop's Liberty function takes SI while SE is 1, and every SE pin hangs from the scan-enable tree, so a synchroniser's first stage stores nothing from its D input. The paths into those D inputs come from the other clock or from a reset pin, which func and bist bound without a hold check; here they would be held to a single-phase hold check across the two trees (missed by 400 ps at FF on R9's tree). They keep their setup check, and the SI inputs stay fully timed.
    set_false_path -hold -to [get_pins -of_objects [get_cells *first_stage*] -filter "name == D"]
}
