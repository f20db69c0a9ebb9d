# Metal rule check of a routed layout by the router's checker
#
# Reads a hand-off DEF with the technology, cell and block LEFs, and runs the
# router's own design-rule checker over the whole die. It prints one line
# that the make target reads:
#   ROUTE CHECK <count> violations in <layout>
# Any error before that line ends the run without it, which the make target
# counts as a failure.

set layout $::env(ROUTE_CHECK_DEF)
foreach lef $::env(ROUTE_CHECK_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  error "route check: $layout has no gcell grid"
}

# Check every layer over the whole die
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  -output_file $::env(ROUTE_CHECK_REPORT) -marker_name route_check
set category [$block findMarkerCategory route_check]
if {$category eq "NULL"} {
  error "route check: the checker left no marker category"
}
puts "ROUTE CHECK [$category getMarkerCount] violations in $layout"
