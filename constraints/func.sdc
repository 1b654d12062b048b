# Oboe-GMP, functional mode

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set lanes [llength [get_ports rx_clk*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk_$lane -period 15.998 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 0.48 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk_*]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test mode off
# scan_mode low selects the functional clocks, resets and SRAM selects
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps the flops on their functional data and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports *]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they get twice the derate of the cells
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The SRAMs' own 0.04 ns limit on address and mask pins is beyond any cell, so this bound stands for it
set_max_transition 1.0 [current_design]

# Client lanes, west
# rx_data is source synchronous, so each lane counts from its own rx_clk pin
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_data {}
    for {set bit [expr {20 * $lane}]} {$bit < 20 * ($lane + 1)} {incr bit} {
        lappend lane_data [get_ports "rx_data\[$bit\]"]
    }
    set_input_delay -clock rx_clk_$lane -max 8.0 $lane_data
    set_input_delay -clock rx_clk_$lane -min 4.5 $lane_data
}

# Time of day, north
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.0 [get_ports tod*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tod*]

# AHB-Lite, north
# hresetn is an ordinary input here, since AMBA releases it synchronously to hclk
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 8.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# ODU0 bus, east
set odu_outputs [get_ports odu_*]
set_output_delay {*}$core_outside -max 4.5 $odu_outputs
set_output_delay {*}$core_outside -min -0.3 $odu_outputs

# Block reset
# rst_n is asynchronous and reaches only reset synchronizers, so its assertion is bounded to one core period
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# The synchronizers release the reset on their own clocks, so the pin has no hold relation to any of them
set_false_path -hold -from [get_ports rst_n]

# Scan path
# Scan flops read SCD only while scan_en is high, which this mode holds low, so its checks belong to shift.sdc.
# Liberty gives them no condition on SCE, and chains that change clock would otherwise show as crossings here.
set_disable_timing -to SCD [get_lib_cells {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}]
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
# scan_out follows the last flop of its chain, whatever its clock, and means nothing outside shift,
# so it only gets the crossing bound
set_max_delay -ignore_clock_latency 10.0 -to [get_ports scan_out*]

# Clock crossings
# Every lane crosses to the core through Gray pointers and the clock monitor, and back through the lane reset.
# The AHB side and the core exchange settings and status by toggle handshakes.
set crossings {hclk core_clk core_clk hclk}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend crossings rx_clk_$lane core_clk core_clk rx_clk_$lane
}
foreach {launch capture} $crossings {
    # Asynchronous clocks: a crossing must settle within one core period, ahead of its synchronizer
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
