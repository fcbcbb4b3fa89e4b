# Scan stitch by location after the first global placement
#
# The core is cut into eight vertical stripes with equal numbers of scan flops,
# one chain each. A chain starts at the south edge, runs north through the left
# half of its stripe and back south through the right half, so that both of its
# pins sit on the south edge. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops for $chain_count chains"
}

# Net on a port, made if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Net on an instance output, made if the output is unconnected
proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $term connect $net
  }
  return $net
}

# Remove the tie, buffers and inverters that drove a net nothing reads now
proc remove_dead_cone {net} {
  while {$net ne "NULL" && $net ne "" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} {
      return
    }
    set input ""
    if {![string match TIE* $master]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # scan_in to the first SI, each QN to the next SI
  set net [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
  }

  # The port was tied low until now, through a tie cell and buffers. That cone
  # goes once the port leaves it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_dead_cone $old
  puts "scan_stitch: chain $chain holds [llength $order] flops"
}
