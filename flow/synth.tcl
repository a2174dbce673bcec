# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of topi_ovl with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Cells take the name of the register they drive, so that later steps can
# find synchronizers. Yosys's rename is imported as renames, beside Tcl's own.
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every group of at least CLOCK_GATE_MIN_FLOPS registers that shares a load
# enable gets a sg13g2_slgcp_1, so rarely loaded registers stop toggling. Its
# test enable goes to scan_en, which keeps every gate open while a chain shifts.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
