source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

if { [env_var_exists_and_non_empty SYNTH_KEEP_MODULES] } {
  foreach module $::env(SYNTH_KEEP_MODULES) {
    select -module $module
    setattr -mod -set keep_hierarchy 1
    select -clear
  }
}

if { [env_var_exists_and_non_empty SYNTH_HIER_SEPARATOR] } {
  scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
}

# register arrays
# Arrays become flip-flops before synth, so that every word and register keeps
# its RTL name for the rtl proof. synth's memory_share would join neighbouring
# words into wider ones (cell_col[0:7] became two 128-bit words), and
# memory_dff would copy read pointers into unnamed address registers.
yosys proc
memory -nomap -nowiden -nordff
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# coarse synthesis
if { !$::env(SYNTH_HIERARCHICAL) } {
  synth -flatten -run :fine {*}$synth_args
} else {
  synth -run :fine
  if { [env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE] } {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
}

# fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# registers keep their RTL names, for the equivalence proofs
yosys rename -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gates
# Every group of registers that shares a load enable gets one gate in place of
# its enable muxes. The gate's test enable is tied low here and moved to
# scan_en by the scan insertion.
set clock_gate [env_var_or_empty SYNTH_CLOCK_GATE]
if { $clock_gate ne "" } {
  set clock_gate_args [list -pos {*}[lrange $clock_gate 0 1]]
  if { [llength $clock_gate] > 2 } {
    lappend clock_gate_args -tie_lo [lindex $clock_gate 2]
  }
  if { [env_var_exists_and_non_empty SYNTH_CLOCK_GATE_MIN_FLOPS] } {
    lappend clock_gate_args -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
  }
  log_cmd clockgate {*}$clock_gate_args
  tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $clock_gate 0]
}

# flip-flops
if { [env_var_exists_and_non_empty DFF_LIB_FILE] } {
  dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
} else {
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
}
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
