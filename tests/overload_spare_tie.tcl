set block [ord::get_db_block]
set net [$block findNet spare_regs_0_tie0_net]
set pin [[$block findInst spare_regs_0_buf] findITerm A]
if {$net eq "NULL" || $pin eq "NULL"} {
    error "no spare_regs_0_tie0_net or spare_regs_0_buf/A"
}

# The buffer input leaves its own tie for one that already drives eight pins
$net setDoNotTouch 0
[$pin getInst] setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $net
set pins [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
if {$pins != 9} {
    error "[$net getName] drives $pins pins, not 9"
}
puts "[$net getName] drives $pins pins"
write_db $::env(SPARE_BAD_ODB)
