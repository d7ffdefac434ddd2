# ============================================================================
# scan_units.tcl : synchronizer stages that a scan chain keeps together
# ============================================================================

# A synchronizer's stages stay together, first stage ahead of the next, so
# that every stage but the last feeds only its successor and no chain ends
# on a first stage. Sourced by the stitch at global placement and by the
# order on the built tree.
proc unit_members {name} {
  if {[regexp {^(.*)\.first(.*)\$_DFF_P_$} $name -> path index]} {
    return [list $name "$path.out$index\$_DFF_P_"]
  }
  if {[regexp {^(.*reset_sync)\.stage(\\?)\[0(\\?)\]\$_DFF_P_$} $name -> path open close]} {
    return [list $name "$path.stage$open\[1$close\]\$_DFF_P_" "$path.stage$open\[2$close\]\$_DFF_P_"]
  }
  return [list $name]
}
