# SRAMS OF BOTH DATABASES
# Name, master, location, orientation and placement status of every block
# instance, from the start database and from the revision.
proc macros {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set found [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    odb::dbDatabase_destroy $db
    return $found
}

set start [macros $::env(START_ODB)]
set revision [macros $::env(REVISION_ODB)]

# COMPARISON
set failed 0
dict for {name entry} $start {
    if {![dict exists $revision $name]} {
        puts "FAIL  $name is missing from the revision"
        incr failed
    } elseif {[dict get $revision $name] ne $entry} {
        puts "FAIL  $name was {$entry}, is {[dict get $revision $name]}"
        incr failed
    }
}
dict for {name entry} $revision {
    if {![dict exists $start $name]} {
        puts "FAIL  $name is new in the revision"
        incr failed
    }
}
if {[dict size $start] == 0} {
    puts "FAIL  the start database has no SRAM"
    incr failed
}
if {$failed == 0} {
    puts "PASS  macros-fixed       [dict size $start] SRAMs with the same master, location and orientation"
}
exit [expr {$failed ? 1 : 0}]
