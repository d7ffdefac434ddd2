# ============================================================================
# spare_table.tcl : spare cells of the final layout, as a table
# ============================================================================

source flow/stage.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A spare is free while every input is on its cluster's tie net and no
# output drives a net; otherwise a metal change has taken it
proc spare_state {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match TIELO* [[$inst getMaster] getName]]} continue
      if {$net ne "NULL"} { return taken }
    } elseif {[$mterm getName] ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} { return taken }
    }
  }
  return free
}

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(c\d+)_} $name -> cluster]} continue
  lassign [$inst getLocation] x y
  set clock ""
  set driver ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set clock [clock_port $clock_pin]
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
  }
  lappend lines [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name \
    [[$inst getMaster] getName] $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$inst getOrient] $clock $driver [spare_state $inst $cluster]]
}
if {![llength $lines]} { error "spare table: final.odb holds no spare" }

set table $::env(UCF_SPARE_TABLE)
set handle [open $table.new w]
puts $handle "# Spare cells of the ucf layout, written by flow/spare_table.tcl ($::env(UCF_RUN))"
puts $handle "instance,master,cluster,x_um,y_um,orient,clock,clock_driver,state"
puts $handle [join [lsort $lines] \n]
close $handle
file rename -force $table.new $table
puts "spare table: [llength $lines] spares in $table"
