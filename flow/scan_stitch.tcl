# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/stage.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

source flow/scan_units.tcl

set followers {}
foreach inst [$block getInsts] {
  set members [unit_members [$inst getName]]
  foreach member [lrange $members 1 end] {
    dict set followers $member 1
  }
}

set units(clk)  {}
set units(pclk) {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {[dict exists $followers [$inst getName]]} continue
  set members {}
  foreach name [unit_members [$inst getName]] {
    set member [$block findInst $name]
    if {$member eq "NULL"} { error "synchronizer stage $name is missing" }
    lappend members $member
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} { error "[$inst getName] is clocked from '$domain'" }
  lassign [$inst getLocation] x y
  lappend units($domain) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A serpentine through horizontal strips keeps each link short
set strips 8
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc serpentine {units} {
  set strip_height [expr {$::die_height / $::strips}]
  set ordered {}
  for {set strip 0} {$strip < $::strips} {incr strip} {
    set row {}
    foreach unit $units {
      set index [expr {min($::strips - 1, int([lindex $unit 1] / $strip_height))}]
      if {$index == $strip} { lappend row $unit }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real -index 0 $direction $row]
  }
  return $ordered
}

# clk units are cut into chains of near-equal length at unit boundaries
set clk_chains [expr {$scan_chains - 1}]
set clk_flops 0
foreach unit $units(clk) { incr clk_flops [llength [lindex $unit 2]] }
set target [expr {int(ceil(double($clk_flops) / $clk_chains))}]

set chains {}
set chain {}
foreach unit [serpentine $units(clk)] {
  if {[llength $chain] >= $target && [llength $chains] < $clk_chains - 1} {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}[lindex $unit 2]
}
lappend chains $chain

set chain {}
foreach unit [serpentine $units(pclk)] {
  lappend chain {*}[lindex $unit 2]
}
lappend chains $chain

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
      && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  } elseif {$tie_net ne "NULL"} {
    # A tie net that keeps other loads still carries the port's name, which
    # a written netlist would read as the port bit itself
    $tie_net rename "[$tie_net getName]_tie"
  }

  puts [format "chain %2d  %-4s  %4d flops" $index \
    [expr {$index == $scan_pclk_chain ? "pclk" : "clk"}] [llength $chain]]
  incr index
}
puts "scan flops: $flops in $index chains"

save_stage scan_stitch
