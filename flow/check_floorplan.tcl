# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/stage.tcl

read_db $::env(UCF_CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A case file damages the design or the settings in memory, to show that
# the checks catch it
if {[info exists ::env(UCF_CHECK_CASE)]} {
  source $::env(UCF_CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio       [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.001} {
  fail [format "outline %.3f x %.3f um is %.4f:1, not %.1f:1" $die_width $die_height $ratio $aspect_ratio]
}

set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  fail "the database does not record the synthesized cell area"
  set synth_area 0.0
} else {
  set synth_area [$synth_area getValue]
}

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($synth_area + $macro_area) / $core_area}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($start_utilization - $utilization) > $utilization_tolerance} {
  fail [format "starting utilization %.4f, not %.2f" $start_utilization $utilization]
}
puts [format "outline %.3f x %.3f um, starting utilization %.4f, placed %.4f" \
  $die_width $die_height $start_utilization $placed_utilization]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getOrient] ni $macro_orientations} {
    fail "$name is in [$macro getOrient], not one of $macro_orientations"
  }
  if {![$macro isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# No standard cell and no row inside a halo
proc inside_halo {box} {
  foreach macro $::macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $::halo && [$keep xMin] - $::halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $::halo && [$keep yMin] - $::halo < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set macro [inside_halo [$inst getBBox]]
  if {$macro ne ""} {
    if {[incr intruders] <= 5} { fail "[$inst getName] lies in the keep-out of $macro" }
  }
}
if {$intruders > 5} { fail "$intruders cells in all lie in macro keep-outs" }

set crossing_rows 0
foreach row [$block getRows] {
  set macro [inside_halo [$row getBBox]]
  if {$macro ne ""} {
    if {[incr crossing_rows] <= 5} { fail "row [$row getName] runs into the keep-out of $macro" }
  }
}
if {$crossing_rows > 5} { fail "$crossing_rows rows in all run into macro keep-outs" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# The longest prefix in the settings names the edge
proc expected_edge {name} {
  set best ""
  set edge ""
  dict for {prefix side} $::pin_edges {
    if {[string match $prefix* $name] && [string length $prefix] > [string length $best]} {
      set best $prefix
      set edge $side
    }
  }
  return $edge
}

# x range of each data chunk, for the line bits below it
foreach macro $macros {
  if {![regexp {g_chunk\\?\[(\d+)} [$macro getName] -> chunk]} continue
  set box [$macro getBBox]
  lappend chunk_x($chunk) [$box xMin] [$box xMax]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set edge [pin_edge $box]
  set expected [expected_edge $name]
  if {$expected eq ""} {
    fail "port $name has no edge in the settings"
  } elseif {$edge ne $expected} {
    fail "port $name is on the $edge edge, not $expected"
  }
  if {[regexp {^ln_uops\[(\d+)\]$} $name -> bit]} {
    set chunk [expr {$bit / 128}]
    set low  [tcl::mathfunc::min {*}$chunk_x($chunk)]
    set high [tcl::mathfunc::max {*}$chunk_x($chunk)]
    if {[$box xMin] < $low || [$box xMax] > $high} {
      fail "port $name is not below data chunk $chunk"
    }
  }
  if {$name eq "clk"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($centre - [$die xMax] / 2.0) > 0.05 * [$die dx]} {
      fail "clk is not at the centre of the north edge"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7" || $supply_pin_layer ne "M9"} {
  fail "settings route signals to $max_routing_layer and supplies to $supply_pin_layer"
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_signal} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        fail "supply port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] ne "END_DECODE"} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      fail "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr open] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
    }
  }
}
if {$open > 5} { fail "$open supply pins in all are not on their nets" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan inputs and scan outputs reached from a net through buffers and
# inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set domain [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
  set length 0
  set last ""
  set net [$scan_in getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain branches or breaks after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$load getName]"
      }
      break
    }
    set name [$load getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    if {[clock_port [$load findITerm CLK]] ne $domain} {
      fail "chain $chain ($domain) holds $name from another clock"
    }
    incr length
    set last $name
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name"
      break
    }
  }
  incr chained $length
  if {$length > $scan_max_length} {
    fail "chain $chain holds $length flops, more than $scan_max_length"
  }
  if {[regexp {\.first|stage\\?\[[01]} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  puts [format "chain %2d  %-4s  %4d flops" $chain $domain $length]
}
set unchained [expr {[dict size $scan_flops] - $chained}]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  fail "the block has more scan ports than $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: passed"
