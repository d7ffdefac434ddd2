# ============================================================================
# cell_breakdown.tcl : placed cells by kind and by adding stage
# ============================================================================

source flow/settings.tcl

set build $::env(UCF_BUILD)

# Stage databases in flow order, each with the column it counts under.
# The tree stage writes cts_registers ahead of cts_tree.
set stages {
  detail_place   Placement
  cts_registers  {Clock tree}
  cts_tree       {Clock tree}
  cts            {Clock tree}
  global_route   {Global route}
  detail_route   {Detailed route}
  eco_clock      ECO
  eco_shift      ECO
  eco_repair     ECO
  eco            ECO
  eco_slew       ECO
}
set columns {Placement {Clock tree} {Global route} {Detailed route} ECO}

foreach name [list floorplan {*}[dict keys $stages] final] {
  if {![file exists $build/$name.odb]} { error "$build/$name.odb is missing" }
}

# Placed cells as the sign-off command counts them: every standard cell
# but fill, decap and taps
proc is_placed_cell {master} {
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { return 0 }
  expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Placed cells of one database, by name, with their masters
proc read_cells {name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::build/$name.odb
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$name.odb holds no design" }
  set cells {}
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[is_placed_cell $master]} { dict set cells [$inst getName] [$master getName] }
  }
  odb::dbDatabase_destroy $db
  if {![dict size $cells]} { error "$name.odb holds no placed cell" }
  return $cells
}

# ----------------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------------

# The floorplan holds the synthesized netlist, with plain flops where the
# scan flops stand later
set synthesized [read_cells floorplan]
dict for {name master} $synthesized {
  if {[dict exists $scan_flop_map $master]} {
    dict set synthesized $name [dict get $scan_flop_map $master]
  }
}

set first_stage {}
set resized {}
set stage_counts {}
foreach {name column} $stages {
  set cells [read_cells $name]
  dict set stage_counts $name [dict size $cells]
  dict for {cell master} $cells {
    if {![dict exists $first_stage $cell]} { dict set first_stage $cell $column }
    if {[dict exists $synthesized $cell] && ![dict exists $resized $cell]
        && [dict get $synthesized $cell] ne $master} {
      dict set resized $cell $column
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffer paths
# ----------------------------------------------------------------------------

source flow/hold_paths.tcl

# ----------------------------------------------------------------------------
# Kind of each placed cell
# ----------------------------------------------------------------------------

# Names that the stages give the cells they add, in the order tried. The
# pads above stand ahead of every kind of branch (leaf gates, free register
# buffers, macro buffers) and shared on tree nets. The tree builder's own
# repair of its nets uses the resizer's names, so a repair buffer that
# drives a clock net counts with the tree. The ECO's setup repair may clone
# a gate to split its loads (clone*, T7: one OA21x2 on a reset path).
set added_names {
  {^spare_c\d+_}                                            spare
  {^.+_clone_\d+$}                                          leaf_gate
  {^clock_late_\d+$}                                        pad_below
  {^clock_delay_\d+$}                                       pad_above
  {^enable_buffer_\d+$}                                     enable_buffer
  {^scan_link_\d+$}                                         scan_link
  {^(clkbuf_|clkload\d+$|delaybuf_\d+_$|eco_clock_repeat_)} tree_buffer
  {^(hold\d+$|eco_scan_hold_)}                              hold
  {^(place|wire|input|output|load_slew|max_length|rebuffer|split)\d+$} repair
  {^eco_slew_}                                              repair
  {^clone\d+$}                                              clone
}

proc cell_kind {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $::synthesized $name]} {
    return [expr {[string match TIE* $master] ? "tie" : "logic"}]
  }
  foreach {pattern kind} $::added_names {
    if {![regexp $pattern $name]} continue
    switch -- $kind {
      leaf_gate {
        if {![string match ICG* $master]} { return "" }
      }
      hold {
        return [hold_path $inst]
      }
      repair {
        set output [output_net $inst]
        if {$output ne "" && [$output getSigType] eq "CLOCK"} { return tree_buffer }
      }
    }
    return $kind
  }
  return ""
}

# Kind and first stage of every placed cell
read_db $build/final.odb
set block [ord::get_db_block]

set counts {}
set placed 0
set unknown {}
foreach inst [$block getInsts] {
  if {![is_placed_cell [$inst getMaster]]} continue
  incr placed
  set name [$inst getName]
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    set reason "matches no known name"
    if {[info exists hold_reason]} { set reason $hold_reason }
    unset -nocomplain hold_reason
    lappend unknown "$name ([[$inst getMaster] getName]), $reason"
    continue
  }
  if {![dict exists $first_stage $name]} {
    lappend unknown "$name (first seen in final.odb, where only fill is added)"
    continue
  }
  dict incr counts "$kind,[dict get $first_stage $name]"
}

if {[llength $unknown]} {
  foreach line [lrange $unknown 0 19] { puts "unclassified: $line" }
  error "cell breakdown: unclassified placed cells: [llength $unknown]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {
  logic          {Logic from synthesis}
  repair         {Repair buffers}
  clone          {Repair clones of logic}
  leaf_gate      {Leaf clock gates}
  tree_buffer    {Clock tree buffers}
  pad_above      {Clock pads above branches}
  pad_below      {Clock pads below gates}
  enable_buffer  {Gate enable buffers}
  scan_link      {Scan link buffers}
  hold_scan      {Hold, scan input}
  hold_register  {Hold, register data}
  hold_macro     {Hold, macro input}
  hold_port      {Hold, port input}
  tie            {Tie cells}
  spare          {Spare cells}
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set table [list [list Cells {*}$columns Total]]
set column_totals [lrepeat [llength $columns] 0]
set total 0
foreach {kind label} $rows {
  set line [list $label]
  set row_total 0
  set index 0
  foreach column $columns {
    set count 0
    if {[dict exists $counts "$kind,$column"]} { set count [dict get $counts "$kind,$column"] }
    lappend line [grouped $count]
    incr row_total $count
    lset column_totals $index [expr {[lindex $column_totals $index] + $count}]
    incr index
  }
  lappend line [grouped $row_total]
  lappend table $line
  incr total $row_total
}
lappend table [list Total {*}[lmap count $column_totals {grouped $count}] [grouped $total]]

if {$total != $placed} {
  error "cell breakdown: the table holds $total cells, the final layout $placed"
}

set widths {}
for {set index 0} {$index <= [llength $columns] + 1} {incr index} {
  lappend widths [tcl::mathfunc::max {*}[lmap line $table {string length [lindex $line $index]}]]
}

proc table_line {line widths} {
  set fields {}
  foreach field $line width $widths {
    if {[llength $fields]} {
      lappend fields [format "%*s" $width $field]
    } else {
      lappend fields [format "%-*s" $width $field]
    }
  }
  join $fields "  "
}

set rule [join [lmap width $widths {string repeat = $width}] "  "]

# Logic cells that a stage sized or swapped, counted apart from the table
set resized_counts {}
dict for {cell column} $resized { dict incr resized_counts $column }
set resized_line [join [lmap column $columns {
  set count 0
  if {[dict exists $resized_counts $column]} { set count [dict get $resized_counts $column] }
  format "%s %s" $column [grouped $count]
}] ", "]

# Text and reStructuredText tables
set text {}
lappend text [table_line [lindex $table 0] $widths]
lappend text [string map {= -} $rule]
foreach line [lrange $table 1 end-1] { lappend text [table_line $line $widths] }
lappend text [string map {= -} $rule]
lappend text [table_line [lindex $table end] $widths]
lappend text ""
lappend text "placed cells at detailed placement: [grouped [dict get $stage_counts detail_place]]"
lappend text "placed cells on the final layout:   [grouped $placed]"
lappend text "logic cells resized, by stage: $resized_line"

set rst {}
lappend rst $rule
lappend rst [table_line [lindex $table 0] $widths]
lappend rst $rule
foreach line [lrange $table 1 end] { lappend rst [table_line $line $widths] }
lappend rst $rule

set reports $build/reports
if {[info exists ::env(UCF_CELL_REPORTS)]} { set reports $::env(UCF_CELL_REPORTS) }
file mkdir $reports
foreach {suffix lines} [list txt $text rst $rst] {
  set handle [open $reports/cell_breakdown.$suffix w]
  puts $handle [join $lines \n]
  close $handle
}
puts [join $text \n]
puts "cell breakdown: $reports/cell_breakdown.txt and .rst"
