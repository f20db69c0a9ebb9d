# Layout stage at two corners

# Let the macro views load at both corners
# The memory macros have one typical view, read once for each corner, so
# laypnr's note that a library of that name was read before (STA-1140) does
# not stop the stage.
check_run -allow {STA-1140:fakeram STA-1140:fakeregfile}

# Let the fast XOR cells pass
# The kit's fast RVT XOR and XNOR cells carry one more A to Y arc, with no
# condition, beside the conditional arcs that both corners share. laypnr
# passes that arc by (STA-1122); the shared arcs still time the pin.
check_run -allow {STA-1122:SIMPLE_RVT_FF_nldm_250407/XOR STA-1122:SIMPLE_RVT_FF_nldm_250407/XNOR}
# Let checks without a corner take the slow one
# The end-of-run checks name no corner; with two loaded, laypnr notes that
# they take the first (STA-1556), which is the slow corner. Stage scripts
# name the corner of each report.
check_run -allow {STA-1556}
# Let the router start without density rules
# The technology LEF states metal density limits, which no step of laypnr
# holds (DRT-9890). The flow adds no density fill, and the kit's density
# rules are checked only after fill.
check_run -allow {DRT-9890}

# Let the antenna check run on a kit without antenna rules
# ASAP7's technology LEF has none, so check_antennas can find nothing
# (ANT-9700); the stage scripts say so in their reports.
check_run -allow {ANT-9700}
source $::env(CORNER_STAGE_SCRIPT)
