# ============================================================================
# scan_order.tcl : scan chains ordered on the built clock tree
# ============================================================================

# Sourced by cts.tcl once the leaf groups are fixed and the branches padded,
# ahead of the post-tree repair and its hold repair.
#
# The stitch at global placement (scan_stitch.tcl) runs before the tree
# exists, so consecutive flops of a chain hang on different leaf nets whose
# arrivals differ by up to the tree's skew, while a QN-to-SI link has
# almost no delay of its own. In release 1.0 (run R1) 6,395 of the 9,144
# flop-to-flop links crossed from one leaf net to another and carried 4,586
# of the tree stage's hold buffers.
#
# The chains are therefore stitched again here, by these rules:
#   - The clk units (a flop, or a synchronizer's stages in order) are cut
#     into 31 chains of near-equal length along the serpentine of
#     scan_stitch.tcl, taken over the leaf nets' centres, so that a chain
#     stays in one part of the die. A leaf net is split between two chains
#     only where a chain reaches its length. The pclk units form chain 31.
#   - In a chain, the flops of one leaf net follow each other, and the leaf
#     nets follow in the order of falling mean clock arrival at the fast
#     corner, which rules hold: every link that passes from one leaf net to
#     another runs from the later arrival to the earlier, so the skew adds
#     to its hold slack. Inside a leaf net, whose flops' arrivals differ by
#     a few picoseconds, the flops follow the shortest next step.
#   - No link runs from an earlier leaf net to a later one, so no lockup
#     latch is needed; the order is checked below and the stage stops on a
#     link that breaks it.
#   - The scan ports keep their input and output buffers: each chain's head
#     net and the input of its output buffer move to the new first and last
#     flops.

source flow/scan_units.tcl

set order_corner fast
set order_strips 8

# Spare flops stay off the chains, with their SI on a tie cell
proc is_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# ----------------------------------------------------------------------------
# Units and their leaf nets
# ----------------------------------------------------------------------------

set followers {}
foreach inst [$block getInsts] {
  foreach member [lrange [unit_members [$inst getName]] 1 end] {
    dict set followers $member 1
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max

# A unit: {x y members leaf arrival}, with the first member's clock pin
set order_units(clk)  {}
set order_units(pclk) {}
set order_flops 0
set flop_arrival {}
set flop_leaf {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr order_flops
  if {[dict exists $followers [$inst getName]]} continue
  set members {}
  foreach name [unit_members [$inst getName]] {
    set member [$block findInst $name]
    if {$member eq "NULL"} { error "synchronizer stage $name is missing" }
    lappend members $member
  }
  set clock_pin [$inst findITerm CLK]
  set domain [clock_port $clock_pin]
  if {$domain ni {clk pclk}} { error "[$inst getName] is clocked from '$domain'" }
  foreach member $members {
    set pin [$member findITerm CLK]
    set time [clock_arrival [$pin getName] $order_corner]
    if {$time eq ""} { error "no clock arrival at [$pin getName]" }
    dict set flop_arrival [$member getName] $time
    dict set flop_leaf [$member getName] [[$pin getNet] getName]
  }
  set arrival [dict get $flop_arrival [$inst getName]]
  lassign [$inst getLocation] x y
  lappend order_units($domain) [list $x $y $members [[$clock_pin getNet] getName] $arrival]
}

# Leaf nets of one clock: name -> units, and name -> {x y mean arrival}
proc leaf_groups {units} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  return $groups
}

proc group_centre {units} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_t 0.0
  foreach unit $units {
    lassign $unit x y members leaf arrival
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_t [expr {$sum_t + $arrival}]
  }
  set count [llength $units]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_t / $count}]
}

proc unit_size {unit} { llength [lindex $unit 2] }

# Units of one leaf net, latest arrival first
proc by_arrival {units} { lsort -real -decreasing -index 4 $units }

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Leaf nets in serpentine order of their centres through horizontal strips
proc serpentine_groups {groups} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::order_strips}]
  set rows {}
  dict for {leaf units} $groups {
    lassign [group_centre $units] x y
    set strip [expr {min($::order_strips - 1, int($y / $height))}]
    dict lappend rows $strip [list $x $leaf]
  }
  set ordered {}
  for {set strip 0} {$strip < $::order_strips} {incr strip} {
    if {![dict exists $rows $strip]} continue
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real -index 0 $direction [dict get $rows $strip]] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# A chain's pieces (units of one leaf net each) put in order: leaf nets by
# falling mean arrival over all their flops. Inside a leaf net the arrivals
# differ by a few picoseconds at most, so its units follow the shortest
# next step, from the one nearest the previous leaf net's last flop: a link
# adds its wire to a QN net that also drives logic.
proc order_chain {pieces} {
  set keyed {}
  foreach piece $pieces {
    lappend keyed [list [dict get $::leaf_mean [lindex $piece 0 3]] $piece]
  }
  set members {}
  set here ""
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set left [lindex $entry 1]
    if {$here eq ""} {
      # The chain starts at its latest unit
      set left [by_arrival $left]
      set here [lrange [lindex $left 0] 0 1]
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach unit $left {
        set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend members {*}[lindex $unit 2]
      lassign [[lindex $unit 2 end] getLocation] x y
      set here [list $x $y]
    }
  }
  return $members
}

# Mean arrival of each leaf net over all its flops, synchronizer stages
# behind the first included
set leaf_sum {}
set leaf_count {}
dict for {flop leaf} $flop_leaf {
  dict incr leaf_count $leaf
  if {![dict exists $leaf_sum $leaf]} { dict set leaf_sum $leaf 0.0 }
  dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + [dict get $flop_arrival $flop]}]
}
set leaf_mean {}
dict for {leaf sum} $leaf_sum {
  dict set leaf_mean $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
}

set clk_groups  [leaf_groups $order_units(clk)]
set clk_chains  [expr {$scan_chains - 1}]
set clk_total   0
foreach unit $order_units(clk) { incr clk_total [unit_size $unit] }

# Chain k ends once the flops so far reach (k + 1) / 31 of the clk flops
set order_chains {}
set pieces {}
set piece  {}
set count  0
set chain_index 0
foreach leaf [serpentine_groups $clk_groups] {
  foreach unit [by_arrival [dict get $clk_groups $leaf]] {
    lappend piece $unit
    incr count [unit_size $unit]
    set goal [expr {int(round(double($chain_index + 1) * $clk_total / $clk_chains))}]
    if {$count >= $goal && $chain_index < $clk_chains - 1} {
      lappend pieces $piece
      lappend order_chains [order_chain $pieces]
      set pieces {}
      set piece  {}
      incr chain_index
    }
  }
  if {[llength $piece]} {
    lappend pieces $piece
    set piece {}
  }
}
lappend order_chains [order_chain $pieces]
if {[llength $order_chains] != $clk_chains} {
  error "scan order: [llength $order_chains] clk chains, not $clk_chains"
}

set pclk_groups [leaf_groups $order_units(pclk)]
set pieces {}
dict for {leaf units} $pclk_groups { lappend pieces $units }
lappend order_chains [order_chain $pieces]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# The net that the first flop's SI takes: the output of the port's input
# buffer, or the port's own net without one. Repeaters that placement put
# on the way to the old first flop are left without a load and removed.
proc head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} { error "scan_in\[$index\] has [llength $loads] loads" }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
  if {![string match BUF* [[$inst getMaster] getName]]} { error "scan_in\[$index\] reaches [$iterm getName]" }
  return [[$inst findITerm Y] getNet]
}

# What the last flop's QN drives towards scan_out: the input of the port's
# output buffer, or the port itself
proc tail_load {index} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set driver [net_driver [$port getNet]]
  if {$driver eq ""} { error "scan_out\[$index\] has no driver" }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} { return [list port $port] }
  if {![string match BUF* [[$inst getMaster] getName]]} { error "scan_out\[$index\] is driven by [$driver getName]" }
  return [list iterm [$inst findITerm A]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "[$inst getName]_scan"
    while {[$block findNet $name] ne "NULL"} { append name _1 }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend heads [head_net $index]
  lappend tails [tail_load $index]
}

# Flop-to-flop links: their Manhattan length in um, and how many stay within
# one leaf net and how many pass between two
proc link_summary {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set within 0
  set across 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_scan_flop [$driver getInst]]} continue
    lassign [$inst getLocation] x1 y1
    lassign [[$driver getInst] getLocation] x2 y2
    incr total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {[[[$inst findITerm CLK] getNet] getName] eq [[[[$driver getInst] findITerm CLK] getNet] getName]} {
      incr within
    } else {
      incr across
    }
  }
  list [expr {double($total) / $dbu}] $within $across
}
set links_before [link_summary]
puts [format "scan order: as stitched at placement, %d links within one leaf net, %d between leaf nets, %.0f um long" \
  [lindex $links_before 1] [lindex $links_before 2] [lindex $links_before 0]]

# Every SI pin and chain tail leaves its net, and the nets left without a
# load are cleared afterwards
set old_nets {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] 1
    $iterm disconnect
  }
}
foreach tail $tails {
  lassign $tail kind object
  set net [$object getNet]
  if {$net ne "NULL"} { dict set old_nets [$net getName] 1 }
  $object disconnect
}

set index 0
set stitched 0
foreach chain $order_chains head $heads tail $tails {
  set net $head
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    incr stitched
  }
  lassign $tail kind object
  $object connect $net
  incr index
}
if {$stitched != $order_flops} { error "scan order: $stitched of $order_flops flops stitched" }

# A QN net that now drives nothing is removed, and so is a buffer that
# drove only scan inputs, with the net before it if that is left empty too
set cleared_nets    0
set cleared_buffers 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net]} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    incr cleared_nets
    continue
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    $driver disconnect
    odb::dbNet_destroy $net
    incr cleared_nets
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr cleared_nets
    incr cleared_buffers
    if {$input ne "NULL"} { lappend pending [$input getName] }
  } else {
    error "scan order: [$driver getName] drives an empty net $name"
  }
}
puts "scan order: $stitched flops in [llength $order_chains] chains, $cleared_nets empty nets and $cleared_buffers buffers removed"
puts [format "scan order: flop-to-flop links %.0f um long, against %.0f um as stitched at placement" \
  [lindex [link_summary] 0] [lindex $links_before 0]]

# ----------------------------------------------------------------------------
# Long links
# ----------------------------------------------------------------------------

# A link adds its wire to a QN net that also drives logic. Links between
# leaf nets, and chain tails to the output buffers on the east edge, run up
# to about 110 um; in run R2 (release 1.1) the tail of one chain on
# u_clk_reset_sync.stage[2] loaded that flop's QN with 15 fF and cost its
# reset fan-out 41 ps of setup at SS after routing (+12.3 ps, against
# +51.7 ps with these buffers, trial T2). A link or tail
# longer than scan_link_length from its launching flop therefore gets a
# BUFx2 beside that flop, which alone loads the QN net and drives the wire.
set scan_link_length 20.0
set scan_link_master BUFx2_ASAP7_75t_L
set link_buffers 0

proc object_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$object getInst] getLocation]
}

proc buffer_link {flop load} {
  set block  [ord::get_db_block]
  set index  [incr ::link_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_link_master] scan_link_$index]
  set output [odb::dbNet_create $block scan_link_${index}_net]
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $output
  $load disconnect
  $load connect $output
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set link_limit [expr {int($scan_link_length * [$block getDbUnitsPerMicron])}]
foreach chain $order_chains tail $tails {
  set loads {}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lappend loads $from [$to findITerm SI]
  }
  lappend loads [lindex $chain end] [lindex $tail 1]
  foreach {from load} $loads {
    lassign [$from getLocation] x1 y1
    lassign [object_point $load] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) > $link_limit} {
      buffer_link $from $load
    }
  }
}
puts "scan order: $link_buffers links and tails longer than $scan_link_length um buffered at their launching flop"

# ----------------------------------------------------------------------------
# Report and rule check
# ----------------------------------------------------------------------------

set lengths {}
set within  0
set across  0
set against {}
set flop_reversed 0
set flop_worst    0.0
set unit_links    0
set unit_exits    0
set unit_worst    0.0

# Last stages of synchronizers whose stages hang on more than one leaf net
set unit_end {}
set unit_pairs {}
foreach domain {clk pclk} {
  foreach unit $order_units($domain) {
    set members [lindex $unit 2]
    set leaves [lsort -unique [lmap member $members {[[$member findITerm CLK] getNet] getName}]]
    if {[llength $leaves] > 1} { dict set unit_end [[lindex $members end] getName] 1 }
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
      dict set unit_pairs "[$first getName] [$second getName]" 1
    }
  }
}
set index 0
foreach chain $order_chains {
  lappend lengths [llength $chain]
  set previous ""
  foreach flop $chain {
    if {$previous ne ""} {
      set from [$previous getName]
      set to   [$flop getName]
      if {[dict get $flop_leaf $from] eq [dict get $flop_leaf $to]} {
        incr within
      } else {
        incr across
        # The rule holds between leaf nets' mean arrivals; stages of one
        # synchronizer stay in order whatever their nets
        set from_leaf [dict get $flop_leaf $from]
        set to_leaf   [dict get $flop_leaf $to]
        set unit_link [dict exists $unit_pairs "$from $to"]
        set lead [expr {[dict get $leaf_mean $from_leaf] - [dict get $leaf_mean $to_leaf]}]
        if {$unit_link} {
          incr unit_links
        } elseif {[dict exists $unit_end $from]} {
          # The last stage of a synchronizer whose stages hang on different
          # leaf nets: the unit is placed by its first stage's net
          incr unit_exits
          set unit_worst [expr {min($unit_worst, $lead)}]
        } else {
          if {$lead < 0} {
            lappend against [format "chain %d: %s (%.1f ps) to %s (%.1f ps)" $index $from_leaf \
              [dict get $leaf_mean $from_leaf] $to_leaf [dict get $leaf_mean $to_leaf]]
          }
        }
        # Flop by flop, the ends of two leaf nets' arrival ranges may overlap
        set lead [expr {[dict get $flop_arrival $from] - [dict get $flop_arrival $to]}]
        if {$lead < 0} {
          incr flop_reversed
          set flop_worst [expr {min($flop_worst, $lead)}]
        }
      }
    }
    set previous $flop
  }
  puts [format "scan order: chain %2d  %-4s  %4d flops" $index \
    [expr {$index == $scan_pclk_chain ? "pclk" : "clk"}] [llength $chain]]
  incr index
}
puts "scan order: chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, shift of [tcl::mathfunc::max {*}$lengths] cycles"
puts "scan order: $within links within one leaf net, $across between leaf nets"
puts "scan order: [llength $against] links from an earlier leaf net to a later one at $order_corner (mean arrivals)"
puts [format "scan order: %d links between leaf nets from an earlier flop to a later one, by at most %.1f ps" \
  $flop_reversed [expr {-$flop_worst}]]
puts [format "scan order: %d links between stages of a synchronizer on two leaf nets, %d links out of such a synchronizer, against the order by at most %.1f ps" \
  $unit_links $unit_exits [expr {-$unit_worst}]]
foreach line [lrange $against 0 9] { puts "  $line" }

# Hold slack at the fast corner into SI pins, on placement parasitics, before
# any hold repair
estimate_parasitics -placement
set si_pins {}
foreach pin [get_pins -quiet */SI] {
  if {![string match spare_* [get_full_name $pin]]} { lappend si_pins $pin }
}
if {[llength $si_pins] != $order_flops} {
  error "scan order: [llength $si_pins] SI pins found, not $order_flops"
}
set bins {0 0 0 0 0 0}
set bounds {0 5 10 15 20 30}
foreach path_end [find_timing_paths -to $si_pins -path_delay min -corner $order_corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
  set slack [expr {1e12 * [$path_end slack]}]
  set bin 0
  foreach bound $bounds {
    if {$slack >= $bound} { incr bin }
  }
  set bin [expr {min($bin, 5)}]
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
puts [format "scan order: SI hold slack at %s under 0, 0-5, 5-10, 10-15, 15-20, 20-30 ps: %s" \
  $order_corner [join $bins ", "]]

if {[llength $against]} { error "scan order: links against the tree's order" }
