# ============================================================================
# check_targets.tcl : hold buffer and SLVT shares of the standard cells
# ============================================================================

# Limits: hold buffers under 10% of the standard-cell area (requirements,
# targets) and SLVT cells at most 35% of them; for release 1.1, hold
# buffers at most 5% of that area and at most 1,000 hold buffers serving
# scan inputs (release 1.0, run R1: 8.13% and 4,444).

read_db $::env(UCF_CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/settings.tcl
source flow/hold_paths.tcl

# Limits in percent, and in cells
set hold_limit_pct 10.0
set hold_goal_pct  5.0
set slvt_limit_pct 35.0
set scan_hold_limit 1000
if {[info exists ::env(UCF_HOLD_LIMIT_PCT)]} { set hold_limit_pct $::env(UCF_HOLD_LIMIT_PCT) }
if {[info exists ::env(UCF_SLVT_LIMIT_PCT)]} { set slvt_limit_pct $::env(UCF_SLVT_LIMIT_PCT) }

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Macros, taps, fill and decap are left out. The kit's decap cells are of
# class CORE SPACER, like the fill, so the class alone separates them.
proc is_standard_cell {master} {
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { return 0 }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Hold repair names its buffers hold*, and delay cells (HB*) serve only hold
proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]]
                || [string match HB* [[$inst getMaster] getName]]}]
}

# A case file damages the design in memory, to show that the checks catch it
if {[info exists ::env(UCF_CHECK_CASE)]} {
  source $::env(UCF_CHECK_CASE)
}

set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set hold_paths {}
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold_buffer $inst]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    # A cell without the buffer's input pin is counted, not classified
    set path ""
    if {[$inst findITerm A] ne "NULL"} { set path [hold_path $inst] }
    if {$path eq ""} { set path unclassified }
    dict incr hold_paths $path
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}

if {$cell_count == 0} {
  fail "the database holds no standard cell"
  set cell_count 1
  set cell_area 1.0
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers    %6d cells  %10.2f um2 of %10.2f um2  %6.2f %%  (limit under %s %%)" \
  $hold_count $hold_area $cell_area $hold_pct $hold_limit_pct]
if {!($hold_pct < $hold_limit_pct)} {
  fail [format "hold buffers take %.2f %% of the standard-cell area, not under %s %%" \
    $hold_pct $hold_limit_pct]
}

puts [format "hold buffers    %6.2f %%  (release 1.1 goal at most %s %%)" $hold_pct $hold_goal_pct]
if {$hold_pct > $hold_goal_pct} {
  fail [format "hold buffers take %.2f %% of the standard-cell area, more than the release 1.1 goal of %s %%" \
    $hold_pct $hold_goal_pct]
}

# By the path each serves (hold_paths.tcl)
foreach path {hold_scan hold_port hold_macro hold_register unclassified} {
  set count [expr {[dict exists $hold_paths $path] ? [dict get $hold_paths $path] : 0}]
  puts [format "  %-14s %6d" $path $count]
}
set scan_holds [expr {[dict exists $hold_paths hold_scan] ? [dict get $hold_paths hold_scan] : 0}]
puts [format "hold buffers serving scan inputs %d  (release 1.1 goal at most %d)" $scan_holds $scan_hold_limit]
if {$scan_holds > $scan_hold_limit} {
  fail "hold buffers serving scan inputs are $scan_holds, more than $scan_hold_limit"
}

# ----------------------------------------------------------------------------
# SLVT cells
# ----------------------------------------------------------------------------

set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT cells      %6d of %6d cells  %6.2f %%  (limit at most %s %%)" \
  $slvt_count $cell_count $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "SLVT cells are %.2f %% of the standard cells, more than %s %%" \
    $slvt_pct $slvt_limit_pct]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  error "target check: [llength $failures] failures"
}
puts "target check: passed"
