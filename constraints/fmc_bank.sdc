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
    error "fmc_bank.sdc: unknown mode $sdc_mode"
}

# CLOCK
set period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so the SRAMs take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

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
}

if {$sdc_mode eq "bist"} {
    set select_register [get_cells -hierarchical *bist_sel_reg]
    if {![llength $select_register]} {
        error "fmc_bank.sdc: no collar select register (*bist_sel_reg) in this netlist"
    }
    foreach pin [get_pins -of_objects $select_register -filter "direction == output"] {
        # The March engine owns every SRAM input in this mode, so the collar select is held at BIST and the functional legs of the collar muxes drop out. The register holds the select itself, so an inverted output (QN) is held at 0.
        set_case_analysis [expr {[get_property $pin name] eq "QN" ? 0 : 1}] $pin
    }
}

# PORT ENVIRONMENT
# Views for the top are written without a driving cell, which would otherwise land in every arc of the bank model.
if {!([info exists ::flow_abstract] && $::flow_abstract)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Each bank port gives 60% of the cycle to the top and keeps 40% for its own pin-to-flop or flop-to-pin path.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set outside [expr {0.6 * $period}]

proc bank_budget {ports clock outside} {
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

# REQUEST
bank_budget {req_*} $core_clock $outside

# RESPONSE
bank_budget {rsp_*} $core_clock $outside

# REMOTE QUEUE
bank_budget {rr_*} $core_clock $outside

# FILL
bank_budget {fill_*} $core_clock $outside

# SHOOTDOWN AND BIST
bank_budget {sd_done bist_*} $core_clock $outside

# TEST
bank_budget {scan_en test_mode scan_in* scan_out*} $core_clock $outside

# RESET
# rst_n arrives already synchronised by the top, so it is an ordinary clocked input here.
bank_budget {rst_n} $core_clock $outside
