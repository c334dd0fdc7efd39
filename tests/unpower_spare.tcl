set block [ord::get_db_block]
set inst [$block findInst spare_regs_0_flop0]
if {$inst eq "NULL"} {
    error "no spare_regs_0_flop0"
}
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
puts "[$inst getName]/VDD disconnected"
write_db $::env(SPARE_BAD_ODB)
