# Outline of every spare cluster, in microns, for the layout picture
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst spare_region] eq "NULL"} {
        continue
    }
    if {![regexp {^(spare_[a-z_]+_[0-9]+)_} [$inst getName] -> cluster]} {
        error "spare [$inst getName] is named outside the scheme"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] left bottom right top
        set corners [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
}
if {![dict size $boxes]} {
    error "no spare cluster in the database"
}
set file [open $::env(BOXES) w]
dict for {cluster corners} $boxes {
    puts $file [join [lmap value $corners {format %.2f [expr {$value / $dbu}]}] " "]
}
close $file
puts "Spare clusters outlined: [dict size $boxes]"
