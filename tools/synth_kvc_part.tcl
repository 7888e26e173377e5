# Partition synthesis (gatesyn)

set out $::env(PART_SYNTH_DIR)
file mkdir $out
set_thread_count $::env(PART_THREADS)

# Read the slow corner and the banks
read_liberty -dont_use $::env(PART_SYNTH_DONT_USE) {*}$::env(PART_SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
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

# Read the design; the grade's defines select its module
set defines [concat {*}[lmap name $::env(PART_RTL_DEFINES) { list -define $name }]]
read_rtl -top $::env(PART_TOP) {*}$defines {*}$::env(PART_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(PART_SDC)

# Build and report
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/$::env(PART_TOP).v
