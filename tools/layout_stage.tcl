# Layout stage

# End the run on the checks that suit the stage
check_run $::env(LAYOUT_CHECKS)
source $::env(LAYOUT_SCRIPT)
