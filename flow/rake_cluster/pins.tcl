# ==============================================================================
# pins.tcl
# North-edge pin plan of the partition
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set left   [expr {double([$die xMin]) / $dbu}]
set right  [expr {double([$die xMax]) / $dbu}]
set middle [expr {($left + $right) / 2.0}]

# Samples enter over the west half. Sums and the load bus use the east half,
# above the channel east of the banks. The clock enters at the middle, with
# the reset and test controls just east of it.
set sample_pins  [get_ports {sample_in[*]}]
set clock_pins   [get_ports clk_bb]
set control_pins [get_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set bus_pins     [get_ports {load_valid load_addr[*] load_data[*] sum_slot0[*] sum_slot1[*]}]

set_io_pin_constraint -region top:[expr {$left + 20}]-[expr {$middle - 10}] -pin_names $sample_pins -group -order
set_io_pin_constraint -region top:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names $clock_pins
set_io_pin_constraint -region top:[expr {$middle + 10}]-[expr {$middle + 40}] -pin_names $control_pins -group -order
set_io_pin_constraint -region top:[expr {$middle + 50}]-[expr {$right - 20}] -pin_names $bus_pins -group -order
