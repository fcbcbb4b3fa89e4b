# Synthesis of one level
#   gatesyn tools/synth.tcl -top T -netlist OUT.v -sdc C.sdc [-blackbox M].. [-lib L].. [-lef F]..
#                           [-libdir DIR].. [-vt "LVT RVT"] [-threads N] [-reports DIR] FILES..

set top ""
set netlist ""
set sdc ""
set blackboxes {}
set extra_libs {}
set extra_lefs {}
set vts {LVT RVT}
set threads 4
set reports ""
set files {}
set libdirs {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top      { set top [lindex $argv [incr i]] }
    -netlist  { set netlist [lindex $argv [incr i]] }
    -sdc      { set sdc [lindex $argv [incr i]] }
    -blackbox { lappend blackboxes [lindex $argv [incr i]] }
    -lib      { lappend extra_libs [lindex $argv [incr i]] }
    -lef      { lappend extra_lefs [lindex $argv [incr i]] }
    -libdir   { lappend libdirs [lindex $argv [incr i]] }
    -vt       { set vts [lindex $argv [incr i]] }
    -threads  { set threads [lindex $argv [incr i]] }
    -reports  { set reports [lindex $argv [incr i]] }
    default   { lappend files $word }
  }
}
if {$top eq "" || $netlist eq "" || $sdc eq "" || ![llength $files]} {
  error "synth.tcl: -top, -netlist, -sdc and at least one source file are needed"
}
if {$reports eq ""} {
  set reports [file dirname $netlist]
}
set_thread_count $threads

# Libraries: slow corner, standard cells first, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] 0]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}
foreach lib $extra_libs {
  read_liberty $lib
}
foreach lef $extra_lefs {
  read_lef $lef
}

# Cells barred
# DFFHQx4 has no scan twin. FAx1 is barred because its ripple carries, with the
# buffers that layout puts between them, missed the owner's product stage by
# 70 ps at end of life. The rest follow the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* FAx1*}

# Registers stay as written, one cell for each RTL bit
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# Modules that the files do not hold are taken from the library folders, one
# module a file, by file name.
foreach box $blackboxes {
  read_rtl -blackbox $box
}
foreach dir $libdirs {
  read_rtl -library_dir $dir
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium

file mkdir $reports
write_netlist $netlist
report_results > $reports/${top}_results.txt
report_cell_usage > $reports/${top}_cells.txt
report_checks -path_count 20 > $reports/${top}_paths.txt
report_estimate > $reports/${top}_estimate.txt
report_results
