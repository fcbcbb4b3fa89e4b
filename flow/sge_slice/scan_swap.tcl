# Scan flop swap after the floorplan
#
# The platform has no scan insertion that works on ASAP7, so each DFFHQNxN is
# replaced by SDFHxN of the same drive and threshold, with SE on scan_en. The
# chains are stitched after the first global placement. The first stage of
# every synchronizer (register meta of sge_sync) stays a plain flop, so that no
# chain can end on it.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])meta(\[[0-9]+\])?($|[$/])} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
