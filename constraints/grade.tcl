# Timing grade: OCV, end-of-life aging, SRAM view derate and transition limits

# Pick the grade with sge_grade (or SGE_GRADE in the environment): eol or fresh
if {![info exists ::sge_grade]} {
  if {[info exists ::env(SGE_GRADE)]} {
    set ::sge_grade $::env(SGE_GRADE)
  } else {
    set ::sge_grade eol
  }
}
if {$::sge_grade ni {eol fresh}} {
  error "grade: sge_grade is '$::sge_grade', expected eol or fresh"
}

# Corner of the loaded libraries
# The kit names each standard-cell library after its process corner. A library
# without a corner tag is a macro view that exists at typical only. The views
# of our hardened blocks end in their corner (sge_slice_slow) and are written
# without derates, so they take the same derates as cells.
set grade_corners {}
set grade_typical_only {}
foreach grade_lib [get_libs *] {
  set grade_name [get_name $grade_lib]
  if {[regexp {^fake(ram|regfile)} $grade_name]} {
    lappend grade_typical_only $grade_name
    continue
  }
  if {[regexp {_(slow|typical|fast)$} $grade_name -> grade_role]} {
    set grade_tag [dict get {slow SS typical TT fast FF} $grade_role]
  } elseif {![regexp {^asap7sc7p5t_.*_(SS|TT|FF)_} $grade_name -> grade_tag]} {
    error "grade: library $grade_name is neither an ASAP7 cell corner, a block view nor a fakeram view"
  }
  if {$grade_tag ni $grade_corners} {
    lappend grade_corners $grade_tag
  }
}
if {![llength $grade_corners]} {
  error "grade: no ASAP7 standard-cell library is loaded"
}

# With several corners in one session the derates cannot differ by corner, so
# the slowest corner present sets them for all.
set grade_corner FF
if {"TT" in $grade_corners} {
  set grade_corner TT
}
if {"SS" in $grade_corners} {
  set grade_corner SS
}

# Factors
# Aging slows cells by 7% at the slow corner only. At end of life the clock
# paths are derated 3% further than data at every corner, because branches
# that stay gated through long idle periods age apart.
set grade_ocv 0.05
set grade_aging 1.0
set grade_clock_spread 1.0
if {$::sge_grade eq "eol"} {
  if {$grade_corner eq "SS"} {
    set grade_aging 1.07
  }
  set grade_clock_spread 1.03
}
set grade_data_late [expr {(1.0 + $grade_ocv) * $grade_aging}]
set grade_early [expr {1.0 - $grade_ocv}]
set grade_clock_late [expr {$grade_data_late * $grade_clock_spread}]
set grade_macro_late [expr {1.10 * $grade_aging}]
set grade_macro_early 0.90

# A factor that would loosen the plain 5% OCV is a script fault
if {$grade_data_late < 1.05 || $grade_clock_late < $grade_data_late || $grade_early > 0.95} {
  error "grade: factors would loosen the 5% OCV"
}

# Cell and net derates
set_timing_derate -late -data -cell_delay $grade_data_late
set_timing_derate -late -clock -cell_delay $grade_clock_late
set_timing_derate -early -cell_delay $grade_early
set_timing_derate -late -net_delay [expr {1.0 + $grade_ocv}]
set_timing_derate -early -net_delay $grade_early

# SRAM macros have a typical view only, so they get 10% on top of the aging
foreach grade_name $grade_typical_only {
  set grade_cells [get_lib_cells $grade_name/*]
  set_timing_derate -late -cell_delay $grade_macro_late $grade_cells
  set_timing_derate -early -cell_delay $grade_macro_early $grade_cells
}

# Transition limits in ps
# The kit allows 320 ps on cells and 227 ps on the fakeram pins, so these only tighten.
# The clock-path limit is also left in a global for the layout's own reading
# of clock pins, since the timer's limit check reads only the design-wide one.
set ::grade_clock_transition 60
set_max_transition 100 [current_design]
set_max_transition -clock_path $::grade_clock_transition [all_clocks]

puts [format "grade: %s at %s, data late %.4f, clock late %.4f, early %.2f, macros %.4f/%.2f" \
  $::sge_grade $grade_corner $grade_data_late $grade_clock_late $grade_early $grade_macro_late $grade_macro_early]
