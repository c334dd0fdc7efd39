source flow/spares.tcl
source flow/scan.tcl

set failed 0
set out [open $::env(REPORT) w]

proc say {text} {
    puts $text
    puts $::out $text
}

proc result {ok name detail} {
    if {$ok} {
        say [format "PASS  %-18s %s" $name $detail]
    } else {
        incr ::failed
        say [format "FAIL  %-18s %s" $name $detail]
    }
}

proc finish {} {
    say [expr {$::failed ? "SPARE REPORT FAIL: $::failed checks" : "SPARE REPORT PASS"}]
    close $::out
    exit [expr {$::failed ? 1 : 0}]
}

proc first {items} {
    set text [join [lrange $items 0 2] "; "]
    if {[llength $items] > 3} {
        append text "; ..."
    }
    return "[llength $items] ($text)"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc is_spare {inst} {
    return [expr {[spare_is_spare $inst] || [string match spare_* [$inst getName]]}]
}

proc string_property {inst name} {
    set property [odb::dbStringProperty_find $inst $name]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

# SPARE USE
# Pins that an output drives beyond those it drove when it was made. A tie
# drove only spare pins and a gate nothing. A flop drove its chain, which
# the buffers of port and hold repair may lengthen, so those are followed.
# Antenna diodes are no use.
proc spare_loads {net kind} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {!($kind eq "flop" && [string match scan_out* [$bterm getName]])} {
                lappend loads [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {($kind eq "tie" && [is_spare $load]) || ($kind eq "flop" && [[$iterm getMTerm] getName] eq "SCD")} {
                continue
            }
            if {$kind eq "flop" && ![is_spare $load] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                set next [[$load findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
                continue
            }
            lappend loads [$load getName]/[[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# Spares in use, by name, each with the first connection that shows it. An
# input counts when it has left the spare ties. A flop's scan data, scan
# enable and clock were connected from the start.
proc used_spares {block} {
    set spares {}
    set tie_nets [dict create]
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        lappend spares $inst
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set tie_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }

    set used [dict create]
    foreach inst $spares {
        set master [$inst getMaster]
        set flop [$master isSequential]
        set kind [expr {$flop ? "flop" : ([string match sg13g2_tie* [$master getName]] ? "tie" : "gate")}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    set loads [spare_loads $net $kind]
                    if {[llength $loads]} {
                        dict set used [$inst getName] "$pin drives [first $loads]"
                        break
                    }
                }
            } elseif {!($flop && $pin in {SCD SCE CLK})} {
                if {$net eq "NULL"} {
                    dict set used [$inst getName] "$pin open"
                    break
                }
                if {![dict exists $tie_nets [$net getName]]} {
                    dict set used [$inst getName] "$pin on [$net getName]"
                    break
                }
            }
        }
    }
    return $used
}

# DATABASE
set path $::env(DATABASE)
if {![file isfile $path]} {
    result 0 database "$path is missing"
    finish
}
read_db $path
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# PLAN
# Every cluster holds the cells of the cluster list and the ties that the
# insertion makes for them, one for every eight tied pins.
set low_pins 0
set high_pins 0
foreach {role master} $::spare_cluster {
    foreach mterm [[$db findMaster $master] getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT" || $pin in {CLK SCE SCD}} {
            continue
        }
        if {$pin eq "RESET_B"} {
            incr high_pins
        } else {
            incr low_pins
        }
    }
}
set roles $::spare_cluster
set ties 0
foreach {master pins} [list sg13g2_tielo $low_pins sg13g2_tiehi $high_pins] {
    for {set count 0} {$count < $pins} {incr count $::spare_tie_fanout} {
        dict set roles tie$ties $master
        incr ties
    }
}

set regions [dict create]
foreach {region clock patterns clusters radius} $::spare_regions {
    set registers [spare_region_registers $block $patterns]
    if {![llength $registers]} {
        result 0 spare-radius "$region: no register matches $patterns"
        finish
    }
    lassign [spare_centre $registers] x y
    dict set regions $region [dict create clock $clock clusters $clusters radius [expr {$radius * $dbu}] x $x y $y]
}
set region_names [dict keys $regions]

# Grid flops are clk_smp sinks, and the grid has no radius.
dict set regions grid [dict create clock clk_smp clusters 0 radius {}]

# SPARE CELLS
set spares [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict set spares [$inst getName] $inst
    }
}
if {![dict size $spares]} {
    result 0 spare-plan "no spare cell in $path"
    finish
}

set unnamed {}
set other_masters {}
set no_properties {}
set moved {}
set not_firm {}
set resized {}
set unpowered {}
set off_clock {}
set clusters [dict create]
set by_kind [dict create]
dict for {name inst} $spares {
    set master [[$inst getMaster] getName]
    set flop [[$inst getMaster] isSequential]
    if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)$} $name -> region index role] || ![dict exists $regions $region]} {
        lappend unnamed $name
        continue
    }
    dict lappend clusters spare_${region}_$index $inst
    if {[dict exists $roles $role] && [dict get $roles $role] ne $master} {
        lappend other_masters "$name $master"
    }
    if {$region eq "grid"} {
        dict set regions grid clusters [expr {max([dict get $regions grid clusters], $index + 1)}]
    }

    # Properties
    set x [odb::dbIntProperty_find $inst spare_x]
    set y [odb::dbIntProperty_find $inst spare_y]
    set missing {}
    foreach {property value} [list spare_region [string_property $inst spare_region] spare_x $x spare_y $y \
            spare_master [string_property $inst spare_master]] {
        if {$value in {"" NULL}} {
            lappend missing $property
        }
    }
    if {$flop && [string_property $inst spare_clock] eq ""} {
        lappend missing spare_clock
    }
    if {[llength $missing]} {
        lappend no_properties "$name without $missing"
    }

    # Place and master
    lassign [$inst getLocation] left bottom
    if {$x ne "NULL" && $y ne "NULL" && ([$x getValue] != $left || [$y getValue] != $bottom)} {
        lappend moved [format "%s from (%.2f, %.2f) to (%.2f, %.2f)" $name [um [$x getValue]] [um [$y getValue]] \
            [um $left] [um $bottom]]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend not_firm "$name [$inst getPlacementStatus]"
    }
    set recorded [string_property $inst spare_master]
    if {$recorded ne "" && $recorded ne $master} {
        lappend resized "$name $recorded to $master"
    }

    # Supplies
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        if {$type ni {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            lappend unpowered "$name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }

    # Clock
    set clock -
    if {$flop} {
        if {[catch {clock_port [$inst findITerm CLK]} clock]} {
            set clock none
        }
        set expected [dict get $regions $region clock]
        if {$clock ne $expected || [string_property $inst spare_clock] ni [list $expected ""]} {
            lappend off_clock "$name on $clock, property [string_property $inst spare_clock], region $expected"
        }
    }
    dict incr by_kind [list $region $master $clock]
}

# Clusters of every region, in the order of the region list
proc cluster_order {a b} {
    regexp {^spare_(.+)_([0-9]+)$} $a -> region_a index_a
    regexp {^spare_(.+)_([0-9]+)$} $b -> region_b index_b
    set order [dict keys $::regions]
    set difference [expr {[lsearch $order $region_a] - [lsearch $order $region_b]}]
    return [expr {$difference ? $difference : $index_a - $index_b}]
}
set cluster_names [lsort -command cluster_order [dict keys $clusters]]

say "Spare report of $path: [dict size $spares] spare cells in [llength $cluster_names] clusters"

# BY REGION, MASTER AND CLOCK
say ""
say "SPARES BY REGION, MASTER AND CLOCK"
say [format "%-10s %-18s %-9s %6s" region master clock cells]
foreach region [dict keys $regions] {
    foreach key [lsort [dict keys $by_kind]] {
        if {[lindex $key 0] eq $region} {
            say [format "%-10s %-18s %-9s %6d" {*}$key [dict get $by_kind $key]]
        }
    }
}

# PLAN
# A region counts every cell that it holds, used or not. Distances run
# from each cell to the centre of the region's registers.
set under_plan {}
set outside {}
say ""
say "REGIONS AGAINST THE PLAN"
say [format "%-10s %-9s %8s %6s %6s %12s %12s %9s %9s" region clock clusters cells plan \
    "flops near" "mux2 near" "farthest" radius]
dict for {region entry} $regions {
    set missing {}
    set present 0
    for {set index 0} {$index < [dict get $entry clusters]} {incr index} {
        dict for {role master} $roles {
            if {[dict exists $spares spare_${region}_${index}_$role]} {
                incr present
            } else {
                lappend missing spare_${region}_${index}_$role
            }
        }
    }
    set plan [expr {[dict get $entry clusters] * [dict size $roles]}]
    if {[llength $missing]} {
        lappend under_plan "$region $present of $plan, missing [first $missing]"
    }

    set found [llength [lsearch -all -regexp $cluster_names "^spare_${region}_\[0-9\]+\$"]]
    if {$region eq "grid"} {
        say [format "%-10s %-9s %8s %6d %6d %12s %12s %9s %9s" $region [dict get $entry clock] $found $present $plan - - - -]
        continue
    }

    set radius [dict get $entry radius]
    set flops 0
    set muxes 0
    set farthest 0.0
    dict for {name inst} $spares {
        if {![regexp "^spare_${region}_\[0-9\]+_" $name]} {
            continue
        }
        lassign [$inst getLocation] left bottom
        set distance [expr {hypot($left - [dict get $entry x], $bottom - [dict get $entry y])}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $radius} {
            lappend outside [format "%s %.0f um from %s" $name [um $distance] $region]
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] && ![catch {clock_port [$inst findITerm CLK]} clock] && $clock eq [dict get $entry clock]} {
            incr flops
        }
        if {[string match sg13g2_mux2_* [$master getName]]} {
            incr muxes
        }
    }
    say [format "%-10s %-9s %8s %6d %6d %12d %12d %9.0f %9.0f" $region [dict get $entry clock] \
        "$found/[dict get $entry clusters]" $present $plan $flops $muxes [um $farthest] [um $radius]]
}
say "Flops near are spare flops on the region's clock within its radius, and mux2 near likewise. Distances in um."
if {[llength $other_masters]} {
    say "Spares on another master than the cluster list gives: [join $other_masters {, }]"
}

# DISTANCES
say ""
say "CLUSTER DISTANCE TO THE REGISTERS OF EACH REGION (um)"
set header [format "%-18s %-10s" cluster region]
foreach region $region_names {
    append header [format " %10s" $region]
}
say $header
foreach name $cluster_names {
    regexp {^spare_(.+)_[0-9]+$} $name -> region
    lassign [spare_centre [dict get $clusters $name]] x y
    set row [format "%-18s %-10s" $name $region]
    foreach other $region_names {
        append row [format " %10.0f" [um [expr {hypot($x - [dict get $regions $other x], $y - [dict get $regions $other y])}]]]
    }
    say $row
}

# TIE LOADS
set overloaded {}
set tie_nets 0
say ""
say "PINS ON EACH SPARE TIE NET"
foreach name $cluster_names {
    set row [format "%-18s" $name]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $name]] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        regexp {_(tie[0-9]+)$} [$inst getName] -> role
        if {$net eq "NULL"} {
            append row [format " %s open" $role]
            continue
        }
        set pins [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr pins
            }
        }
        incr tie_nets
        append row [format " %s %d" $role $pins]
        if {$pins > $::spare_tie_fanout} {
            lappend overloaded "[$net getName] $pins pins"
        }
    }
    say $row
}

# USE
set history {}
if {[info exists ::env(START_DATABASE)]} {
    set history $::env(START_DATABASE)
}
set previous [dict create]
set missing_starts {}
set used_rows {}
foreach start $history {
    if {![file isfile $start]} {
        lappend missing_starts $start
        continue
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start
    set start_used [used_spares [[$start_db getChip] getBlock]]
    odb::dbDatabase_destroy $start_db
    set new {}
    foreach name [dict keys $start_used] {
        if {![dict exists $previous $name]} {
            lappend new $name
        }
    }
    lappend used_rows [list $start [dict size $start_used] $new]
    set previous $start_used
}
set used [used_spares $block]
set new {}
foreach name [dict keys $used] {
    if {![dict exists $previous $name]} {
        lappend new $name
    }
}
lappend used_rows [list "$path (this database)" [dict size $used] $new]

say ""
say "SPARES USED"
say [format "%-64s %6s %6s" database used new]
foreach row $used_rows {
    lassign $row name count names
    say [format "%-64s %6d %6d" $name $count [llength $names]]
}
foreach row [lrange $used_rows 0 end-1] {
    lassign $row name count names
    if {[llength $names]} {
        say "Newly used in $name: [join [lsort -dictionary $names] { }]"
    }
}
if {[dict size $used]} {
    say ""
    say [format "%-26s %-18s %-4s %s" spare master new connection]
    foreach name [lsort -dictionary [dict keys $used]] {
        say [format "%-26s %-18s %-4s %s" $name [[[dict get $spares $name] getMaster] getName] \
            [expr {$name in $new ? "yes" : ""}] [dict get $used $name]]
    }
} else {
    say "No spare is used in this database."
}

# CHECKS
say ""
set count [dict size $spares]
if {[llength $missing_starts]} {
    result 0 start-database "missing: [first $missing_starts]"
}
if {[llength $unnamed]} {
    result 0 spare-names "spares outside the naming of the insertion: [first $unnamed]"
}
result [expr {![llength $no_properties]}] spare-properties [expr {[llength $no_properties] ?
    "spares without the properties of the insertion: [first $no_properties]" :
    "$count spares with region, place and master, and each flop with its clock"}]
result [expr {![llength $under_plan]}] spare-plan [expr {[llength $under_plan] ?
    "regions under the plan: [join $under_plan {; }]" : "every region holds its planned clusters in full"}]
result [expr {![llength $outside]}] spare-radius [expr {[llength $outside] ?
    "region spares beyond the radius: [first $outside]" : "every region spare within its radius"}]
result [expr {![llength $moved]}] spare-places [expr {[llength $moved] ?
    "spares moved: [first $moved]" : "$count spares at their recorded places"}]
result [expr {![llength $not_firm]}] spare-firm [expr {[llength $not_firm] ?
    "spares not FIRM: [first $not_firm]" : "$count spares FIRM"}]
result [expr {![llength $resized]}] spare-masters [expr {[llength $resized] ?
    "spares with another master: [first $resized]" : "$count spares on their recorded masters"}]
result [expr {![llength $unpowered]}] spare-supplies [expr {[llength $unpowered] ?
    "supply pins off VDD or VSS: [first $unpowered]" : "every spare supply pin on VDD or VSS"}]
result [expr {![llength $off_clock]}] spare-clocks [expr {[llength $off_clock] ?
    "spare flops off their region's clock: [first $off_clock]" : "every spare flop on its region's clock port"}]
result [expr {$tie_nets && ![llength $overloaded]}] spare-ties [expr {[llength $overloaded] ?
    "tie nets over $::spare_tie_fanout pins: [first $overloaded]" :
    "$tie_nets tie nets, none over $::spare_tie_fanout pins"}]

# DECAP
# A placed database holds no decap yet, so DECAP=0 leaves it out there.
if {[info exists ::env(DECAP)] && $::env(DECAP) eq "0"} {
    say [format "%-6s%-18s %s" SKIP decap "not checked (DECAP=0)"]
    finish
}
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}
set decap [dict create]
set unlocked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $decap_masters} {
        continue
    }
    dict incr decap [list $master [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend unlocked [$inst getName]
    }
}
set decap_cells 0
set per_master [dict create]
say ""
say "DECAP"
say [format "%-18s %-10s %8s" master status cells]
foreach key [lsort [dict keys $decap]] {
    say [format "%-18s %-10s %8d" {*}$key [dict get $decap $key]]
    incr decap_cells [dict get $decap $key]
    dict incr per_master [lindex $key 0] [dict get $decap $key]
}
say ""
result [expr {$decap_cells && ![llength $unlocked]}] decap [expr {!$decap_cells ? "no decap cell in the database" :
    ([llength $unlocked] ? "decap cells not LOCKED: [first $unlocked]" : "$decap_cells cells, all LOCKED")}]

# Capacitance of each decap master, in farads, written from the kit's models
set capacitance_file flow/decap_capacitance.tcl
if {[info exists ::env(DECAP_CAPACITANCE)]} {
    set capacitance_file $::env(DECAP_CAPACITANCE)
}
if {[file isfile $capacitance_file]} {
    source $capacitance_file
}
if {![info exists ::decap_capacitance]} {
    result 0 decap-capacitance "$capacitance_file is missing or sets no ::decap_capacitance"
    finish
}
set total 0.0
set unknown {}
dict for {master cells} $per_master {
    if {![dict exists $::decap_capacitance $master]} {
        lappend unknown $master
        continue
    }
    set total [expr {$total + $cells * [dict get $::decap_capacitance $master]}]
}
result [expr {$decap_cells && ![llength $unknown]}] decap-capacitance [expr {[llength $unknown] ?
    "no capacitance in $capacitance_file for $unknown" : [format "%.2f pF in %d cells" [expr {$total * 1e12}] $decap_cells]}]
finish
