# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map register arrays element by element
# Synthesis's own memory pass would fold each array into one wide word and move the registers
# behind its reads into the read ports, which leaves flip-flops that sign-off can't pair with the RTL.
procs
memory -nowiden -nordff
setattr -set register_array 1 {c:$memory*} {t:$dff} %i

# Map for the primary threshold only, so that repair alone spends LVT and SLVT cells.
set dont_use_args $lib_dont_use_args
foreach vt {L SL} {
  lappend dont_use_args -dont_use *_ASAP7_75t_$vt
}
set abc_args [list -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]

# Keep every unit as its own module
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what the netlist can't hold
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Keep the enables of the registers named in CLOCK_GATE_UNGATED in the data path
# Each entry is a module or a module/cell pattern. clockgate skips every module that is only partly
# selected, so the named registers lose their enables here instead.
if {[info exists ::env(CLOCK_GATE_UNGATED)]} {
  foreach pattern $::env(CLOCK_GATE_UNGATED) {
    select -assert-any $pattern
    dffunmap -ce-only $pattern
  }
}

# Put the enable ahead of the reset in array elements
# clockgate skips a flip-flop whose synchronous reset overrides its enable, since the reset must
# act while the clock is gated off, and the element-wise arrays come out in that form. Folding the
# reset into the enable lets the elements keep the gates that the wide words had.
dfflegalize -cell {$_SDFFCE_????_} 01 a:register_array {t:$_SDFFE_*} %i
opt_merge
opt_clean

# Gate clocks of enabled registers
# The test enable is tied low here and joined to scan_en when scan is inserted after the floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
setattr -unset register_array

# Map flip-flops and logic
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

# Count cells by unit and list synchroniser first stages
exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/scripts/netlist_units.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v --top $::env(DESIGN_NAME) \
  --units $::env(UNIT_REPORT) --sync $::env(SYNC_STAGES) >@ stdout
