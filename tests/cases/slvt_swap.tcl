set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Swap RVT and LVT logic cells for their SLVT twins until a third of the
# logic cells are SLVT, above the 28% that the specification allows.
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  lappend logic $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set target [expr {int(ceil([llength $logic] / 3.0))}]
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "$slvt of [llength $logic] logic cells are SLVT"
write_def $::env(CASE_OUT)
