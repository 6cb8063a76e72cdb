# ============================================================================
# ajka_agc_budgets.sdc  At-speed port budgets of ajka_agc
# ============================================================================

# Every budget counts from the mean clock arrival at the registers of its
# clock, as the tester and the neighbouring blocks see it.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set adc_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$core_outside -max 2.6 $adc_ports
set_input_delay  {*}$core_outside -min 0.0 $adc_ports

set_output_delay {*}$core_outside -max 3.3 [get_ports {det_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {det_data[*]}]

set pt_in_ports  [get_ports {pt_in_data[*] pt_in_valid}]
set pt_out_ports [get_ports {pt_out_data[*] pt_out_valid}]
set_input_delay  {*}$core_outside -max 4.0 $pt_in_ports
set_input_delay  {*}$core_outside -min 0.0 $pt_in_ports
set_output_delay {*}$core_outside -max 4.0 $pt_out_ports
set_output_delay {*}$core_outside -min 0.0 $pt_out_ports

# Scan data moves only in shift mode, which has its own budget, so at speed
# the scan inputs are referred to clk_core at the edge.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay -clock clk_core 0.0 $scan_in_ports

# At speed the scan wires are only kept within one core period.
set_max_delay 7.27 -ignore_clock_latency -from $scan_in_ports
set_max_delay 7.27 -ignore_clock_latency -to $scan_out_ports

# The hold checks of the scan pins belong to shift mode.
set_false_path -hold -from $scan_in_ports
set_false_path -hold -to $scan_out_ports

# A lockup latch passes chain data from one clock to the next and drives
# only an SCD pin or a partition's scan_in pin, both deselected while scan_en
# is low. At speed these links carry nothing, so they are bounded by one TCK
# period between the two clocks, with no hold check. Shift mode times them.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay 50.0 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# ----------------------------------------------------------------------------
# clk_cfg interface
# ----------------------------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]

set axi_inputs  [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*]
                            axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*]
                            axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid
                            axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay  {*}$cfg_outside -max 7.3 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 7.3 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# jtag_tck interface
# ----------------------------------------------------------------------------

set tck_outside [at_mean_arrival jtag_tck]

set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay  {*}$tck_outside -max 20.0 $jtag_inputs
set_input_delay  {*}$tck_outside -min 0.0  $jtag_inputs

# TDO leaves on the falling edge of TCK and is taken on the next rising edge,
# so the budget counts from the rising edge.
set_output_delay {*}$tck_outside -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0.0  [get_ports jtag_tdo]
