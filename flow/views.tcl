# ============================================================================
# views.tcl : abstract and timing model for integration
# ============================================================================

# The stage settings ask for eight threads, so the count given on the
# command line is taken back after them
set requested_threads [thread_count]
source flow/back_end.tcl
set_thread_count $requested_threads
set ::clock_tree_built 1

set corner $::env(UCF_VIEW_CORNER)
set run    $::env(UCF_RUN)
set views  $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# With both corners loaded, the fast model takes the slow clock-to-output
define_corners $corner
foreach lib $slow_libs {
  if {$corner eq "ff" && ![string match */fake* $lib]} {
    regsub {_SS_} $lib {_FF_} lib
  }
  read_liberty $lib
}
read_db $build/final.odb

# The model would count a port's driving cell into every arc from that
# port, so the environment's drivers are skipped and every port, the clocks
# too, is driven ideally
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Functional mode holds scan_en at 0, which disables the scan inputs' checks,
# and holds the chain ends false. Both are lifted so that the model carries
# the chain ends' arcs, and no functional arc depends on scan_en.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written before any clock arrival is measured. Written after
# such a walk of the paths in the same session, its output arcs came out up
# to 27 ps late (run P7, prdata at SS).
set model_file $views/ucf_$corner.lib
write_timing_model -library_name ucf_$corner $model_file.body

set clk_mean  [mean_clock_arrival clk]
set pclk_mean [mean_clock_arrival pclk]

set body [open $model_file.body]
set model [open $model_file w]
puts $model "/* ============================================================================"
puts $model "   ucf_$corner.lib : timing model of ucf at [string toupper $corner]"
puts $model "   ============================================================================"
puts $model "   generator            flow/views.tcl"
puts $model "   run                  $run"
puts $model [format "   mean arrival, clk    %.2f ps" $clk_mean]
puts $model [format "   mean arrival, pclk   %.2f ps" $pclk_mean]
puts $model "*/"
fcopy $body $model
close $body
close $model
file delete $model_file.body
puts [format "mean clock arrival at the registers: clk %.2f ps, pclk %.2f ps" $clk_mean $pclk_mean]

if {$corner ne "ss"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_file $views/ucf.lef
write_abstract_lef -bloat_occupied_layers $lef_file.body

# Supply straps on M8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set rectangles {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rectangles [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $rectangles]} {
    error "$net_name has no strap on M8"
  }
  set straps($net_name) [lsort -real -index 1 [lsort -unique $rectangles]]
}

# The abstract obstructs M8 and M9 over the whole block and gives only the
# M9 straps as supply pins, although the core's grid must reach the block's
# straps there. Both layers therefore keep only the supply pins, and the
# obstructions of the implant layers are dropped with theirs.
set body [open $lef_file.body]
set lef [open $lef_file w]
puts $lef "# ============================================================================"
puts $lef "# ucf.lef : abstract of the ucf block"
puts $lef "# ============================================================================"
puts $lef "# generator            flow/views.tcl"
puts $lef "# run                  $run"
set net ""
set keep 1
set joined {}
set obstructed {}
while {[gets $body line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set net $pin
  }
  if {[info exists straps($net)] && $line eq "    END"} {
    puts $lef "      LAYER M8 ;"
    foreach rectangle $straps($net) {
      puts $lef "        RECT  [join $rectangle { }] ;"
    }
    lappend joined $net
  }
  if {[regexp {^  END (\S+)$} $line]} {
    set net ""
  }
  if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    if {$keep} { lappend obstructed $layer }
  } elseif {![string match "     RECT*" $line]} {
    set keep 1
  }
  if {$keep} {
    puts $lef $line
  }
}
close $body
close $lef
file delete $lef_file.body

if {[lsort $joined] ne {VDD VSS} || [lsort $obstructed] ne {M1 M2 M3 M4 M5 M6 M7}} {
  file delete $lef_file
  error "abstract not written: M8 straps joined to '$joined', obstructions on '$obstructed'"
}
