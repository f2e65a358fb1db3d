# A placed bank with one fault for each of five floorplan checks.
set block [ord::get_db_block]

# Register file turned on its side, its M4 pins now on a horizontal edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro $inst
    break
  }
}
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R90

# Standard cell inside the halo of another macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setLocation [expr {[$box xMin] + 100}] [expr {[$box yMax] + 270}]
    break
  }
}

# Port moved from the spine edge to the south edge
set bpin [lindex [[$block findBTerm wr_valid] getBPins] 0]
set pin [lindex [$bpin getBoxes] 0]
set layer [$pin getTechLayer]
set x [$pin xMin]
set width [$pin dx]
set height [$pin dy]
odb::dbBox_destroy $pin
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height

# Routing range of the top
set routing_layers M2-M7

# Die grown to a square below the spine edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 [expr {[$die yMax] - [$die dx]}] [$die xMax] [$die yMax]]
