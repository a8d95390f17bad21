# Fill and final database

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_stage $result_dir/5_eco4.odb

# Fill every row gap with decap first, then filler
filler_placement $fill_cells
check_placement -verbose

# Connect the supplies of fill and decap, and stop on any pin left open
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "final: $open_supplies supply pins are unconnected"
}

# Count the empty sites left in the rows, where every standard cell stands after check_placement
set block [ord::get_db_block]
set row_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    incr row_width [expr {[[$row getBBox] xMax] - [[$row getBBox] xMin]}]
}
set cell_width 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_width [[$inst getMaster] getWidth]
    }
}
set empty_sites [expr {($row_width - $cell_width) / $site_width}]
puts "final: $empty_sites empty sites in [llength [$block getRows]] rows"
if {$empty_sites > 0} {
    error "final: $empty_sites sites are not filled"
}

report_design_area
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
puts "final: wrote $result_dir/6_final.odb and $result_dir/6_final.def"

# Boxes for the layout picture
source flow/layout_boxes.tcl
write_layout_boxes $result_dir/reports/6_final_boxes.txt
