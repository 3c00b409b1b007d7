# ---------------------------------------------------------------------------
# genk_ae_112g_shift.sdc : scan shift mode constraints of the 112G speed grade (ps, fF)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The core period of the grade, 56 GBd over 48. The clock and every
# one-period bound below come from it.
set core_period 857

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Scan chains 0 to 14, which hold clk flops
set test_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 2000 $test_in
set_input_delay  {*}$core_edge -min 0    $test_in
set_output_delay {*}$core_edge -max 2000 $test_out
set_output_delay {*}$core_edge -min 0    $test_out

# Functional ports on clk
set core_in  [get_ports {cap_valid cap_first cap_lane[*] cap_data[*] tap_ready pt_in_valid[*] pt_in_data[*]}]
set core_out [get_ports {cap_req cap_req_lane[*] tap_valid tap_addr[*] tap_value[*] pt_out_valid[*] pt_out_data[*]}]
set_input_delay  {*}$core_edge -max 2000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ---------------------------------------------------------------------------
# pclk interface
# ---------------------------------------------------------------------------

set bus_edge [at_mean_arrival pclk]

# Scan chain 15, which holds the pclk flops
set_input_delay  {*}$bus_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$bus_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$bus_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0    [get_ports {scan_out[15]}]

# APB
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$bus_edge -max 2000 $apb_in
set_input_delay  {*}$bus_edge -min 0    $apb_in
set_output_delay {*}$bus_edge -max 2000 $apb_out
set_output_delay {*}$bus_edge -min 0    $apb_out

# ---------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ---------------------------------------------------------------------------

# The raw resets are asynchronous and enter two-flop synchronisers in their
# own domain. An input delay of zero starts their paths at the pin, and a
# one-period bound from there keeps the wires short; hold is moot. They take
# no port budget, since no clock edge launches them.
set_input_delay  {*}$core_edge 0 [get_ports rst_n]
set_input_delay  {*}$bus_edge  0 [get_ports presetn]
set raw_resets [get_ports {rst_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# pclk to clk: the bridge request, the address and data that it qualifies,
# and the APB reset status. The chains never cross domains, so these paths
# carry functional data only and keep the functional bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: the acknowledge, its read data and error, and the core reset
# status, bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
