# ============================================================================
# floorplan_damage.tcl : placed design damaged for the floorplan check
# ============================================================================

# Macro turned to R90
set macro [$block findInst {u_data_array.g_way\[0\].g_chunk\[0\].u_data.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90

# Line pin moved from the south edge to the north
set pin [lindex [[$block findBTerm {ln_uops[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 200}] 100048 [$die yMax]

# One chain cut at a scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Tap cell off its supply
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Signals allowed onto M8
set max_routing_layer M8
