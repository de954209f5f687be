# BUDGETS
set clk_period 1176
set clk_setup_uncertainty 35
set clk_hold_uncertainty 8
set pclk_period 10000
set pclk_setup_uncertainty 300
set pclk_hold_uncertainty 8
set core_port_delay 470
set drain_port_delay 650
set apb_port_delay 5000
set scan_port_delay 470
set crossing_delay 1176                 ;# one core cycle, ahead of the synchronizer that releases it

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold $pclk_hold_uncertainty [get_clocks pclk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The staging and descriptor macros inside the partitions have a typical view only, so they get
# twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# CASE ANALYSIS
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports drn_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CLK: PARTIAL WRITES AND COMMANDS
set ports [get_ports {pw*_valid pw*_data[*] pw*_addr[*] pw*_chain[*] cmd*_valid cmd*_data[*]}]
set_input_delay {*}$core -max $core_port_delay $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {pw*_ready cmd*_ready}]
set_output_delay {*}$core -max $core_port_delay $ports
set_output_delay {*}$core -min 0 $ports

# CLK: EVENTS
set_output_delay {*}$core -max $core_port_delay [get_ports evt*]
set_output_delay {*}$core -min 0 [get_ports evt*]

# CLK: DRAIN
set_input_delay {*}$core -max $drain_port_delay [get_ports drn_credit]
set_input_delay {*}$core -min 0 [get_ports drn_credit]
set ports [get_ports {drn_valid drn_data[*] drn_chain[*] drn_beat[*] drn_last}]
set_output_delay {*}$core -max $drain_port_delay $ports
set_output_delay {*}$core -min 0 $ports

# CLK: SCAN
set ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_port_delay $ports
set_input_delay {*}$core -min 0 $ports
# Chain 7 ends on the pclk flops of the APB slave, so its output is timed against pclk.
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $scan_port_delay $ports
set_output_delay {*}$core -min 0 $ports
set_output_delay {*}$apb -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# PCLK: SCAN
# On chain 7 a lockup latch on clk hands the shift data to the first pclk flop. In this mode
# scan_en is 0, so no flop selects its scan input, and the shift constraints time that hop
# with both clocks in phase. Here the hop is a crossing like the others, with the same bound
# of one core cycle and no hold relation. The scan inputs exist only from the scan stage on.
set scan_inputs [get_pins -quiet u_apb.*/SI]
if {[llength $scan_inputs] > 0} {
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $scan_inputs
  # Scan inputs of pclk flops: no hold relation to clk while scan_en is 0.
  set_false_path -hold -from [get_clocks clk] -to $scan_inputs
}

# PCLK: APB
set ports [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -max $apb_port_delay $ports
set_input_delay {*}$apb -min 0 $ports
set ports [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_port_delay $ports
set_output_delay {*}$apb -min 0 $ports

# RESETS
# rst_n and presetn are asynchronous and end only at two-flop synchronizers (presetn at one in
# each domain), so each keeps a bound of one core cycle and has no hold check. The input delays
# only give their endpoints a clock, since the bound replaces the clocked check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous reset pins: no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# SPARE BANK OUTPUTS
# Every bank ties its eco_out low in the base, so the status bits that take it are constant.
set_case_analysis 0 [get_pins {u_regs.bank_status_q[4]*/D u_regs.bank_status_q[5]*/D u_regs.bank_status_q[10]*/D u_regs.bank_status_q[11]*/D}]
set_case_analysis 0 [get_pins {u_regs.bank_status_q[16]*/D u_regs.bank_status_q[17]*/D u_regs.bank_status_q[22]*/D u_regs.bank_status_q[23]*/D}]

# CLOCK GROUPS
# clk and pclk are asynchronous. Every path between them is one of the crossings below, each
# ending at a two-flop synchronizer or at a register that takes data held stable by the APB
# request and acknowledge handshake:
#   pclk to clk   u_apb.req_q to u_regs.u_req_sync                      request, synchronizer
#                 u_apb.req_addr_q, req_write_q, req_wdata_q to         held from before req rises
#                 u_regs.access_*                                       until ack returns
#                 u_apb.cg_disable_q to u_aon.u_cg_disable_sync         level, synchronizer
#   clk to pclk   u_regs.ack_q to u_apb.u_ack_sync                      acknowledge, synchronizer
#                 u_regs.ack_rdata_q to u_apb.core_rdata_q              held from ack until the next request
#                 u_regs.bank_status_q to u_apb.u_bank_status_sync      status bits, one synchronizer
#                 u_regs.seq_idle_q, u_aon.reset_status_q to            each, read independently
#                 u_apb.u_core_status_sync
# The groups allow paths, so each crossing keeps its bound of one core cycle below and any
# crossing left off this list is still timed, and seen, as a synchronous path.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks pclk]
set into_clk [get_pins {u_regs.u_req_sync.stage1*/D u_regs.access_*/D u_aon.u_cg_disable_sync.stage1*/D}]
set into_pclk [get_pins {u_apb.u_ack_sync.stage1*/D u_apb.core_rdata_q*/D u_apb.u_bank_status_sync.stage1*/D u_apb.u_core_status_sync.stage1*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
# Crossings into clk: synchronized or held, so no hold relation to pclk.
set_false_path -hold -from [get_clocks pclk] -to $into_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
# Crossings into pclk: synchronized or held, so no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to $into_pclk
