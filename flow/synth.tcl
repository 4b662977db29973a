source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Every register group that shares a clock and an enable gets its own gate. The
# gates written in the RTL already take test_mode on their test enable, and the
# inferred ones are given it here.
set written_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK
opt_clean
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  if {$gate ni $written_gates} {
    connect -port [string range $gate [expr {[string first / $gate] + 1}] end] SCE test_mode
  }
}
yosys cd ..

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC's area script also maps for delay, and on this kit it gives faster logic
# than the speed script.
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# SCAN FLOPS
# Every flop becomes its scan twin, with its scan enable on scan_en, so that the
# constraints read after synthesis name the cells that the layout keeps. The
# chains are stitched after global placement.
foreach {flop scan_flop} {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
} {
  chtype -map $flop $scan_flop
}
yosys cd $::env(DESIGN_NAME)
foreach flop [tee -q -s result.string select -list t:sg13g2_sdf*] {
  connect -port [string range $flop [expr {[string first / $flop] + 1}] end] SCE scan_en
}
yosys cd ..

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
