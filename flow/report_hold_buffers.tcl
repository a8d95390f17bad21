# Hold buffers by endpoint class

source flow/settings.tcl
source flow/load.tcl

read_platform_lefs
read_stage $::env(ODB)
set block [ord::get_db_block]

# Return the class of one load pin: a macro input, a flop's scan input, scan enable or data input,
# a clock gate or other logic
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
        if {$pin in {SI SE}} {
            return [expr {$pin eq "SI" ? "scan" : "enable"}]
        }
        return data
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return logic
}

# Follow each hold buffer forward through other hold buffers and plain buffers to the loads that end its chain
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
set counts {}
foreach class {macro scan enable data gate port logic} {
    dict set counts $class 0
}
foreach inst $hold_buffers {
    set classes {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] > 0} {
            dict set classes port 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]] || [string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load getFirstOutput] getNet]
            } else {
                dict set classes [load_class $iterm] 1
            }
        }
    }
    # Count a buffer once, under the first class that it serves in this order
    foreach class {macro scan enable data gate port logic} {
        if {[dict exists $classes $class]} {
            dict incr counts $class
            break
        }
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set lines [list [format "hold buffers: %d in %s, for %d flops and %d cells" [llength $hold_buffers] $::env(ODB) \
    $flops [llength [$block getInsts]]]]
foreach class {macro scan enable data gate port logic} {
    lappend lines [format "hold buffers: %-6s %6d" $class [dict get $counts $class]]
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
