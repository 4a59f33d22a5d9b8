# ============================================================================
# lcu_top.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# The top's timing views are written without the clock drivers, because
# write_timing_model would add their delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is left free, so that its paths to the scan enables and to the
# clock gates' test enables are timed against its 5 ns budget, with shift
# paths at 1 and capture paths at 0 both at 100 MHz.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 10 [get_ports {fab?_req_ready fab?_rd_ready fab?_rsp_valid fab?_rsp_id fab?_rsp_partner fab?_rsp_error fab?_rsp_data}]
set_load 10 [get_ports {fab?_cpl_valid fab?_cpl_id fab?_cpl_error}]
set_load 5  [get_ports {sch?_cmd_valid sch?_cmd_write sch?_cmd_addr sch?_cmd_tag sch?_wr_valid sch?_wr_data sch?_wr_last sch?_rd_credit}]
set_load 5  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_load 5  [get_ports scan_out]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb  [at_mean_arrival hclk]

# Fabric ports, mesh stops across a channel
set_input_delay  {*}$core -max 425 [get_ports {fab?_req_valid fab?_req_chan fab?_req_addr fab?_req_id fab?_req_data}]
set_input_delay  {*}$core -max 425 [get_ports {fab?_rd_valid fab?_rd_chan fab?_rd_addr fab?_rd_id fab?_rsp_ready fab?_cpl_ready}]
set_input_delay  {*}$core -min 0   [get_ports {fab?_req_valid fab?_req_chan fab?_req_addr fab?_req_id fab?_req_data}]
set_input_delay  {*}$core -min 0   [get_ports {fab?_rd_valid fab?_rd_chan fab?_rd_addr fab?_rd_id fab?_rsp_ready fab?_cpl_ready}]
set_output_delay {*}$core -max 425 [get_ports {fab?_req_ready fab?_rd_ready fab?_rsp_valid fab?_rsp_id fab?_rsp_partner fab?_rsp_error fab?_rsp_data}]
set_output_delay {*}$core -max 425 [get_ports {fab?_cpl_valid fab?_cpl_id fab?_cpl_error}]
set_output_delay {*}$core -min 0   [get_ports {fab?_req_ready fab?_rd_ready fab?_rsp_valid fab?_rsp_id fab?_rsp_partner fab?_rsp_error fab?_rsp_data}]
set_output_delay {*}$core -min 0   [get_ports {fab?_cpl_valid fab?_cpl_id fab?_cpl_error}]

# Scheduler links, abutted
set_input_delay  {*}$core -max 355 [get_ports {sch?_cmd_credit sch?_wr_credit sch?_rd_valid sch?_rd_data sch?_rd_tag sch?_rd_last}]
set_input_delay  {*}$core -min 0   [get_ports {sch?_cmd_credit sch?_wr_credit sch?_rd_valid sch?_rd_data sch?_rd_tag sch?_rd_last}]
set_output_delay {*}$core -max 355 [get_ports {sch?_cmd_valid sch?_cmd_write sch?_cmd_addr sch?_cmd_tag sch?_wr_valid sch?_wr_data sch?_wr_last sch?_rd_credit}]
set_output_delay {*}$core -min 0   [get_ports {sch?_cmd_valid sch?_cmd_write sch?_cmd_addr sch?_cmd_tag sch?_wr_valid sch?_wr_data sch?_wr_last sch?_rd_credit}]

# AHB-Lite slave; ahb_hresetn is released in step with hclk and is timed as data
set_input_delay  {*}$ahb -max 1250 [get_ports {ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_input_delay  {*}$ahb -min 0    [get_ports {ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_output_delay {*}$ahb -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_output_delay {*}$ahb -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

# Scan, half the shift period on each side; bit 140 is the chain of the AHB block
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 140} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay  {*}$core -max 5000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -min 0    [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$ahb  -max 5000 [get_ports {scan_in[140]}]
set_input_delay  {*}$ahb  -min 0    [get_ports {scan_in[140]}]
set_output_delay {*}$ahb  -max 5000 [get_ports {scan_out[140]}]
set_output_delay {*}$ahb  -min 0    [get_ports {scan_out[140]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and meets only reset synchronizers, here and in every
# partition, so it is bound by a maximum delay and its hold check is dropped.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Configuration and counter values cross only
# through request and acknowledge handshakes with two-stage synchronizers, and
# are held while a request is open, so each crossing path is bound to one core
# period and has no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

