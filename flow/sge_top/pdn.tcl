# Supply grid of the top: M1/M2 rails in the spine, M7 straps over the whole
# core dropping onto the slices' M6 supply pins, and an M8/M9 mesh whose M9
# straps run under the bump pads

source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps in VDD/VSS pairs, one pair over each slice's centre line
# Sign-off's drop analysis takes a slice's current at the middle of each of
# its M6 supply pins, so a pair sits there, VDD just west and VSS just east of
# the centre, and the rest follow at a twelfth of the slice pitch.
set slice_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_slice"} {
    set box [$inst getBBox]
    lappend slice_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
}
set slice_centres [lsort -real -unique $slice_centres]
set m7_width 0.544
set m7_half_gap 0.31
set m7_pitch [expr {([lindex $slice_centres end] - [lindex $slice_centres 0]) / (12.0 * ([llength $slice_centres] - 1))}]
set m7_offset [expr {fmod([lindex $slice_centres 0] - $m7_half_gap - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $m7_half_gap - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER

# M8 straps as dense as the layer's wide-metal spacing allows
# The slices' current reaches the bump columns sideways on M8 alone.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 1.0

# M9 straps under the bump columns. The VDD columns sit at 25 um plus
# multiples of 50 um and the VSS columns 25 um further on, so one stripe
# command per offset gives one VDD and one VSS strap under each pad pair. The
# grid would start each pair with VSS, hence -starts_with.
set first_vdd_column [lindex [lindex [bump_centres VDD $die_width $die_height] 0] 0]
foreach strap_offset $::bump_strap_offsets {
  set offset [expr {$first_vdd_column + $strap_offset - $core_x}]
  add_pdn_stripe -grid core -layer M9 -width $::bump_strap_width -starts_with POWER \
    -spacing [expr {$::bump_pitch / 2.0 - $::bump_strap_width}] -pitch $::bump_pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 cuts need the same pitch as the slices' M6-to-M7 arrays.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default cut arrays between M8 and M9 break the deck's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice supply pins
# The M7 straps of the core grid cross each slice's M6 supply straps. The
# default V6 arrays stand 34 nm apart where the deck asks for 45 nm, hence the
# cut pitch.
define_pdn_grid -macro -cells sge_slice -name slice -voltage_domains CORE -halo {0.4 2 0.4 2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
