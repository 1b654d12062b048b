# Oboe-GMP, scan capture mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode on, flops on their functional data
# scan_mode puts every clock mux on scan_clk, bypasses the reset synchronizers and holds the SRAM selects off
set_case_analysis 1 [get_ports scan_mode]
# scan_en low gives each flop its functional input and each clock gate its own enable, so every
# crossing between the functional domains is a path inside scan_clk here
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports *]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The SRAMs' own 0.04 ns limit on address and mask pins is beyond any cell, so this bound stands for it
set_max_transition 1.0 [current_design]

# Ports
# The tester drives and strobes every pin on scan_clk with the same 10 ns as in shift. The functional
# clock ports are cut off by the clock muxes, and rst_n drives every reset directly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n rx_data* tod* hresetn hsel hwrite hready haddr* htrans* hsize* hwdata* scan_in*}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
