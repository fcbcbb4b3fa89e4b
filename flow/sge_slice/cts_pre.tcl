# Before the tree: SRAM clock pins leave the clock net
#
# The tree builder would put the seven SRAMs on a macro tree of their own,
# clocked well ahead of the registers, and hold repair would then pay for the
# gap with buffers on every SRAM input. Their clock pins are taken off here and
# joined to the register tree after it is built.

set block [ord::get_db_block]
set ::slice_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::slice_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::slice_macro_clock_pins] != 12} {
  error "cts_pre: expected 12 SRAM clock pins, found [llength $::slice_macro_clock_pins]"
}
puts "cts_pre: [llength $::slice_macro_clock_pins] SRAM clock pins taken off the clock net"
