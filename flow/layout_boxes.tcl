# Box list for the layout picture

# Write the die, every instance by kind and every signal pin, one box a line in um
proc write_layout_boxes {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file_name w]
    set die [$block getDieArea]
    puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
        } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
            set kind flop
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set kind buffer
        } elseif {[regexp {^TAPCELL} $master]} {
            set kind tap
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        puts $channel "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            puts $channel "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
    close $channel
}
