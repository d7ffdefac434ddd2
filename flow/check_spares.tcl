# ============================================================================
# check_spares.tcl : spare cells kept from placement to the final layout
# ============================================================================

source flow/stage.tcl

set last  final
if {[info exists ::env(UCF_SPARES_LAST)]} { set last $::env(UCF_SPARES_LAST) }

set stages {spares detail_place cts_registers cts_tree cts global_route detail_route
            eco_clock eco_shift eco_repair eco eco_slew final}
set index [lsearch -exact $stages $last]
if {$index < 0} { error "check spares: no stage $last" }
set stages [lrange $stages 0 $index]

set spare_reach 40.0
# Cells of a complete cluster, as flow/spares.tcl places them
set content {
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
  TIEHIx1_ASAP7_75t_L  1
}

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Spares of each stage
# ----------------------------------------------------------------------------

# Name, master, location, orientation and status of every spare
proc read_spares {block} {
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins $pin [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set spares $name [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $spares
}

proc by_master {spares} {
  set counts {}
  dict for {name item} $spares { dict incr counts [lindex $item 0] }
  return $counts
}

proc compare {stage spares} {
  set base_counts [by_master $::base]
  set counts [by_master $spares]
  foreach master [lsort -unique [concat [dict keys $base_counts] [dict keys $counts]]] {
    set before [expr {[dict exists $base_counts $master] ? [dict get $base_counts $master] : 0}]
    set after  [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$before != $after} { fail "$stage: $after spares of $master, $before at placement" }
  }
  set changed 0
  dict for {name item} $::base {
    if {![dict exists $spares $name]} {
      fail "$stage: $name is removed"
    } elseif {[dict get $spares $name] ne $item} {
      fail "$stage: $name is [dict get $spares $name], [join $item] at placement"
    }
  }
  dict for {name item} $spares {
    if {![dict exists $::base $name]} { fail "$stage: $name is not a spare of placement" }
  }
  puts [format "%-14s %5d spares, %d masters" $stage [dict size $spares] [dict size $counts]]
}

set db [odb::dbDatabase_create]
odb::read_db $db $build/spares.odb
set base [read_spares [[$db getChip] getBlock]]
odb::dbDatabase_destroy $db
if {![dict size $base]} { error "check spares: spares.odb holds no spare" }

foreach stage [lrange $stages 1 end-1] {
  if {![file exists $build/$stage.odb]} { error "check spares: $build/$stage.odb is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  compare $stage [read_spares [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
}

# The last stage is read as the design, for the connection and reach checks
read_db $build/$last.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(UCF_CHECK_CASE)]} { source $::env(UCF_CHECK_CASE) }
compare $last [read_spares $block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Inputs on the cluster's tie nets, outputs open, flop clocks on a clock
# net of clk or pclk, and no spare on a scan chain
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(c\d+)_} $name -> cluster]} continue
  set master [$inst getMaster]
  dict lappend clusters $cluster $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} { fail "$name/[$mterm getName] has no supply" }
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match TIELO* [$master getName]]} {
        if {$net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} {
          fail "$name/$pin is not on a tie net of $cluster"
        }
      } elseif {$net ne "NULL"} {
        fail "$name/$pin drives [$net getName]"
      }
    } elseif {$pin eq "CLK"} {
      # The first two flops of a cluster are on clk, the others on pclk
      regexp {_(\d+)$} $name -> number
      set domain [expr {$number < 2 ? "clk" : "pclk"}]
      if {[clock_port $iterm] ne $domain} {
        fail "$name/CLK is not on the tree of $domain"
      }
    } elseif {$net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} {
      fail "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of $cluster"
    }
  }
  if {![string match SDFH* [$master getName]] && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
}

# ----------------------------------------------------------------------------
# Content and reach
# ----------------------------------------------------------------------------

# A cluster is complete when it holds a cell of every kind; each logic
# cell must lie within spare_reach (Manhattan) of every cell of one
# complete cluster
set boxes {}
dict for {cluster insts} $clusters {
  set counts {}
  foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
  set missing {}
  foreach {master count} $content {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found < $count} { lappend missing "$master ($found of $count)" }
  }
  if {[llength $missing]} {
    fail "$cluster lacks [join $missing {, }]"
    continue
  }
  set x0 1e9; set x1 -1e9; set y0 1e9; set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  lappend boxes [list $x0 $x1 $y0 $y1]
}

set logic 0
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach cluster $boxes {
    lassign $cluster cx0 cx1 cy0 cy1
    set reach [expr {max(abs($x - $cx0), abs($x - $cx1)) + max(abs($y - $cy0), abs($y - $cy1))}]
    if {$reach < $nearest} { set nearest $reach }
  }
  if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
  if {$nearest > $spare_reach} {
    incr far
    if {$far <= 10} { fail [format "%s is %.1f um from the nearest complete cluster" [$inst getName] $nearest] }
  }
}
if {!$logic} { fail "$last holds no logic cell" }
if {$far > 10} { fail "[expr {$far - 10}] more logic cells out of reach" }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $cell}]
  if {[string match spare_* [$inst getName]]} { set area [expr {$area + $cell}] }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
  [dict size $clusters] [dict size $base] $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts [format "reach: %d logic cells, farthest %.1f um from a complete cluster (%s), limit %.0f um" \
  $logic $worst $worst_cell $spare_reach]

if {$failures} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
