# The router's own checker on the spliced database, over the whole block
# Run on the start too, whose markers the route's are measured against.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]

# A gcell grid of 2 um for the checker's tiles, from the die's corner or
# moved by CHECK_GRID_OFFSET um. The checker gives markers along its tiles'
# edges, which move with the grid, so the route is checked with two grids
# (flow/eco_route.py, new_markers).
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {2 * [$block getDbUnitsPerMicron]}]
set offset [expr {round($::env(CHECK_GRID_OFFSET) * [$block getDbUnitsPerMicron])}]
$grid resetGrid
$grid addGridPatternX [expr {[$die xMin] + $offset}] [expr {([$die dx] - $offset) / $step}] $step
$grid addGridPatternY [expr {[$die yMin] + $offset}] [expr {([$die dy] - $offset) / $step}] $step

drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(CHECK_REPORT) \
  -marker_name eco
utl::info FLOW 83 "[[$block findMarkerCategory eco] getMarkerCount] markers of the router's checker, see $::env(CHECK_REPORT)"
