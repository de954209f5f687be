# BUDGETS
set clk_period 10000
set clk_setup_uncertainty 35
set clk_hold_uncertainty 8
set pclk_period 10000
set pclk_setup_uncertainty 300
set pclk_hold_uncertainty 8
set core_port_delay 470
set drain_port_delay 650
set apb_port_delay 5000
set scan_port_delay 4000
set crossing_delay 1176                 ;# one functional core cycle, as in func

# CLOCKS
# In shift both clocks come from the tester at 10 ns and in phase, so paths between them on the
# scan chains are timed as synchronous.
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
# Scan enable is held for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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
set_output_delay {*}$core -max $scan_port_delay [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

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
# The functional crossings keep their func bounds, since the flops' data inputs are not used
# while scan_en is high. Every functional path between clk and pclk is one of these, each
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
# In shift the clocks are in phase from the tester, so they form no asynchronous groups. The
# functional crossings keep their bounds.
set into_clk [get_pins {u_regs.u_req_sync.stage1*/D u_regs.access_*/D u_aon.u_cg_disable_sync.stage1*/D}]
set into_pclk [get_pins {u_apb.u_ack_sync.stage1*/D u_apb.core_rdata_q*/D u_apb.u_bank_status_sync.stage1*/D u_apb.u_core_status_sync.stage1*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
# Crossings into clk: synchronized or held, so no hold relation to pclk.
set_false_path -hold -from [get_clocks pclk] -to $into_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
# Crossings into pclk: synchronized or held, so no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to $into_pclk
