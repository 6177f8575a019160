# The top's own chains, one clock each. The scan flops of a clock are cut into
# vertical strips of equal count, one chain a strip, which runs down the
# west half of its strip and back up the east half, so that it starts and
# ends near its ports on the north edge. The slices' chains are wired in the
# RTL and are left alone.
proc stitch_top_chains {domains flop_pattern sync_pattern} {
  set block [ord::get_db_block]
  set band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set summary {}

  foreach {clock ports} $domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![string match {spare_[gc][0-9][0-9]_*} [$inst getName]]
          && [regexp $flop_pattern [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [center $inst] 0] $inst]
      }
    }
    set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
    set total [llength $flops]
    set chain_count [llength $ports]
    if {$total < 2 * $chain_count} {
      error "scan: only $total scan flops on $clock for $chain_count chains"
    }

    set lengths {}
    foreach port_index $ports {
      set chain [llength $lengths]
      set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band] \
        [lreverse [serpentine [lrange $strip $half end] $band]]]

      # a chain must not end on the first stage of a synchronizer
      set last [expr {[llength $order] - 1}]
      while {$last >= 0 && [regexp $sync_pattern [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan: chain $port_index holds synchronizer stages only"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
        [$block findBTerm "scan_in\[$port_index\]"] connect $previous
      }
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }

      # the RTL ties the scan output low, the chain now drives it
      set port [$block findBTerm "scan_out\[$port_index\]"]
      set tied [$port getNet]
      if {$tied ne "NULL"} {
        $port disconnect
        if {[$tied getName] eq [$port getName]} {
          $tied rename "[$port getName]_tied"
        }
        remove_unloaded_tie $tied
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port_index"]
      $buffer setLocation {*}[[lindex $order end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set out [odb::dbNet_create $block [$port getName]]
      $port connect $out
      [$buffer findITerm Y] connect $out
      lappend lengths [llength $order]
    }
    lappend summary "$clock [join $lengths /]"
  }
  puts "scan: chains [join $summary {, }]"

  set loose {}
  foreach inst [$block getInsts] {
    if {![string match {spare_[gc][0-9][0-9]_*} [$inst getName]] && [regexp $flop_pattern [[$inst getMaster] getName]]
        && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "scan: [llength $loose] scan flops on no chain, such as [lindex $loose 0]"
  }
}
