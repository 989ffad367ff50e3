# Top level constraints, functional mode

# Core clock
set clk_period 1017.25
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register clock, half the core rate
# The clock controller launches clk_reg on every other clk_core edge, so the
# two clocks are one synchronous family and every path between them is timed.
create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 2 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Pin offset between the two clocks
# The clock controller may put a clk_reg edge up to 20 ps either side of its
# clk_core edge at the pins. The offset is budgeted on top of the clocks' own
# uncertainty on the crossings in both directions, and an inter-clock value
# replaces the clock's own there, so it carries the sum.
set pin_offset 20
foreach {launch capture} {clk_reg clk_core clk_core clk_reg} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $pin_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $pin_offset}]
}

# Test controls
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves
# scan_en free, so that shift paths through the scan flops get hold repair
# too. It holds test_mode low, because the reset bypass that test_mode opens
# joins the reset pins to every register and to the AXI ready outputs, and
# those paths exist only in mode shift, which runs at 100 MHz. Left free, they
# took the whole bounded setup repair after the clock tree.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# PDU input, north edge
set pdcp_inputs [get_ports {pdcp_valid pdcp_data[*] pdcp_first pdcp_last pdcp_bytes[*] pdcp_lcid[*]}]
set pdcp_outputs [get_ports {pdcp_ready pdcp_room[*]}]
set_input_delay {*}$core_outside -max 410 $pdcp_inputs
set_input_delay {*}$core_outside -min 0 $pdcp_inputs
set_output_delay {*}$core_outside -max 410 $pdcp_outputs
set_output_delay {*}$core_outside -min 0 $pdcp_outputs

# NR grants and transport blocks, south edge
set nr_inputs [get_ports {nr_grant_valid nr_grant_data[*] nr_tb_ready}]
set nr_outputs [get_ports {nr_grant_ready nr_tb_valid nr_tb_data[*] nr_tb_last nr_tb_harq[*] nr_tb_slot[*]}]
set_input_delay {*}$core_outside -max 460 $nr_inputs
set_input_delay {*}$core_outside -min 0 $nr_inputs
set_output_delay {*}$core_outside -max 410 $nr_outputs
set_output_delay {*}$core_outside -min 0 $nr_outputs

# LTE grants and transport blocks, west edge
set lte_inputs [get_ports {lte_grant_valid lte_grant_data[*] lte_tb_ready}]
set lte_outputs [get_ports {lte_grant_ready lte_tb_valid lte_tb_data[*] lte_tb_last lte_tb_harq[*] lte_tb_slot[*]}]
set_input_delay {*}$core_outside -max 460 $lte_inputs
set_input_delay {*}$core_outside -min 0 $lte_inputs
set_output_delay {*}$core_outside -max 510 $lte_outputs
set_output_delay {*}$core_outside -min 0 $lte_outputs

# AXI4-Lite register port, north edge, on clk_reg
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$reg_outside -max 1020 $axi_inputs
set_input_delay {*}$reg_outside -min 0 $axi_inputs
set_output_delay {*}$reg_outside -max 1020 $axi_outputs
set_output_delay {*}$reg_outside -min 0 $axi_outputs

# Scan ports, east edge
# They carry no data in this mode. A tenth of the period outside leaves the
# chain links from the east edge most of a cycle to cross the die.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 100 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 100 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Asynchronous resets, north edge
# Either pin may fall at any time, and only the two-stage synchronizer of its
# domain samples it. Each pin gets its domain's clock only as the origin of a
# bound of one core period, without clock latency, so that its path stays
# short and visible.
set reset_ports [get_ports {rst_core_n rst_reg_n}]

# Give the reset pins their clocks without a reference pin
# After the tree, a reference pin puts the registers' mean latency into the
# input delay, which -ignore_clock_latency leaves in, and the bound then
# failed by 376.6 ps on the tree of 5042012.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports

# The synchronizer's first stage settles any hold miss on the reset pin, so
# the pin has no hold check.
set_false_path -hold -from $reset_ports
