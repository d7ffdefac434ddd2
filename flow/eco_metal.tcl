# ============================================================================
# eco_metal.tcl : metal-only change on a released database
# ============================================================================

# The stage settings ask for eight threads, so the count given on the
# command line is taken back after them
set requested_threads [thread_count]
source flow/back_end.tcl
set_thread_count $requested_threads
set ::clock_tree_built 1

set base  $::env(UCF_ECO_BASE)
set step  $::env(UCF_ECO_STEP)
file mkdir $build/reports

proc fail {message} {
  puts "eco_metal: FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# A session of its own, since extraction drops the router's patches from
# the database of its session
if {$step eq "extract"} {
  read_db $build/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/final.spef
  exit
}

# ----------------------------------------------------------------------------
# Timing of the base and of the change
# ----------------------------------------------------------------------------

if {[regexp {^(before|after)_(func|shift)$} $step -> side mode]} {
  set folder [expr {$side eq "before" ? $base : $build}]
  if {![file exists $folder/final.spef]} { fail "$folder/final.spef is missing" }
  read_corner_libraries
  read_db $folder/final.odb
  read_mode $mode
  set_back_end_parasitics
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/final.spef
  }
  report_corners eco_metal_$step
  exit
}

if {$step ne "patch"} { error "eco_metal: unknown step $step" }

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

# Every line is read before the database is, so a patch that cannot be
# parsed changes nothing
set patch $::env(UCF_ECO_PATCH)
if {![file readable $patch]} { fail "patch file $patch cannot be read" }
set handle [open $patch]
set lines [split [read $handle] \n]
close $handle

set commands {}
set number 0
foreach line $lines {
  incr number
  regsub {(^|\s)#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set where "$patch:$number"
  set arguments [expr {[llength $words] - 1}]
  switch -- [lindex $words 0] {
    take - net - disconnect { set fits [expr {$arguments == 1}] }
    connect                 { set fits [expr {$arguments == 2}] }
    select {
      set fits [expr {[lindex $words 2] eq "loads" && ($arguments == 3
        || ($arguments == 5 && [lindex $words 4] eq "-beyond" && [string is double -strict [lindex $words 5]]))}]
    }
    default { fail "$where: unknown command '[lindex $words 0]'" }
  }
  if {!$fits} { fail "$where: cannot parse '[join $words]'" }
  lappend commands [list $where {*}$words]
}
if {![llength $commands]} { fail "$patch holds no command" }

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

read_corner_libraries
read_db $base/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Master, place and status of every cell, compared after routing
proc placements {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $found
}
set before [placements]

# ----------------------------------------------------------------------------
# Name lookup
# ----------------------------------------------------------------------------

# The database escapes the brackets of flattened names, and a patch may
# give a name as a report prints it
proc escaped {name} {
  if {[string first \\ $name] >= 0} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name where} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
  if {$inst eq "NULL"} { fail "$where: no cell $name" }
  return $inst
}

proc find_net {name where} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
  if {$net eq "NULL"} { fail "$where: no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { fail "$where: $name is a supply net" }
  return $net
}

proc find_pin {name where} {
  set slash [string last / $name]
  if {$slash < 1} { fail "$where: $name is not INSTANCE/PIN" }
  set inst [find_instance [string range $name 0 [expr {$slash - 1}]] $where]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { fail "$where: no pin $name" }
  if {[$iterm getSigType] in {POWER GROUND}} { fail "$where: $name is a supply pin" }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Output pins and input ports on a net
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend found $iterm }
  }
  return [concat $found [input_ports $net]]
}

proc input_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [is_tie [$iterm getInst]]} { return 1 }
  }
  return 0
}

# A spare's pins may be changed only once the patch has taken it
proc check_taken {iterm where} {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] && ![dict exists $::taken [$inst getName]]} {
    fail "$where: [pin_name $iterm] is a pin of a spare that the patch has not taken"
  }
}

# Pins of a name or of a set that select made
proc pin_list {word where} {
  if {[string index $word 0] eq "@"} {
    set name [string range $word 1 end]
    if {![dict exists $::selected $name]} { fail "$where: no set $name selected" }
    return [dict get $::selected $name]
  }
  return [list [find_pin $word $where]]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# The incremental global route sees every connection that the patch makes
# or breaks, and routes those nets again
global_route -start_incremental

set taken {}
set selected {}
set touched {}
set opened {}
set created {}

foreach command $commands {
  set arguments [lassign $command where verb]
  switch -- $verb {
    take {
      set name [lindex $arguments 0]
      set inst [find_instance $name $where]
      set name [$inst getName]
      if {![string match spare_* $name] || [is_tie $inst]} {
        fail "$where: $name is not a spare gate"
      }
      if {[dict exists $taken $name]} { fail "$where: $name is taken twice" }

      # A spare flop keeps its clock
      set ties {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} continue
        if {[$iterm getIoType] eq "OUTPUT" || ![driven_by_tie $net]} {
          fail "$where: $name is in use, [pin_name $iterm] is on [$net getName]"
        }
        lappend ties $iterm
      }

      # The tie net may be held as well, so it is freed only for the cut
      $inst setDoNotTouch 0
      foreach iterm $ties {
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
        dict set touched [$net getName] $net
      }
      dict set taken $name $inst
      puts "eco_metal: $where: take $name ([[$inst getMaster] getName])"
    }
    net {
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL" || [$block findNet [escaped $name]] ne "NULL"} {
        fail "$where: net $name exists already"
      }
      # Verilog and SPEF would not tell such a net from the cell
      if {[$block findInst $name] ne "NULL" || [$block findInst [escaped $name]] ne "NULL"} {
        fail "$where: $name is the name of a cell"
      }
      set net [odb::dbNet_create $block $name]
      dict set touched $name $net
      lappend created $name
      puts "eco_metal: $where: net $name"
    }
    select {
      lassign $arguments name - net_name - beyond
      set net [find_net $net_name $where]
      set sources [drivers $net]
      if {[llength $sources] != 1} { fail "$where: $net_name has [llength $sources] drivers" }
      set port [lindex [input_ports $net] 0]
      if {$port eq ""} {
        lassign [[lindex $sources 0] getAvgXY] - x0 y0
      } else {
        set box [$port getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      }

      # Manhattan distance between pin centres, as the wire runs
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] - x y
        set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        if {$beyond eq "" || $distance > $beyond} {
          lappend pins $iterm
          puts [format "eco_metal: %s: %s %-40s %6.1f um from the driver" $where $name [pin_name $iterm] $distance]
        }
      }
      if {![llength $pins]} { fail "$where: select $name finds no pin" }
      dict set selected $name $pins
    }
    disconnect {
      foreach iterm [pin_list [lindex $arguments 0] $where] {
        check_taken $iterm $where
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "$where: [pin_name $iterm] is not connected" }
        $iterm disconnect
        dict set touched [$net getName] $net
        if {[$iterm getIoType] eq "INPUT"} { dict set opened [pin_name $iterm] $iterm }
        puts "eco_metal: $where: disconnect [pin_name $iterm] from [$net getName]"
      }
    }
    connect {
      lassign $arguments pins net_name
      set net [find_net $net_name $where]
      foreach iterm [pin_list $pins $where] {
        check_taken $iterm $where
        if {[$iterm getNet] ne "NULL"} {
          fail "$where: [pin_name $iterm] is on [[$iterm getNet] getName], disconnect it first"
        }
        $iterm connect $net
        dict set touched [$net getName] $net
        dict unset opened [pin_name $iterm]
        puts "eco_metal: $where: connect [pin_name $iterm] to [$net getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Connections after the patch
# ----------------------------------------------------------------------------

dict for {name iterm} $opened {
  fail "$patch: input $name is left open"
}
dict for {name inst} $taken {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      fail "$patch: input [pin_name $iterm] of the taken spare is left open"
    }
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { incr outputs }
  }
  if {!$outputs} { fail "$patch: the taken spare $name drives nothing" }
}

# Every changed net keeps one driver and a load, but a tie net may lose
# all its loads
dict for {name net} $touched {
  set count [llength [drivers $net]]
  if {$count != 1} { fail "$patch: net $name has $count drivers" }
  if {![driven_by_tie $net] && ![load_count $net]} { fail "$patch: net $name has no load" }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect

# The router can stop on a pin of an untouched net that has lost its
# access point beside a changed wire (DRT-1231). The pins are read from
# this session's log, their nets lose their wires too, and the route is
# run again, up to route_attempts times.
set route_attempts 6
set log_file $::env(UCF_ECO_LOG)
set rerouted [dict keys $touched]

proc clear_net {net reason} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend ::rerouted [$net getName]
    puts "eco_metal: [$net getName] routed again ($reason)"
    return 1
  }
  return 0
}

proc route_patch {} {
  global build block route_attempts log_file
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $build/reports/eco_metal.drc.rpt \
        -verbose 1
    } message]} break
    if {![string match *DRT-1231* $message] || $attempt >= $route_attempts} {
      fail "detailed route stopped: $message"
    }
    flush stdout
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    set cleared 0
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { fail "no cell for pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      incr cleared [clear_net [$iterm getNet] "no access to $pin"]
    }
    if {!$cleared} { fail "detailed route stopped on DRT-1231 with no net left to clear" }
  }
  return [detailed_route_num_drvs]
}

# A short against an untouched wire can stand through every iteration, so
# the nets named in the markers lose their wires and are routed again
set violations [route_patch]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set handle [open $build/reports/eco_metal.drc.rpt]
  set report [read $handle]
  close $handle
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    incr cleared [clear_net [$block findNet $name] "marker, round $round"]
  }
  puts "eco_metal: round $round, $violations markers, $cleared nets cleared"
  if {!$cleared} break
  set violations [route_patch]
}
if {$violations > 0} { fail "$violations routing violations remain" }

# ----------------------------------------------------------------------------
# Cells against the base
# ----------------------------------------------------------------------------

set after [placements]
set differences {}
dict for {name was} $before {
  if {![dict exists $after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $after $name] ne $was} {
    lappend differences "$name was {$was}, is {[dict get $after $name]}"
  }
}
dict for {name now} $after {
  if {![dict exists $before $name]} { lappend differences "$name added" }
}
if {[llength $differences]} {
  foreach line [lrange $differences 0 19] { puts "eco_metal: $line" }
  fail "[llength $differences] cells differ from the base"
}
puts "eco_metal: [dict size $after] cells, each with the base's master, place and status"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

puts "eco_metal: spares taken: [join [dict keys $taken] {, }]"
puts "eco_metal: nets created: [join $created {, }]"
set rerouted [lsort -unique $rerouted]
puts "eco_metal: [llength $rerouted] nets routed again: [join $rerouted {, }]"
