# The flow's synthesis run again, with its inner stages kept as hints
#   gatesyn tools/equiv/synth_stages.tcl STAGES_DIR SYNTH_ARGUMENTS..

set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_as_flow
proc synthesize {args} {
  synthesize_as_flow {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] .. synth.tcl]
