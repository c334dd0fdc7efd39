set block [ord::get_db_block]
set inst [$block findInst spare_regs_0_nand0]
if {$inst eq "NULL"} {
    error "no spare_regs_0_nand0"
}
# The swap keeps the cell's centre, so the origin is put back to leave only
# the master changed
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]]} {
    error "[$inst getName] kept [[$inst getMaster] getName]"
}
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "[$inst getName] is now [[$inst getMaster] getName]"
write_db $::env(SPARE_BAD_ODB)
