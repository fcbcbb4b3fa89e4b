# Scan flops for the top's own registers: every DFFHQN becomes the SDFH of
# the same drive, with SE on scan_en and SI left open until the stitch.
# Synchronizer first stages (register meta of sge_sync) stay plain flops, so
# that no chain can hold or end on one.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 111 "no scan_en net"
}

set swapped 0
set kept 0
set synchronizer {(^|[./])meta(\[[0-9]+\])?($|[$/])}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$} $master_name -> drive flavour]} {
    continue
  }
  if {[regexp $synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 112 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orientation
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![regexp $synchronizer [$inst getName]]} {
    utl::error FLW 113 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"

# Exceptions that named the replaced flops went with them, so the constraints
# are read again to bind them to the scan flops
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
