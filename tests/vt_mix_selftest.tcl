# Bad input for the Vt-mix check: a copy of a database with most cells swapped to SLVT
#
# Usage: openroad -exit -no_init tests/vt_mix_selftest.tcl with VT_MIX_ODB (the source)
# and VT_MIX_BAD_ODB (the copy to write) set in the environment.

read_db $::env(VT_MIX_ODB)
set db [ord::get_db]
set swapped 0
set total 0

# Swap every LVT cell that has an SLVT twin. The held spare gates refuse a new master, so
# they keep theirs.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [$inst isDoNotTouch]} {
    continue
  }
  incr total
  set twin [$db findMaster "${stem}SL"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "vt-mix selftest: swapped $swapped of $total LVT cells to SLVT"
if {$swapped == 0} {
  puts "vt-mix selftest: FAIL no cell could be swapped"
  exit 1
}
write_db $::env(VT_MIX_BAD_ODB)
