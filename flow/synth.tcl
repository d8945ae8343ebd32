source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {[env_var_equals SYNTH_KEEP_REGISTERS 1]} {
  # The coarse steps of synth are written out so that every RTL register keeps one
  # register of its own, which the RTL comparison of sign-off pairs by name. The FSM
  # pass, memory widening and read-port flop merging are left out, and every flip-flop
  # is kept so that opt merges none.
  synth -flatten -run :coarse {*}$synth_args
  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff
  opt -nodffe -nosdff
  opt
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt
  memory -nomap -nowiden -nordff
  opt_clean
} else {
  synth -flatten -run :fine {*}$synth_args
}

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Every register group that keeps an enable after synthesis gets its own gate. The gate's
# test enable is tied low here and moved onto scan_en by the scan insertion step.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# REGISTERS
# DFFHQx4 is on the dont-use list, so every flop maps to DFFHQN, which has a scan twin.
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC MAPPING
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
