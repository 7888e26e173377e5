# Top synthesis (gatesyn)

set out $::env(TOP_SYNTH_DIR)
file mkdir $out
set_thread_count $::env(TOP_THREADS)

# Read the slow corner, the SRAMs and the partition's timing view
read_liberty -dont_use $::env(TOP_SYNTH_DONT_USE) {*}$::env(TOP_SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Keep every register of the source under its own name and polarity, so that sign-off's
# register check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Tie cells and port buffers as the flow expects
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Read the design with the partition as a black box. A grade other than the released one gives
# its top, its partition and the defines that select them.
set top [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "kvc_top"}]
set partition [expr {[info exists ::env(TOP_PARTITION)] ? $::env(TOP_PARTITION) : "kvc_part"}]
set defines {}
if {[info exists ::env(TOP_RTL_DEFINES)]} {
  set defines [concat {*}[lmap name $::env(TOP_RTL_DEFINES) { list -define $name }]]
}
read_rtl -top $top -blackbox $partition {*}$defines {*}$::env(TOP_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# Build and report
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $::env(TOP_NETLIST)
