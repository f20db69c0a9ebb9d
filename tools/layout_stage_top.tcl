# Top layout stage

# Let the slices' tied scan enables pass
# Case analysis holds scan_en at every slice, and each slice view is written with scan_en held the same
# way, so laypnr's note that a view's tied pins may act unseen (STA-3793) does not stop the stage.
check_run -allow STA-3793:scan_en

# Let each slice's wake and steered valids switch together
# The steering registers raise wake for a slice in the cycle in which they present its valids, as the slice
# expects, so laypnr's note that a view cannot know that two of its pins switch together (STA-3792) does not
# stop the stage.
check_run -allow STA-3792:wake
# Let the timing views leave out the crossings' exceptions
# The top's exceptions with -to are the bounds between mclk and rclk and the skipped hold between them,
# all inside the block. A view without them times those paths tighter, never looser, so laypnr's note that
# write_timing_model leaves them out (LPN-0006) does not stop the views' sessions.
check_run -allow LPN-0006
source $::env(TOP_STAGE_SCRIPT)
