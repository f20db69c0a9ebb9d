# Layout stage

# End the run on the checks that suit the stage
check_run $::env(LAYOUT_CHECKS)
source [file join [file dirname [info script]] layout_commands.tcl]
source $::env(LAYOUT_SCRIPT)
