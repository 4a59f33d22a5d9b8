# ============================================================================
# lcu_channel.shift.sdc
# Channel partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The partition's timing views are written without the clock driver, because
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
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

# The SRAMs have a typical view only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4  [get_ports {wreq_credit rreq_credit rsp_valid rsp_id rsp_partner rsp_error rsp_data rsp_last}]
set_load 4  [get_ports {cpl_valid cpl_id cpl_error}]
set_load 4  [get_ports {stat_read stat_write stat_compressed stat_merge stat_replay stat_ctab_full stat_full_addr}]
set_load 4  [get_ports scan_out]
set_load 10 [get_ports {sch_cmd_valid sch_cmd_write sch_cmd_addr sch_cmd_tag}]
set_load 10 [get_ports {sch_wr_valid sch_wr_data sch_wr_last sch_rd_credit}]

# ----------------------------------------------------------------------------
# Top clock at the links
# ----------------------------------------------------------------------------
# The top feeds the six clock pins through one balanced structure and hangs
# its own tree where its median register meets the mean arrival of this
# partition's registers. The top's registers at the link ports still spread
# from link_early to link_late about that mean, so the link port delays take
# this window as the latency of the top's clock. For setup, inputs are
# launched at its late end and outputs captured at its early end, and hold
# takes the other ends. The window is the top's tree stage at SS and FF
# (run 22, -46 to +46 ps) with 10 ps added for routing, and the flat timing
# script fails a layout whose link registers fall outside it.
set link_early -55
set link_late   55

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write, read, read-data and completion links, registered on both sides in
# the top's spine
set_input_delay  {*}$outside -max [expr {400 + $link_late}]  [get_ports {wreq_valid wreq_addr wreq_id wreq_data wreq_last rreq_valid rreq_addr rreq_id rsp_credit cpl_credit}]
set_input_delay  {*}$outside -min $link_early                [get_ports {wreq_valid wreq_addr wreq_id wreq_data wreq_last rreq_valid rreq_addr rreq_id rsp_credit cpl_credit}]
set_output_delay {*}$outside -max [expr {400 - $link_early}] [get_ports {wreq_credit rreq_credit rsp_valid rsp_id rsp_partner rsp_error rsp_data rsp_last cpl_valid cpl_id cpl_error}]
set_output_delay {*}$outside -min [expr {-$link_late}]      [get_ports {wreq_credit rreq_credit rsp_valid rsp_id rsp_partner rsp_error rsp_data rsp_last cpl_valid cpl_id cpl_error}]

# Scheduler link: 355 ps outside the top, and up to 245 ps across the top, whose
# wires from the south edge to a row 1 partition run about 300 um over row 0
# and the spine (review rows R4-12 and R5-3; 481 ps at the top's placement in
# run 21 with 450 ps here). Every scheduler port is registered at the pin, so
# the partition's own share stays under 310 ps. The scheduler's side counts
# from the top's mean register arrival, which the top's tree meets with this
# partition's, so the window of the top's link registers does not apply here.
# The inputs' minimum is 60 ps, as in functional mode.
set sch_min_input 60
set_input_delay  {*}$outside -max 600             [get_ports {sch_cmd_credit sch_wr_credit sch_rd_valid sch_rd_data sch_rd_tag sch_rd_last}]
set_input_delay  {*}$outside -min $sch_min_input  [get_ports {sch_cmd_credit sch_wr_credit sch_rd_valid sch_rd_data sch_rd_tag sch_rd_last}]
set_output_delay {*}$outside -max 600 [get_ports {sch_cmd_valid sch_cmd_write sch_cmd_addr sch_cmd_tag sch_wr_valid sch_wr_data sch_wr_last sch_rd_credit}]
set_output_delay {*}$outside -min 0   [get_ports {sch_cmd_valid sch_cmd_write sch_cmd_addr sch_cmd_tag sch_wr_valid sch_wr_data sch_wr_last sch_rd_credit}]

# Configuration and events
set_input_delay  {*}$outside -max [expr {400 + $link_late}]  [get_ports {cfg_even_marker cfg_odd_marker cfg_comp_enable cfg_window}]
set_input_delay  {*}$outside -min $link_early                [get_ports {cfg_even_marker cfg_odd_marker cfg_comp_enable cfg_window}]
set_output_delay {*}$outside -max [expr {400 - $link_early}] [get_ports {stat_read stat_write stat_compressed stat_merge stat_replay stat_ctab_full stat_full_addr}]
set_output_delay {*}$outside -min [expr {-$link_late}]      [get_ports {stat_read stat_write stat_compressed stat_merge stat_replay stat_ctab_full stat_full_addr}]

# Scan, half the shift period on each side for the tester's wires
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and meets only the reset synchronizer, so it is bound
# by a maximum delay and its hold check is dropped.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
