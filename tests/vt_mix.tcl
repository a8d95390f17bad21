# Threshold-voltage mix of a placed or routed database
#
# Usage: openroad -exit -no_init tests/vt_mix.tcl with VT_MIX_ODB set in the
# environment (VT_MIX_MAX_PCT optional, default 32).

set odb_file [expr {[info exists ::env(VT_MIX_ODB)] ? $::env(VT_MIX_ODB) : ""}]
set max_pct [expr {[info exists ::env(VT_MIX_MAX_PCT)] ? $::env(VT_MIX_MAX_PCT) : 32}]
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "vt-mix: FAIL database '$odb_file' not found"
  exit 1
}
read_db $odb_file

# Count standard cells by flavour, leaving out taps, fill and decap
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  incr total
}

# Judge the share
if {[llength $unknown] > 0} {
  puts "vt-mix: FAIL cells of unknown flavour: [lsort -unique $unknown]"
  exit 1
}
if {$total == 0} {
  puts "vt-mix: FAIL no standard cells in $odb_file"
  exit 1
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt-mix: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%), limit %s%%" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_pct $max_pct]
if {$slvt_pct > $max_pct} {
  puts "vt-mix: FAIL SLVT share above the limit"
  exit 1
}
puts "vt-mix: pass"
