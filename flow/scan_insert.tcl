# ============================================================================
# scan_insert.tcl : plain flops swapped for scan flops
# ============================================================================

source flow/stage.tcl
open_stage power_grid

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace fails on this platform, so each DFFHQN is rebuilt as the SDFH
# of the same drive under the same name. SI stays open until the chains are
# stitched by placement.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_flop_map $master]]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan flops: $swapped"

save_stage scan_insert
