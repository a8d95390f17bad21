# Spare cell table

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        error "views_spares: set $name"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Return the port that a clock pin's net comes from, through the tree's buffers and clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Collect the groups and their centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}
if {[dict size $groups] == 0} {
    error "views_spares: $::env(ODB) holds no spare cells"
}

set file [open $::env(OUT).new w]
puts $file "# Spare cells of [$block getName], written by flow/views_spares.tcl from [file tail $::env(ODB)]; places in um, lower-left corners"
puts $file "group,group_x,group_y,clock,instance,cell,x,y,orientation,dont_touch"
set cells 0
foreach number [lsort -integer [dict keys $groups]] {
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $number]]
    set x_sum 0
    set y_sum 0
    set clock ""
    foreach inst $members {
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$inst findITerm CLK] ne "NULL"} {
            set clock [clock_port_of $inst]
        }
    }
    set centre_x [um [expr {$x_sum / [llength $members]}]]
    set centre_y [um [expr {$y_sum / [llength $members]}]]
    foreach inst $members {
        set box [$inst getBBox]
        puts $file [join [list $number $centre_x $centre_y $clock [$inst getName] [[$inst getMaster] getName] \
            [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [expr {[$inst isDoNotTouch] ? "yes" : "no"}]] ,]
        incr cells
    }
}
close $file
file rename -force $::env(OUT).new $::env(OUT)
puts "views_spares: [dict size $groups] groups, $cells cells in $::env(OUT)"
