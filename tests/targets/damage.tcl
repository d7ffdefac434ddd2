# ============================================================================
# damage.tcl : SLVT swaps and renamed hold buffers in memory
# ============================================================================

# A hold buffer ahead of 1,200 scan inputs, as hold repair names them
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach inst [$block getInsts] {
  if {$added >= 1200} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set buffer [odb::dbInst_create $block $buffer_master hold_case_$added]
  set output [odb::dbNet_create $block hold_case_${added}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $si disconnect
  $si connect $output
  incr added
}

# SLVT twins for two cells in five
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  # Spare cells are dont_touch, and odb refuses to change their master
  if {[$inst isDoNotTouch]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# One standard cell in four renamed as hold repair names its buffers
set index 0
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]] || [$inst isDoNotTouch]} continue
  if {[incr index] % 4 == 0} {
    $inst rename hold_[$inst getName]
  }
}
