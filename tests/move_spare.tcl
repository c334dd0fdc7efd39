set block [ord::get_db_block]
set inst [$block findInst spare_regs_0_nand0]
if {$inst eq "NULL"} {
    error "no spare_regs_0_nand0"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + int(4.8 * [$block getDefUnits])}] $y
$inst setPlacementStatus FIRM
puts "[$inst getName] moved to [$inst getLocation]"
write_db $::env(SPARE_BAD_ODB)
