set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
set level $::env(SPARE_LEVEL)
if {$level eq "slice"} {
  set out_dir $::env(SLICE_BUILD)
  set sdc $::env(SLICE_SDC)
} elseif {$level eq "top"} {
  set out_dir $::env(TOP_BUILD)
  set sdc $::env(TOP_SDC)
} else {
  error "detour: SPARE_LEVEL is slice or top, not '$level'"
}
source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)
set report_file $::env(SPARE_DETOUR_REPORT)
set work_dir [file rootname $report_file]
file delete $report_file
file mkdir $work_dir

# layout and timing at the slow corner
read_db $out_dir/6_final.odb
source $flow_dir/common/physical.tcl
if {$level eq "slice"} {
  source $flow_dir/common/timing.tcl
} else {
  source $flow_dir/top/timing.tcl
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set spef_file $out_dir/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef_file
}
set scene slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wires, as M5 with the platform's figures
# Routed nets of 8 um or more in the slice extract at about 0.16 fF/um, a
# little under M5's 0.17 and M4's 0.19. A spare beside the logic is joined
# with 1 um each way, and one across the group's reach with 20 um each way.
set wire_layer M5
set adjacent_length 1.0
set detour_length 20.0
set ladder_sections 10
set_wire_rc -signal -layer $wire_layer
set wire_cap [expr {[est::wire_signal_capacitance [sta::find_scene $scene]] * 1e9}]
set wire_res [expr {[est::wire_signal_resistance [sta::find_scene $scene]] * 1e-6}]
if {$wire_cap <= 0 || $wire_res <= 0} {
  error "detour: no wire model for $wire_layer"
}

# A NAND2 used as an inverter has both inputs on the net. The second input
# hangs off the first through a strap of 0.2 um of the same wire.
set strap_length 0.2

# spare cells tried at each stage
# Each entry is the spare (by function), its inputs, and a master swapped
# in for the session only. The swapped INVx1 and NAND2x1 stand where the
# group's x2 cells stand, so they show what a weaker spare would pay.
set cases [list \
  [list buf0 A {}] \
  [list inv0 A {}] \
  [list inv0 A INVx1_ASAP7_75t_R] \
  [list nand20 {A B} {}] \
  [list nand20 {A B} NAND2x1_ASAP7_75t_R]]
set case_functions [lsort -unique [lmap entry $cases {lindex $entry 0}]]

# One stage is measured at each of this many groups, nearest first.
set stage_count 8
set search_limit 2000

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $::dbu}]
}

proc sta_pin {iterm} {
  set name "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "detour: the timer has no pin $name"
  }
  return $pin
}

proc flip_flop {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} {
    return 0
  }
  return [regexp {^(ASYNC_|DFF|SDF)} [get_property $cells ref_name]]
}

# groups of the plan, each found by its first buffer
set plan_file $out_dir/spares_plan.tsv
if {![file exists $plan_file]} {
  error "detour: no spare plan $plan_file"
}
set spares {}
set handle [open $plan_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name kind
  if {$kind ne "group"} {
    continue
  }
  foreach function $case_functions {
    if {[$block findInst ${name}_$function] eq "NULL"} {
      error "detour: the plan lists $name, but ${name}_$function is not in the layout"
    }
  }
  lappend spares [$block findInst ${name}_buf0]
}
close $handle
if {![llength $spares]} {
  error "detour: the plan lists no spare group"
}

# candidate stages
# A stage is a logic gate's output net and one logic load of it, served by
# the spare buffer nearest to both ends.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      set usable 0
      break
    }
    if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB[0-9]|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {![regexp {^(ASYNC_|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        set driver $iterm
      }
    } elseif {[$iterm isInputSignal] && ![regexp {^(CLK|SE|SI)$} [[$iterm getMTerm] getName]]} {
      lappend loads $iterm
    }
  }
  if {!$usable || $driver eq "" || ![llength $loads]} {
    continue
  }
  foreach load $loads {
    set nearest ""
    set nearest_key 0
    foreach spare $spares {
      set key [expr {max([distance [$driver getInst] $spare], [distance [$load getInst] $spare])}]
      if {$nearest eq "" || $key < $nearest_key} {
        set nearest $spare
        set nearest_key $key
      }
    }
    lappend candidates [list $nearest_key [$net getName] $driver $load $nearest]
  }
}
set candidates [lsort -real -index 0 [lsort -index 1 $candidates]]
puts "detour: [llength $candidates] candidate stages"

# stages on timed register-to-register paths, one at each group
set stages {}
set used {}
set tried 0
foreach candidate $candidates {
  lassign $candidate key net_name driver load spare
  if {$spare in $used} {
    continue
  }
  if {[incr tried] > $search_limit || [llength $stages] == $stage_count} {
    break
  }
  set driver_pin [sta_pin $driver]
  set load_pin [sta_pin $load]
  set ends [find_timing_paths -through $driver_pin -through $load_pin -path_delay max -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set path [lindex $ends 0]
  if {[get_property $path startpoint_clock] eq "" || [get_property $path endpoint_clock] eq ""} {
    continue
  }
  if {![flip_flop [get_property $path startpoint]] || ![flip_flop [get_property $path endpoint]]} {
    continue
  }
  set input_pin ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq $driver_pin} {
      set input_pin $previous
      break
    }
    set previous $pin
  }
  if {$input_pin eq "" || [get_cells -of_objects $input_pin] ne [get_cells -of_objects $driver_pin]} {
    continue
  }
  lappend used $spare
  lappend stages [dict create net $net_name driver $driver load $load spare $spare input $input_pin \
    driver_pin $driver_pin load_pin $load_pin group [string range [plain_name [$spare getName]] 0 end-5] \
    start [get_full_name [get_property $path startpoint]] \
    end [get_full_name [get_property $path endpoint]]]
}
if {![llength $stages]} {
  error "detour: no logic net near a spare lies on a timed register-to-register path ($tried tried)"
}

# extracted parasitics of the chosen nets
set wanted {}
foreach stage $stages {
  lappend wanted [plain_name [dict get $stage net]] [plain_name [[[dict get $stage load] getInst] getName]]
}
set handle [open $spef_file]
set header {}
while {[gets $handle line] >= 0} {
  if {[string match {\*NAME_MAP*} $line]} {
    break
  }
  if {[string match {\*D_NET*} $line] || [string match {\*PORTS*} $line]} {
    error "detour: $spef_file has no name map"
  }
  lappend header $line
}
set name_map [dict create]
set ref_of [dict create]
while {[gets $handle line] >= 0} {
  if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
    break
  }
  if {[regexp {^\*([0-9]+)\s+(\S+)} $line -> index name]} {
    dict set name_map $index $name
    if {[plain_name $name] in $wanted} {
      dict set ref_of [plain_name $name] *$index
    }
  }
}
foreach name $wanted {
  if {![dict exists $ref_of $name]} {
    error "detour: $spef_file does not name $name"
  }
}
set net_refs [dict create]
foreach stage $stages {
  dict set net_refs [dict get $ref_of [plain_name [dict get $stage net]]] 1
}
set extracted [dict create]
while {![string match {\*D_NET*} $line] && [gets $handle line] >= 0} {}
while {![eof $handle]} {
  if {[regexp {^\*D_NET\s+(\S+)} $line -> ref] && [dict exists $net_refs $ref]} {
    set lines [list $line]
    while {[gets $handle line] >= 0} {
      lappend lines $line
      if {[string match {\*END*} $line]} {
        break
      }
    }
    dict set extracted $ref $lines
  }
  gets $handle line
}
close $handle
foreach ref [dict keys $net_refs] {
  if {![dict exists $extracted $ref] || ![string match {\*END*} [lindex [dict get $extracted $ref] end]]} {
    error "detour: $spef_file has no whole D_NET for $ref"
  }
}

# Rewritten nets keep the extracted file's escaped names. Caps are
# {node value} and resistors {from to value}, in pF and ohm.
proc spef_name {ref} {
  if {[regexp {^\*([0-9]+)(.*)$} $ref -> index rest] && [dict exists $::name_map $index]} {
    return "[dict get $::name_map $index]$rest"
  }
  return $ref
}

proc spef_net {net conns caps resistors} {
  set total 0.0
  foreach cap $caps {
    set total [expr {$total + [lindex $cap end]}]
  }
  set lines [list "*D_NET $net $total" *CONN {*}$conns *CAP]
  set count 0
  foreach cap $caps {
    lappend lines "[incr count] [join $cap { }]"
  }
  lappend lines *RES
  set count 0
  foreach resistor $resistors {
    lappend lines "[incr count] [join $resistor { }]"
  }
  lappend lines *END {}
  return $lines
}

# A wire of the given length from node 'from' to node 'to' as a ladder of
# equal sections, with half a section's cap at each end.
proc ladder {net from to length first} {
  global wire_cap wire_res ladder_sections
  set section_cap [expr {$wire_cap * $length / $ladder_sections * 1e-3}]
  set section_res [expr {$wire_res * $length / $ladder_sections}]
  set nodes [list $from]
  for {set index 1} {$index < $ladder_sections} {incr index} {
    lappend nodes "$net:[expr {$first + $index}]"
  }
  lappend nodes $to
  set caps {}
  foreach node $nodes {
    set share [expr {$node eq $from || $node eq $to ? 0.5 : 1.0}]
    lappend caps [list $node [expr {$share * $section_cap}]]
  }
  set resistors {}
  for {set index 0} {$index < $ladder_sections} {incr index} {
    lappend resistors [list [lindex $nodes $index] [lindex $nodes [expr {$index + 1}]] $section_res]
  }
  return [list $caps $resistors]
}

# The extracted net of a stage, as it is, or with the load's node made
# internal and a wire of the given length from there to a spare's inputs.
proc extracted_net {stage {pins {}} {master {}} {length 0.0}} {
  global extracted ref_of wire_res wire_cap strap_length
  set net_ref [dict get $ref_of [plain_name [dict get $stage net]]]
  set load [dict get $stage load]
  set load_node "[dict get $ref_of [plain_name [[$load getInst] getName]]]:[[$load getMTerm] getName]"
  set net [spef_name $net_ref]
  set joint "$net:90000"
  set conns {}
  set caps {}
  set resistors {}
  set section ""
  foreach line [lrange [dict get $extracted $net_ref] 1 end-1] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    if {[lindex $fields 0] in {*CONN *CAP *RES}} {
      set section [lindex $fields 0]
      continue
    }
    set fields [lmap field $fields {
      expr {[llength $pins] && $field eq $load_node ? $joint : [spef_name $field]}
    }]
    switch -- $section {
      *CONN {
        if {[lindex $fields 1] ne $joint} {
          lappend conns [join $fields { }]
        }
      }
      *CAP { lappend caps [lrange $fields 1 end] }
      *RES { lappend resistors [lrange $fields 1 end] }
    }
  }
  if {[llength $pins]} {
    foreach pin $pins {
      lappend conns "*I $pin I *D $master"
    }
    set first_pin [lindex $pins 0]
    lassign [ladder $net $joint $first_pin $length 90000] ladder_caps ladder_resistors
    foreach cap $ladder_caps {
      lassign $cap node value
      set index [lsearch -exact -index 0 $caps $node]
      if {$index >= 0 && [llength [lindex $caps $index]] == 2} {
        lset caps $index 1 [expr {[lindex $caps $index 1] + $value}]
      } else {
        lappend caps $cap
      }
    }
    lappend resistors {*}$ladder_resistors
    foreach pin [lrange $pins 1 end] {
      lappend caps [list $pin [expr {$wire_cap * $strap_length * 1e-3}]]
      lappend resistors [list $first_pin $pin [expr {$wire_res * $strap_length}]]
    }
  }
  return [spef_net $net $conns $caps $resistors]
}

proc wire_net {net driver driver_master load load_master length} {
  lassign [ladder $net $driver $load $length 0] caps resistors
  return [spef_net $net [list "*I $driver O *D $driver_master" "*I $load I *D $load_master"] $caps $resistors]
}

proc annotate {name nets} {
  global header work_dir
  set file [file join $work_dir $name.spef]
  set handle [open $file w]
  puts $handle [join $header \n]
  foreach lines $nets {
    puts $handle [join $lines \n]
  }
  close $handle
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

# Delay from the driver's input to the load pin on the worst late path,
# for each edge at the driver's output. An inverting spare turns the edge
# at the load, so every case is compared at the same driver edge. With a
# spare cell in the stage, the arrival at its input is kept as well.
proc measure {stage {cell {}}} {
  set from [dict get $stage input]
  set driver_pin [dict get $stage driver_pin]
  set to [dict get $stage load_pin]
  set result {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -through $from -${edge}_through $driver_pin -through $to -path_delay max \
      -scenes $::scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "detour: no path from [get_full_name $from] with the driver's output on $edge to [get_full_name $to]"
    }
    set path [lindex $ends 0]
    set arrivals [dict create]
    set cell_input ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      dict set arrivals $pin [get_property $point arrival]
      if {$cell ne "" && $cell_input eq "" && [string first $cell/ $pin] == 0} {
        set cell_input $pin
      }
    }
    set wanted [list [get_full_name $from] [get_full_name $driver_pin] [get_full_name $to]]
    if {$cell ne ""} {
      lappend wanted $cell/Y
    }
    foreach pin $wanted {
      if {![dict exists $arrivals $pin]} {
        error "detour: the path with [get_full_name $driver_pin] on $edge does not pass $pin"
      }
    }
    if {$cell ne "" && $cell_input eq "$cell/Y"} {
      error "detour: the path with [get_full_name $driver_pin] on $edge passes no input of $cell"
    }
    set start [dict get $arrivals [get_full_name $from]]
    set delay [expr {[dict get $arrivals [get_full_name $to]] - $start}]
    set to_cell [expr {$cell ne "" ? [dict get $arrivals $cell_input] - $start : 0.0}]
    dict set result $edge [dict create delay $delay to_cell $to_cell slack [get_property $path slack]]
  }
  return $result
}

proc same_timing {stage reference what} {
  set again [measure $stage]
  foreach edge {rise fall} {
    set gap [expr {abs([dict get $again $edge delay] - [dict get $reference $edge delay])}]
    if {$gap > 0.01} {
      error [format "detour: %s, %s times %.3f ps off the extracted net" [dict get $stage net] $what $gap]
    }
  }
}

# The spares and their tie nets are dont_touch. The flags are cleared in
# this session only, which never writes the database back.
proc free_spare {spare} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $net setDoNotTouch 0
      disconnect_pin [plain_name [$net getName]] [plain_name [$spare getName]]/[[$iterm getMTerm] getName]
    }
  }
}

# The stage with a spare cell put in front of the load, joined by wires of
# the given length each way, then put back as it was.
proc splice {stage cell inputs length name} {
  set net [plain_name [dict get $stage net]]
  set load [dict get $stage load]
  set load_inst [plain_name [[$load getInst] getName]]
  set load_term [[$load getMTerm] getName]
  set load_master [[[$load getInst] getMaster] getName]
  set load_node "[spef_name [dict get $::ref_of $load_inst]]:$load_term"
  set master [[[$::block findInst $cell] getMaster] getName]
  set out detour_out

  disconnect_pin $net $load_inst/$load_term
  foreach pin $inputs {
    connect_pin $net $cell/$pin
  }
  make_net $out
  connect_pin $out $cell/Y
  connect_pin $out $load_inst/$load_term
  annotate $name [list [extracted_net $stage [lmap pin $inputs {string cat $cell : $pin}] $master $length] \
    [wire_net $out $cell:Y $master $load_node $load_master $length]]
  set result [measure $stage $cell]

  disconnect_pin $out -all
  foreach pin $inputs {
    disconnect_pin $net $cell/$pin
  }
  delete_net $out
  connect_pin $net $load_inst/$load_term
  return $result
}

# each stage as extracted, then through each spare beside the logic and
# across the detour
set results {}
set labels {}
set number 0
foreach stage $stages {
  incr number
  set group [dict get $stage group]

  # The net is first read back through this script's own writer, and must
  # time as the extracted file does.
  set before [measure $stage]
  annotate echo$number [list [extracted_net $stage]]
  same_timing $stage $before "read back"

  set timings [dict create]
  foreach entry $cases {
    lassign $entry function inputs stand_in
    set cell ${group}_$function
    set spare [$block findInst $cell]
    set master [[$spare getMaster] getName]
    free_spare $spare
    if {$stand_in ne "" && ![replace_cell $cell $stand_in]} {
      error "detour: $cell does not take $stand_in"
    }
    set label [string map {_ASAP7_75t_R {}} [[$spare getMaster] getName]]
    dict set timings $label [dict create cell $cell \
      adjacent [splice $stage $cell $inputs $adjacent_length stage${number}_${label}_adjacent] \
      detour [splice $stage $cell $inputs $detour_length stage${number}_${label}_detour]]
    if {$stand_in ne "" && ![replace_cell $cell $master]} {
      error "detour: $cell does not go back to $master"
    }
  }
  set labels [dict keys $timings]

  # back as it was, which the next stages may share
  annotate echo$number [list [extracted_net $stage]]
  same_timing $stage $before "restored"

  lappend results [dict merge $stage [dict create before $before timings $timings]]
}

# report
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set median [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
  return [list [lindex $values 0] $median [lindex $values end]]
}

set handle [open $report_file w]
puts $handle "== spare detour, [$block getName], corner $scene (SS)"
puts $handle "layout $out_dir/6_final.odb with $spef_file"
puts $handle [format "wire model %s: %.4f fF/um, %.2f ohm/um, as a ladder of %d sections" $wire_layer $wire_cap \
  $wire_res $ladder_sections]
foreach {label length} [list adjacent $adjacent_length detour $detour_length] {
  puts $handle [format "%-8s %4.1f um each way: %.2f fF and %.0f ohm each, %.2f fF in all" $label $length \
    [expr {$wire_cap * $length}] [expr {$wire_res * $length}] [expr {2 * $wire_cap * $length}]]
}
puts $handle "The input wire leaves the extracted net at the load pin's node. The output wire is a new net"
puts $handle "from the spare's output to the load pin."
puts $handle "INVx1 and NAND2x1 are the group's INVx2 and NAND2x2 with the master swapped for this session only."
puts $handle [format "A NAND2 has the net on both inputs, strapped by %.1f um of the same wire." $strap_length]
puts $handle "Delays are from the driver's input to the load pin on the worst late path through the stage,"
puts $handle "by edge at the driver's output, in ps."
puts $handle "  as is     as extracted"
puts $handle "  adjacent  with the spare spliced in before the load"
puts $handle "  detour    the same across the detour"
puts $handle "  own       adjacent minus as is"
puts $handle "  cost      detour minus adjacent"
puts $handle "  at input  the part of the cost reached at the spare's input"

set detour_rows {}
set own_rows {}
set number 0
foreach result $results {
  incr number
  set driver_inst [[dict get $result driver] getInst]
  set load_inst [[dict get $result load] getInst]
  set spare [dict get $result spare]
  set slack [expr {min([dict get $result before rise slack], [dict get $result before fall slack])}]
  puts $handle ""
  puts $handle [format "stage %d: net %s, fanout %d, from %s (%s) to %s/%s (%s)" $number \
    [plain_name [dict get $result net]] [expr {[llength [[$block findNet [dict get $result net]] getITerms]] - 1}] \
    [get_full_name [dict get $result input]] [[$driver_inst getMaster] getName] [plain_name [$load_inst getName]] \
    [[[dict get $result load] getMTerm] getName] [[$load_inst getMaster] getName]]
  puts $handle [format "  path %s to %s, slack %.1f as extracted" [dict get $result start] [dict get $result end] \
    $slack]
  puts $handle [format "  group %s, its buffer %.1f um from the driver and %.1f um from the load" \
    [dict get $result group] [distance $driver_inst $spare] [distance $load_inst $spare]]
  puts $handle [format "  %-8s %-15s %-4s %8s %8s %8s %8s %8s %8s" cell instance edge "as is" adjacent detour own \
    cost "at input"]
  set detour_row [list $number [plain_name [dict get $result net]] [[$driver_inst getMaster] getName] \
    [dict get $result group]]
  set own_row $detour_row
  foreach label $labels {
    set timing [dict get $result timings $label]
    set worst_cost ""
    set worst_own ""
    foreach edge {rise fall} {
      set as_is [dict get $result before $edge delay]
      set adjacent [dict get $timing adjacent $edge]
      set detour [dict get $timing detour $edge]
      set own [expr {[dict get $adjacent delay] - $as_is}]
      set cost [expr {[dict get $detour delay] - [dict get $adjacent delay]}]
      set at_input [expr {[dict get $detour to_cell] - [dict get $adjacent to_cell]}]
      puts $handle [format "  %-8s %-15s %-4s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [dict get $timing cell] \
        $edge $as_is [dict get $adjacent delay] [dict get $detour delay] $own $cost $at_input]
      if {$worst_cost eq "" || $cost > [lindex $worst_cost 0]} {
        set worst_cost [list $cost $at_input]
      }
      if {$worst_own eq "" || $own > $worst_own} {
        set worst_own $own
      }
    }
    lappend detour_row {*}$worst_cost
    lappend own_row $worst_own
  }
  lappend detour_rows $detour_row
  lappend own_rows $own_row
}

set label_count [llength $labels]
puts $handle ""
puts $handle "== detour cost, detour minus adjacent, worse edge, ps"
puts $handle [format "%-5s %-12s %-20s %-10s" stage net driver group][join [lmap label $labels {format %9s $label}] {}]
foreach row $detour_rows {
  puts $handle [format "%-5d %-12s %-20s %-10s" {*}[lrange $row 0 3]][join [lmap {cost at_input} [lrange $row 4 end] {
    format %9.1f $cost}] {}]
}
foreach name {least median most} index {0 1 2} {
  set line [format "%-50s" $name]
  for {set column 0} {$column < $label_count} {incr column} {
    set values [lmap row $detour_rows {lindex $row [expr {4 + 2 * $column}]}]
    append line [format %9.1f [lindex [spread $values] $index]]
  }
  puts $handle $line
}
set line [format "%-50s" "median at input"]
for {set column 0} {$column < $label_count} {incr column} {
  append line [format %9.1f [lindex [spread [lmap row $detour_rows {lindex $row [expr {5 + 2 * $column}]}]] 1]]
}
puts $handle $line

puts $handle ""
puts $handle "== own delay of the spare, adjacent minus as is, worse edge, ps"
puts $handle [format "%-5s %-12s %-20s %-10s" stage net driver group][join [lmap label $labels {format %9s $label}] {}]
foreach row $own_rows {
  puts $handle [format "%-5d %-12s %-20s %-10s" {*}[lrange $row 0 3]][join [lmap value [lrange $row 4 end] {
    format %9.1f $value}] {}]
}
foreach name {least median most} index {0 1 2} {
  set line [format "%-50s" $name]
  for {set column 0} {$column < $label_count} {incr column} {
    append line [format %9.1f [lindex [spread [lmap row $own_rows {lindex $row [expr {4 + $column}]}]] $index]]
  }
  puts $handle $line
}
close $handle
set handle [open $report_file]
puts [read $handle]
close $handle
