# ============================================================================
# spares.tcl : spare cell clusters over the placed logic
# ============================================================================

source flow/stage.tcl
open_stage repair

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

# Master and count; the flops are the design's scan flop, clocked free on clk
set spare_content {
  INVx2_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    2
  BUFx4f_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AND2x2_ASAP7_75t_L   3
  OR2x2_ASAP7_75t_L    2
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  XOR2x2_ASAP7_75t_L   1
  XNOR2x2_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   2
}
set spare_flop     SDFHx1_ASAP7_75t_L
set spare_tie      TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set tie_fanout     24

# A cluster that reaches a pclk register gets a pair of pclk flops as well,
# for changes in the register block
set pclk_flops     2

# Lattice pitch: every point of the plane lies within spare_pitch
# (Manhattan) of a lattice point, and a cluster's cells stay within
# spare_spread of it. Clusters are placed to reach every logic cell
# within spare_reach, 4 um inside the 40 um goal, for the legalization
# that follows and the tree and hold buffers that later stages add.
set spare_reach    36.0
set spare_pitch    30.0
set spare_spread   4.0
set spare_rows     5

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  expr {![regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Repair buffers on wires across the macro block can lie over a macro until
# legalization moves them out, so such a cell is counted at the nearest
# point outside the macros and their halos, along one axis
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}] \
                            [expr {double([$box yMin]) / $dbu - $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

proc macro_at {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 x1 y0 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

proc outside_macros {point} {
  lassign $point x y
  if {[macro_at $x $y] eq ""} { return $point }
  set best $point
  set best_distance 1e9
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    set px $x
    set py $y
    while {[set box [macro_at $px $py]] ne ""} {
      lassign $box x0 x1 y0 y1
      if {$dx > 0} { set px [expr {$x1 + 0.01}] }
      if {$dx < 0} { set px [expr {$x0 - 0.01}] }
      if {$dy > 0} { set py [expr {$y1 + 0.01}] }
      if {$dy < 0} { set py [expr {$y0 - 0.01}] }
    }
    if {$px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set logic {}
set pclk_points {}
set moved 0
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} continue
  set point [outside_macros [centre $inst]]
  if {$point ne [centre $inst]} { incr moved }
  lappend logic $point
  if {[[$inst getMaster] isSequential] && [clock_port [$inst findITerm CLK]] eq "pclk"} {
    lappend pclk_points $point
  }
}
puts "logic cells over a macro, counted at its edge: $moved"
puts "logic cells: [llength $logic], pclk registers: [llength $pclk_points]"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Taps, macros, their halos and the spares themselves are in the way;
# logic cells are not, since legalization moves them aside
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] $row]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Obstacles are kept by row, as x intervals
foreach row $rows {
  set taken([lindex $row 2]) {}
}
proc block_box {x0 x1 y0 y1} {
  foreach row $::rows {
    lassign $row rx0 rx1 ry0 ry1
    if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
      lappend ::taken($ry0) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  block_box [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}

proc is_free {x0 x1 row_y} {
  foreach interval $::taken($row_y) {
    lassign $interval bx0 bx1
    if {$x0 < $bx1 && $x1 > $bx0} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Cluster placement
# ----------------------------------------------------------------------------

# Cells go row by row from the row nearest the point, each row filled from
# the point's x outward, left side first
proc place_cluster {index x y masters} {
  set ::cluster_cells($index) {}
  set point_x [expr {round($x * $::dbu)}]
  set point_y [expr {round($y * $::dbu)}]
  set near {}
  foreach row $::rows {
    lassign $row x0 x1 y0 y1
    if {$point_x < $x0 - 10 * $::dbu || $point_x > $x1 + 10 * $::dbu} continue
    set distance [expr {abs(($y0 + $y1) / 2 - $point_y)}]
    if {$distance > $::spare_pitch / 2 * $::dbu} continue
    lappend near [list $distance $row]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$::spare_rows - 1}]]
  set pending $masters
  foreach item $near {
    lassign [lindex $item 1] x0 x1 y0 y1 orient
    set origin [expr {$x0 + (($point_x - $x0) / $::site_width) * $::site_width}]
    foreach side {-1 1} {
      set cursor $origin
      set rest {}
      foreach master $pending {
        set width [$master getWidth]
        set placed 0
        for {set step 0} {$step < 40 && !$placed} {incr step} {
          set left [expr {$side < 0 ? $cursor - $width : $cursor}]
          if {$left < $x0 || $left + $width > $x1} break
          if {abs($left + $width / 2 - $point_x) > $::spare_spread * $::dbu} break
          if {[is_free $left [expr {$left + $width}] $y0]} {
            lappend ::cluster_cells($index) [list $master $left $y0 $orient]
            lappend ::taken($y0) [list $left [expr {$left + $width}]]
            set placed 1
            set cursor [expr {$side < 0 ? $left : $left + $width}]
          } else {
            set cursor [expr {$cursor + $side * $::site_width}]
          }
        }
        if {!$placed} { lappend rest $master }
      }
      set pending $rest
      if {![llength $pending]} { return 1 }
    }
  }
  # Sites taken by an incomplete cluster are given back
  foreach cell $::cluster_cells($index) {
    set row_y [lindex $cell 2]
    set ::taken($row_y) [lrange $::taken($row_y) 0 end-1]
  }
  set ::cluster_cells($index) {}
  return 0
}

proc cluster_masters {with_pclk} {
  set masters {}
  foreach {name count} $::spare_content {
    for {set i 0} {$i < $count} {incr i} { lappend masters [$::db findMaster $name] }
  }
  if {$with_pclk} {
    for {set i 0} {$i < $::pclk_flops} {incr i} { lappend masters [$::db findMaster $::spare_flop] }
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
  for {set i 0} {$i < ($inputs + $::tie_fanout - 1) / $::tie_fanout} {incr i} {
    lappend masters [$::db findMaster $::spare_tie]
  }
  lappend masters [$::db findMaster $::spare_tie_high]
  # Widest first, so that the flops sit nearest the point
  lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters
}

# Manhattan distance from a point to the farthest corner of a box
proc reach {x y box} {
  lassign $box x0 x1 y0 y1
  expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}
}

proc near_any {points x y limit} {
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $limit} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# Points (i, j) * pitch with i + j even: the diamonds of radius pitch
# around them tile the plane. A point whose diamond holds no logic cell is
# dropped, and one that finds no free sites moves along the lattice's
# half steps until it does.
set points {}
for {set i 0} {$core_x0 + $i * $spare_pitch <= $core_x1 + $spare_pitch} {incr i} {
  for {set j 0} {$core_y0 + $j * $spare_pitch <= $core_y1 + $spare_pitch} {incr j} {
    if {($i + $j) % 2} continue
    set x [expr {min($core_x0 + $i * $spare_pitch, $core_x1 - $spare_spread)}]
    set y [expr {min($core_y0 + $j * $spare_pitch, $core_y1 - 1.0)}]
    if {[near_any $logic $x $y $spare_pitch]} { lappend points [list $x $y] }
  }
}

set clusters {}
set offsets {{0 0} {0.25 0} {-0.25 0} {0 0.25} {0 -0.25} {0.5 0} {-0.5 0} {0 0.5} {0 -0.5}}
proc add_cluster {x y} {
  set index [llength $::clusters]
  set with_pclk [near_any $::pclk_points $x $y $::spare_reach]
  foreach offset $::offsets {
    lassign $offset dx dy
    set px [expr {$x + $dx * $::spare_pitch}]
    set py [expr {$y + $dy * $::spare_pitch}]
    if {$px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1} continue
    if {[place_cluster $index $px $py [cluster_masters $with_pclk]]} {
      set x0 1e9; set x1 -1e9; set y0 1e9; set y1 -1e9
      foreach cell $::cluster_cells($index) {
        lassign $cell master left bottom
        set x0 [expr {min($x0, ($left + [$master getWidth] / 2.0) / $::dbu)}]
        set x1 [expr {max($x1, ($left + [$master getWidth] / 2.0) / $::dbu)}]
        set y0 [expr {min($y0, ($bottom + [$master getHeight] / 2.0) / $::dbu)}]
        set y1 [expr {max($y1, ($bottom + [$master getHeight] / 2.0) / $::dbu)}]
      }
      lappend ::clusters [list $px $py [list $x0 $x1 $y0 $y1] $with_pclk]
      return 1
    }
  }
  return 0
}

foreach point $points {
  lassign $point x y
  if {![add_cluster $x $y]} { puts "spares: no free sites near ($x, $y)" }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# A logic cell out of reach of every complete cluster gets a cluster of its
# own at its place
proc out_of_reach {points clusters} {
  set out {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach cluster $clusters {
      if {[reach $x $y [lindex $cluster 2]] <= $::spare_reach} { set covered 1; break }
    }
    if {!$covered} { lappend out $point }
  }
  return $out
}

set out [out_of_reach $logic $clusters]
set tried {}
while {[llength $out]} {
  puts "spares: [llength $clusters] clusters, [llength $out] logic cells out of reach"

  # The point with the most others out of reach near it, among those not
  # yet tried
  set best ""
  set best_count -1
  foreach point [lrange $out 0 399] {
    if {[dict exists $tried $point]} continue
    lassign $point x y
    set n 0
    foreach other $out {
      lassign $other ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $spare_pitch} { incr n }
    }
    if {$n > $best_count} { set best_count $n; set best $point }
  }
  if {$best eq ""} { error "spares: [llength $out] logic cells out of reach, first at ([join [lindex $out 0] {, }])" }
  dict set tried $best 1
  lassign $best x y
  if {![add_cluster $x $y]} continue
  set out [out_of_reach $out [lrange $clusters end end]]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# A spare flop's clock pin joins the clock net of the nearest register of
# its clock, so that the tree stage puts it in that register's leaf group
set registers(clk)  {}
set registers(pclk) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set domain [clock_port $clock_pin]
  if {$domain ni {clk pclk}} continue
  lappend registers($domain) [list {*}[centre $inst] [$clock_pin getNet]]
}

proc nearest_clock_net {domain x y} {
  set best ""
  set best_distance 1e9
  foreach register $::registers($domain) {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $net }
  }
  return $best
}

proc short_name {master} {
  string tolower [regsub {_ASAP7_75t_L$} [$master getName] {}]
}

set count 0
set index 0
set untouched {}
foreach cluster $clusters {
  lassign $cluster x y box with_pclk
  set label [format c%02d $index]
  set used {}
  set inputs {}
  set ties {}
  set flops 0
  foreach cell $cluster_cells($index) {
    lassign $cell master left bottom orient
    set kind [short_name $master]
    set n [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    dict set used $kind [expr {$n + 1}]
    set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$n]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr count
    if {[$master getName] eq $spare_tie} { lappend ties $inst }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        # The first pair of flops is on clk, any further pair on pclk
        set domain [expr {$flops < 2 ? "clk" : "pclk"}]
        lassign [centre $inst] fx fy
        [$inst findITerm CLK] connect [nearest_clock_net $domain $fx $fy]
        incr flops
        continue
      }
      lappend inputs [$inst findITerm [$mterm getName]]
    }
    if {![$master isSequential]} { lappend untouched $inst }
  }

  # Inputs shared out over the tie cells
  set i 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${label}_tie_$i]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$i * $tie_fanout}] [expr {($i + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend untouched $net
    incr i
  }
  if {[llength $inputs] > [llength $ties] * $tie_fanout} { error "spares: $label has too few tie cells" }
  puts [format "spares: %s at (%.1f, %.1f), %d cells%s" $label $x $y \
    [llength $cluster_cells($index)] [expr {$with_pclk ? ", pclk flops" : ""}]]
  incr index
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach object $untouched { $object setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "spares: %d clusters, %d cells" [llength $clusters] $count]

save_stage spares
