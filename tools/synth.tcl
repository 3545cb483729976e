# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl, settings from the environment (tools/tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the slow standard cells first, since the first file sets the units, then the macros' slow views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells left to later steps or never mapped: the plain clock gate, scan and delay cells, tri-states, antenna diodes
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn*
              sg13g2_einvn* sg13g2_antennanp}

# Registers keep their names and stay one to one with the RTL, for the equivalence and register checks
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
stat > $out/stat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
