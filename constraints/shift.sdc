# ----------------------------------------------------------------------------
# shift.sdc
# Scan mode constraints of topi_ovl
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester runs clk_video at 25 MHz for shift and capture alike
create_clock -name clk_video -period 40.0  [get_ports clk_video]
create_clock -name clk_ring  -period 40.0  [get_ports clk_ring]
create_clock -name tck       -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode on: the clock mux gives the ring registers clk_video, so clk_ring
# stops at the mux, and the reset ports drive the registers directly. scan_en
# stays free, so both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set video [at_mean_arrival clk_video]
set tap   [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# clk_video interfaces
# ----------------------------------------------------------------------------

# The tester drives and strobes every data port 16 ns (40%) outside each edge
set tester_inputs [get_ports {scan_en scan_in[*]
                              s_prev_tdata[*] s_prev_tvalid s_prev_tlast s_prev_tuser
                              s_next_tdata[*] s_next_tvalid s_next_tlast s_next_tuser
                              s_bg_tdata[*] s_bg_tvalid s_bg_tlast s_bg_tuser
                              m_out_tready ring_in_data[*] ring_in_valid}]
set tester_outputs [get_ports {scan_out[*] s_prev_tready s_next_tready s_bg_tready
                               m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser
                               ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$video -max 16.0 $tester_inputs
set_input_delay  {*}$video -min 0.0  $tester_inputs
set_output_delay {*}$video -max 16.0 $tester_outputs
set_output_delay {*}$video -min 0.0  $tester_outputs

# ----------------------------------------------------------------------------
# tck interfaces
# ----------------------------------------------------------------------------

# tdo leaves on the falling edge of tck, so 40 ns outside leaves 10 ns inside
set_input_delay  {*}$tap -max 40.0 [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$tap -max 40.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0.0  [get_ports {tdo tdo_en}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The tester holds the resets still through shift and capture, and in test
# mode they reach the registers' reset pins directly. Each is bounded to one
# shift period without clock latency and has no hold check.
set resets [get_ports {rst_video_n rst_ring_n trst_n}]
set_max_delay 40.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Only the BIST start and result still cross, between tck and clk_video.
# Requests and acknowledges pass two-stage synchronizers and the data they
# qualify stays still until taken, so each crossing is bounded to one shift
# period without clock latency and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck]       -to [get_clocks clk_video]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_video] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck]       -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks tck]
