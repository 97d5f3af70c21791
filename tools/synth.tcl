# BOLAN-SCHED synthesis

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [need DESIGN_NAME]
set out [need SYNTH_DIR]
set platform [need PLATFORM_DIR]
set sdc [need SDC_FILE]
set rtl [need SYNTH_RTL]
set lib_dir $platform/lib/NLDM

set_thread_count [need NUM_CORES]

# Liberty at SS, the memory last
set libs {}
foreach vt [need SYNTH_VT] {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
lappend libs $lib_dir/fakeram_32x46.lib
puts "synth: [llength $libs] Liberty files"
read_liberty {*}$libs
set_dont_use [need DONT_USE_CELLS]

# Wire estimate from the trimmed stack
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [need SYNTH_VT] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef

# Registers as written, so that every flop has a scan twin and the sign-off check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$rtl
link_design $top

# Instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort [need SYNTH_EFFORT]

report_results
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v

puts "synth: wrote $out/$top.v"
