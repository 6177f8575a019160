# Faults of the chains around the spares: a spare flop stitched into a
# chain, taking a chained flop's QN on its SI and feeding the next flop
# (spare_chained), and a chain cut before a flop (chain_cut).
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
if {[info exists ::env(FAULT_SLICE_LEF)]} {
  read_lef $::env(FAULT_SLICE_LEF)
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

set link NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && ![string match spare_* [[$iterm getInst] getName]]} {
      set link $iterm
      break
    }
  }
  if {$link ne "NULL"} {
    break
  }
}
if {$link eq "NULL"} {
  error "no flop drives the SI of another"
}

if {$::env(FAULT) eq "chain_cut"} {
  $link disconnect
  puts "chain cut before [[$link getInst] getName]"
  write_def $::env(FAULT_OUT)
  exit
}
if {$::env(FAULT) ne "spare_chained"} {
  error "unknown fault $::env(FAULT)"
}

set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_sdff* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no spare flop in $::env(FAULT_DEF)"
}
set chained [$link getNet]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chained
$link disconnect
set onward [odb::dbNet_create $block [$spare getName]_chained]
[$spare findITerm QN] connect $onward
$link connect $onward
puts "[$spare getName] stitched in before [[$link getInst] getName]"
write_def $::env(FAULT_OUT)
