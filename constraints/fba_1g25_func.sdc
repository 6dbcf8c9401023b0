# Functional mode of fba_1g25, the 1.25 GHz speed grade (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# The tester drives scan_en and test_mode; in mission mode both are tied low, so shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros ship a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 450 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Interrupt
set_output_delay {*}$core -max 500 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# Resets, released synchronously to their own clocks
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Scan ports, chain 0 in the fabric domain and chains 1 to 15 in the core domain
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 1200 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Crossings between clk and hclk
# Every crossing passes a two-flop synchronizer or is a word held stable under a synchronized request, so the
# data path is bounded to one core period and hold between the unrelated clocks is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Each reset port also reaches the other domain, at its reset synchronizer and at the crossing's reset copies.
# These paths start at the port, so the bound of one core period counts from the port's own input delay.
set_max_delay [expr {1000 + 800}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_max_delay [expr {400 + 800}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]

# AXI valid and ready outputs
# Setup from rst_n to these ports is not checked, because through their gates rst_n can only clear them. Each
# port is its flop ANDed with rst_n, so the asynchronous assertion drops it at once, and at the synchronous
# release every one of the five flops is still 0 (testbench assertion axi_release_low). Hold is still checked.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {m_axi_arvalid m_axi_rready m_axi_awvalid m_axi_wvalid m_axi_bready}]
