# Clock trunks on M6 and M7
#
# The router's clock layer setting holds the nets that the tree builder made,
# but the nets behind the top's clock gates and some root nets still took up to
# 25 um of M4 and M5 in the spine. Every clock net above the last buffer level,
# the nets into the slices' clock pins among them, is kept to the trunk layers.

set block [ord::get_db_block]
set trunks {}
foreach port {clk ring_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        if {![$master isBlock] || [string match fake* [$master getName]]} {
          set leaf 1
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
    if {!$leaf} {
      lappend trunks [$net getName]
    }
  }
}
set_net_routing -layers M6-M7 [get_nets $trunks]
puts "clock_layers: [llength $trunks] trunk nets kept to M6 and M7"
