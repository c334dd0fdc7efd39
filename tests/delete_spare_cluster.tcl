set block [ord::get_db_block]
set cluster {}
foreach inst [$block getInsts] {
    if {[string match spare_regs_7_* [$inst getName]]} {
        lappend cluster $inst
    }
}
if {![llength $cluster]} {
    error "no cell of spare_regs_7"
}

# The cluster's cells and tie nets are dont_touch
foreach net [$block getNets] {
    if {[string match spare_regs_7_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst $cluster {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[string match spare_regs_7_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "spare_regs_7: [llength $cluster] cells deleted"
write_db $::env(SPARE_BAD_ODB)
