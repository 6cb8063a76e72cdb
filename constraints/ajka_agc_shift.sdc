# ============================================================================
# ajka_agc_shift.sdc  Scan-shift mode constraints of ajka_agc
# ============================================================================

# Every clock port runs at 50 ns in shift. clk_cfg is then a clock of its
# own, still synchronous to clk_core.
set core_period 50.0
set cfg_period  50.0
source [file join [file dirname [info script]] ajka_agc_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan enable high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# Test mode forces every clock gate open, so the chains shift on every edge.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin at 20 ns from the mean arrival of
# the pin's own clock.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]
set tck_outside  [at_mean_arrival jtag_tck]

set core_inputs  [get_ports {adc_data[*] adc_valid pt_in_data[*] pt_in_valid
                             scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {det_data[*] pt_out_data[*] pt_out_valid scan_out[*]}]
set cfg_inputs   [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*]
                             axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*]
                             axi_arprot[*] axi_arvalid axi_rready}]
set cfg_outputs  [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid
                             axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set tck_inputs   [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set tck_outputs  [get_ports jtag_tdo]

foreach {outside inputs outputs} [list $core_outside $core_inputs $core_outputs \
                                       $cfg_outside  $cfg_inputs  $cfg_outputs \
                                       $tck_outside  $tck_inputs  $tck_outputs] {
    set_input_delay  {*}$outside -max 20.0 $inputs
    set_input_delay  {*}$outside -min 0.0  $inputs
    set_output_delay {*}$outside -max 20.0 $outputs
    set_output_delay {*}$outside -min 0.0  $outputs
}
