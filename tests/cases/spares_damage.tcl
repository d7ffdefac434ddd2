# ============================================================================
# spares_damage.tcl : damages that check_spares.tcl must find
# ============================================================================

set damage_block [ord::get_db_block]
set damage_db    [ord::get_db]

# Tie nets are dont_touch, as the spare gates are
foreach net [$damage_block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 0 }
}

# Moved by one site
set moved [$damage_block findInst spare_c01_nand2x1_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y

# Resized
set resized [$damage_block findInst spare_c02_nor2x1_0]
$resized setDoNotTouch 0
$resized setPlacementStatus PLACED
$resized swapMaster [$damage_db findMaster NOR2x2_ASAP7_75t_L]

# Removed
set removed [$damage_block findInst spare_c03_xor2x2_0]
$removed setDoNotTouch 0
$removed setPlacementStatus PLACED
odb::dbInst_destroy $removed

# On a scan chain
set chained [$damage_block findInst spare_c04_sdfhx1_0]
set link [odb::dbNet_create $damage_block spare_damage_link]
[$chained findITerm SI] disconnect
[$chained findITerm SI] connect $link

# A clk spare flop on the pclk port
set moved_clock [$damage_block findInst spare_c05_sdfhx1_0]
[$moved_clock findITerm CLK] disconnect
[$moved_clock findITerm CLK] connect [[$damage_block findBTerm pclk] getNet]
