set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_up[./]u_coef[./]u_ram1[./]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 2 * [$block getDefUnits]}] $y
        puts "[$inst getName] moved to [$inst getLocation]"
        incr moved
    }
}
if {$moved != 1} {
    error "expected one SRAM under u_up/u_coef/u_ram1, found $moved"
}
write_db $::env(MOVED_ODB)
