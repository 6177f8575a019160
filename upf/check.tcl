set upf_file $::env(UPF_FILE)
set top $::env(UPF_TOP)
set out_dir $::env(UPF_OUT)
set rtl_files [expr {[info exists ::env(UPF_RTL)] ? $::env(UPF_RTL) : ""}]
set switched_master [expr {[info exists ::env(UPF_SWITCHED_MASTER)] ? $::env(UPF_SWITCHED_MASTER) : ""}]
set extra_lefs [expr {[info exists ::env(UPF_LEFS)] ? $::env(UPF_LEFS) : ""}]
set_thread_count $::env(THREADS)
file mkdir $out_dir

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "UPF fault: $message"
}

# physical and timing views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}

# A block that has no LEF yet gets a pin-only stand-in made from its
# Verilog ports, with VDD and VSS added as supply pins.
proc blackbox_lef {module verilog lef} {
  set text [read [open $verilog]]
  if {![regexp -indices "\nmodule $module\\M" $text start]} {
    error "module $module not found in $verilog"
  }
  set body [string range $text [lindex $start 1] [string first "\nendmodule" $text [lindex $start 1]]]
  set pins {}
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend pins [list $name $direction]
      } else {
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          lappend pins [list "$name\[$index\]" $direction]
        }
      }
    }
  }
  set width [expr {max(50.0, 0.144 * [llength $pins] + 2.0)}]
  set file [open $lef w]
  puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO $module\n  CLASS BLOCK ;"
  puts $file "  ORIGIN 0 0 ;\n  SIZE [format %.3f $width] BY 50.000 ;"
  set x 1.0
  foreach pin $pins {
    lassign $pin name direction
    puts $file "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
    puts $file "    PORT\n      LAYER M5 ;\n        RECT [format %.3f $x] 49.900 [format %.3f [expr {$x + 0.024}]] 50.000 ;\n    END\n  END $name"
    set x [expr {$x + 0.144}]
  }
  foreach {name use y} {VDD POWER 10.0 VSS GROUND 20.0} {
    puts $file "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;"
    puts $file "    PORT\n      LAYER M7 ;\n        RECT 1.000 $y [format %.3f [expr {$width - 1.0}]] [expr {$y + 1.0}] ;\n    END\n  END $name"
  }
  puts $file "END $module\nEND LIBRARY"
  close $file
  return [llength $pins]
}

if {[info exists ::env(UPF_BLACKBOX)]} {
  lassign $::env(UPF_BLACKBOX) module verilog
  if {[[ord::get_db] findMaster $module] eq "NULL"} {
    set lef $out_dir/${module}_blackbox.lef
    set count [blackbox_lef $module $verilog $lef]
    read_lef $lef
    puts "UPF check: $module has no LEF, so a stand-in with its $count ports and VDD and VSS is used"
  }
}

# design
if {[info exists ::env(UPF_DEF)]} {
  read_def $::env(UPF_DEF)
} else {
  read_verilog $::env(UPF_NETLIST)
  link_design $top
}
set block [ord::get_db_block]

# Instance names differ between netlists in escapes and in the divider, so
# both sides are compared with backslashes dropped and '.' as the divider.
proc plain_name {name} {
  string map {/ . \\ {}} $name
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}

proc find_instance {name} {
  set key [plain_name $name]
  if {[dict exists $::instances $key]} {
    return [dict get $::instances $key]
  }
  return ""
}

# instance pin of a path such as u_slice0/cpl_data[5]
proc find_pin {path} {
  set cut [string last / $path]
  if {$cut < 0} {
    return ""
  }
  set inst [find_instance [string range $path 0 [expr {$cut - 1}]]]
  if {$inst eq ""} {
    return ""
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# IEEE 1801-2013 options of each command used here: options that take a
# value, flags, options that may repeat, options that take a name and a
# body (-state NAME {...}), and the allowed values.
set grammar {
  upf_version {args 1 keys {} flags {}}
  create_supply_port {args 1 keys {-direction -domain} flags {}
    values {-direction {in out inout}}}
  create_supply_net {args 1 keys {-domain -resolve} flags {-reuse}}
  connect_supply_net {args 1 keys {-ports -pins -cells -domain -vct} flags {}}
  create_supply_set {args 1 keys {-function -reference_gnd} flags {-update} repeat {-function}}
  create_power_domain {args 1 keys {-elements -exclude_elements -supply -available_supplies -define_func_type}
    flags {-atomic -update -include_scope} repeat {-supply -define_func_type}}
  add_power_state {args 1 keys {-state} flags {-update} repeat {-state} pairs {-state}}
  set_isolation {args 1 required {-domain}
    keys {-domain -elements -exclude_elements -source -sink -diff_supply_only -use_equivalence -applies_to
      -applies_to_boundary -applies_to_clamp -applies_to_sink_off_clamp -applies_to_source_off_clamp
      -location -clamp_value -isolation_signal -isolation_sense -isolation_supply -name_prefix -name_suffix
      -instance}
    flags {-no_isolation -force_isolation -update}
    values {-applies_to {inputs outputs both} -applies_to_boundary {lower upper both}
      -location {self other parent fanout} -isolation_sense {high low}}}
  map_isolation_cell {args 1 required {-domain} keys {-domain -elements -lib_cells -lib_cell_type -lib_model_name}
    flags {}}
  set_level_shifter {args 1 required {-domain}
    keys {-domain -elements -exclude_elements -source -sink -use_equivalence -applies_to -applies_to_boundary
      -rule -threshold -location -input_supply -output_supply -internal_supply -name_prefix -name_suffix -instance}
    flags {-no_shift -force_shift -update}
    values {-applies_to {inputs outputs both} -rule {low_to_high high_to_low both}
      -location {self other parent fanout automatic}}}
  power_state {args 1 keys {-logic_expr -supply_expr -power_expr -simstate} flags {-legal -illegal -update}
    values {-simstate {NORMAL CORRUPT_ON_ACTIVITY CORRUPT_STATE_ON_ACTIVITY CORRUPT_ON_CHANGE
      CORRUPT_STATE_ON_CHANGE CORRUPT NOT_NORMAL}}}
}

# name and options of one command, a repeated option as a list
proc parse_options {command words} {
  set rule [dict get $::grammar $command]
  set keys [dict get $rule keys]
  set flags [dict get $rule flags]
  set repeat [expr {[dict exists $rule repeat] ? [dict get $rule repeat] : {}}]
  set values [expr {[dict exists $rule values] ? [dict get $rule values] : {}}]
  set pairs [expr {[dict exists $rule pairs] ? [dict get $rule pairs] : {}}]
  set positional {}
  set options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $keys} {
      incr index
      if {$index >= [llength $words]} {
        fault "$command: $word needs a value"
        break
      }
      set value [lindex $words $index]
      if {$word in $pairs} {
        incr index
        if {$index >= [llength $words]} {
          fault "$command: $word needs a name and a body"
          break
        }
        set value [list $value [lindex $words $index]]
      }
      if {[dict exists $values $word] && $value ni [dict get $values $word]} {
        fault "$command: $word $value is not one of [dict get $values $word]"
      }
      if {$word in $repeat} {
        dict lappend options $word $value
      } elseif {[dict exists $options $word]} {
        fault "$command: $word given twice"
      } else {
        dict set options $word $value
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      fault "$command: unknown option $word"
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != [dict get $rule args]} {
    fault "$command: expected [dict get $rule args] name, got '$positional'"
  }
  if {[dict exists $rule required]} {
    foreach key [dict get $rule required] {
      if {![dict exists $options $key]} {
        fault "$command [lindex $positional 0]: $key is required"
      }
    }
  }
  return [list [lindex $positional 0] $options]
}

# OpenROAD reads part of UPF itself. Its commands are kept, and are given
# the options they know after the full command has been checked here.
namespace eval openroad_upf {}
foreach command {create_power_domain set_isolation set_level_shifter} {
  rename ::$command ::openroad_upf::$command
}

proc forward {command name options known} {
  set words {}
  foreach key $known {
    if {[dict exists $options $key]} {
      if {$key in {-update -no_shift -force_shift}} {
        lappend words $key
      } else {
        lappend words $key [dict get $options $key]
      }
    }
  }
  ::openroad_upf::$command {*}$words $name
}

set version ""
set supply_ports {}
set supply_nets {}
set connections {}
set supply_sets {}
set domains {}
set states {}
set isolations {}
set isolation_cells {}
set level_shifters {}

proc upf_version {args} {
  lassign [parse_options upf_version $args] ::version
}

proc create_supply_port {args} {
  lassign [parse_options create_supply_port $args] name options
  dict set ::supply_ports $name $options
}

proc create_supply_net {args} {
  lassign [parse_options create_supply_net $args] name options
  lappend ::supply_nets $name
}

proc connect_supply_net {args} {
  lassign [parse_options connect_supply_net $args] name options
  if {$name ni $::supply_nets} {
    fault "connect_supply_net: supply net $name was not created"
  }
  foreach port [expr {[dict exists $options -ports] ? [dict get $options -ports] : {}}] {
    dict lappend ::connections $name $port
  }
}

proc create_supply_set {args} {
  lassign [parse_options create_supply_set $args] name options
  set functions {}
  foreach function [dict get $options -function] {
    lassign $function role net
    if {$role ni {power ground nwell pwell deepnwell deeppwell}} {
      fault "create_supply_set $name: unknown function $role"
    }
    if {$net ni $::supply_nets} {
      fault "create_supply_set $name: supply net $net was not created"
    }
    dict set functions $role $net
  }
  foreach role {power ground} {
    if {![dict exists $functions $role]} {
      fault "create_supply_set $name: no $role function"
    }
  }
  dict set ::supply_sets $name $functions
}

proc create_power_domain {args} {
  lassign [parse_options create_power_domain $args] name options
  set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : {}}]
  set primary ""
  foreach supply [expr {[dict exists $options -supply] ? [dict get $options -supply] : {}}] {
    lassign $supply handle set
    if {$handle eq "primary"} {
      set primary $set
    }
    if {$set ni [dict keys $::supply_sets]} {
      fault "create_power_domain $name: supply set $set was not created"
    }
  }
  if {$primary eq ""} {
    fault "create_power_domain $name: no primary supply set"
  }
  foreach element $elements {
    if {$element ne "." && [find_instance $element] eq ""} {
      fault "create_power_domain $name: element $element is not an instance of $::top"
    }
    dict for {other domain} $::domains {
      if {$element in [dict get $domain elements]} {
        fault "create_power_domain $name: element $element is already in $other"
      }
    }
  }
  dict set ::domains $name [dict create elements $elements primary $primary]
  forward create_power_domain $name $options {-elements}
}

proc add_power_state {args} {
  lassign [parse_options add_power_state $args] name options
  if {$name ni [concat [dict keys $::supply_sets] [dict keys $::domains]]} {
    fault "add_power_state: $name is neither a supply set nor a power domain"
  }
  foreach state [dict get $options -state] {
    lassign $state state_name body
    lassign [parse_options power_state [list $state_name {*}$body]] -> state_options
    dict set ::states $name $state_name $state_options
  }
}

proc set_isolation {args} {
  lassign [parse_options set_isolation $args] name options
  dict set ::isolations $name $options
  forward set_isolation $name $options {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location -update}
}

proc map_isolation_cell {args} {
  lassign [parse_options map_isolation_cell $args] name options
  if {![dict exists $::isolations $name]} {
    fault "map_isolation_cell: no isolation strategy $name"
  } elseif {[dict get $::isolations $name -domain] ne [dict get $options -domain]} {
    fault "map_isolation_cell $name: domain differs from the strategy's"
  }
  foreach cell [dict get $options -lib_cells] {
    if {[get_lib_cells -quiet */$cell] eq ""} {
      fault "map_isolation_cell $name: no library cell $cell"
    }
  }
  dict set ::isolation_cells $name [dict get $options -lib_cells]
}

proc set_level_shifter {args} {
  lassign [parse_options set_level_shifter $args] name options
  dict set ::level_shifters $name $options
  forward set_level_shifter $name $options {-domain -elements -exclude_elements -source -sink -applies_to
    -applies_to_boundary -rule -threshold -location -input_supply -output_supply -internal_supply
    -name_prefix -name_suffix -no_shift -force_shift -update}
}

read_upf -file $upf_file
write_upf $out_dir/[file rootname [file tail $upf_file]]_openroad.upf

if {$version ne "2.1"} {
  fault "upf_version is '$version', and this check knows the options of 2.1"
}

# supply ports
# In a layout each supply port is a supply net that reaches pins of the
# block (bumps at the top), and each such net is a supply port.
dict for {port options} $supply_ports {
  set nets [dict keys [dict filter $connections script {net ports} {expr {$port in $ports}}]]
  if {[llength $nets] != 1} {
    fault "supply port $port is connected to [llength $nets] supply nets"
  }
}
if {[info exists ::env(UPF_DEF)]} {
  set layout_supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
      lappend layout_supplies [$net getName]
    }
  }
  foreach port [dict keys $supply_ports] {
    if {$port ni $layout_supplies} {
      fault "supply port $port is no supply net with pins in the layout"
    }
  }
  foreach net $layout_supplies {
    if {![dict exists $supply_ports $net]} {
      fault "the layout's supply net $net is no supply port"
    }
  }
  puts "UPF check: supply ports [join [dict keys $supply_ports] {, }] checked against the layout's supply pins"
} else {
  puts "UPF check: the netlist has no supply pins, so the supply ports are not checked against it"
}

# bump map
if {[info exists ::env(UPF_BUMPS)]} {
  set bump_nets {}
  set file [open $::env(UPF_BUMPS)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] >= 2 && ![string match #* $line] && [lindex $fields 0] ne "name"} {
      lappend bump_nets [lindex $fields 1]
    }
  }
  close $file
  set bump_nets [lsort -unique $bump_nets]
  if {$bump_nets ne [lsort [dict keys $supply_ports]]} {
    fault "the bump map's nets ([join $bump_nets {, }]) differ from the supply ports"
  }
  puts "UPF check: bump map nets [join $bump_nets {, }]"
}

# supply states
# Each supply set state is a conjunction of 'function == `{FULL_ON, V}' or
# 'function == `{OFF}' terms.
set voltages {}
set switchable {}
dict for {name object_states} $states {
  if {![dict exists $supply_sets $name]} {
    continue
  }
  dict for {state options} $object_states {
    if {![dict exists $options -supply_expr]} {
      fault "$name state $state has no supply expression"
      continue
    }
    foreach term [split [string map {&& \x01} [dict get $options -supply_expr]] \x01] {
      if {![regexp {^\s*(\w+)\s*==\s*`\{\s*(FULL_ON|OFF)\s*(?:,\s*([0-9.]+)\s*)?\}\s*$} $term -> role value volts]} {
        fault "$name state $state: cannot read '[string trim $term]'"
        continue
      }
      if {![dict exists $supply_sets $name $role]} {
        fault "$name state $state: $name has no $role function"
      }
      if {$value eq "FULL_ON" && $role eq "power"} {
        if {$volts eq ""} {
          fault "$name state $state: FULL_ON without a voltage"
        }
        dict lappend voltages $name $volts
      }
      if {$value eq "OFF" && $role eq "power"} {
        lappend switchable $name
      }
    }
  }
}

# domain states as conjunctions of SET == STATE
proc state_terms {expression} {
  set terms {}
  foreach term [split [string map {&& \x01} $expression] \x01] {
    if {![regexp {^\s*(\w+)\s*==\s*(\w+)\s*$} $term -> set state]} {
      fault "cannot read '[string trim $term]'"
      continue
    }
    if {![dict exists $::states $set $state]} {
      fault "'[string trim $term]' names no state of a supply set"
    }
    dict set terms $set $state
  }
  return $terms
}

set top_domains [dict keys [dict filter $domains script {name domain} {expr {"." in [dict get $domain elements]}}]]
if {[llength $top_domains] != 1} {
  fault "[llength $top_domains] domains hold the top scope, expected one"
}
set top_domain [lindex $top_domains 0]
set always_on [expr {$top_domain eq "" ? "" : [dict get $domains $top_domain primary]}]
if {[dict size $domains] > 1 && $always_on in $switchable} {
  fault "the top domain's supply set $always_on can be off"
}

set system_states {}
dict for {name object_states} $states {
  if {[dict exists $domains $name]} {
    dict for {state options} $object_states {
      if {![dict exists $options -logic_expr]} {
        fault "$name state $state has no logic expression"
        continue
      }
      dict set system_states "$name $state" [state_terms [dict get $options -logic_expr]]
    }
  }
}

# switchable domains on and off
dict for {name domain} $domains {
  set primary [dict get $domain primary]
  if {$primary ni $switchable || $name eq $top_domain} {
    continue
  }
  set off 0
  set on 0
  dict for {state terms} $system_states {
    if {[dict exists $terms $primary] && [dict exists $terms $always_on]} {
      set level [dict get $states $primary [dict get $terms $primary] -supply_expr]
      if {[string match "*power*OFF*" $level]} {
        incr off
      } else {
        incr on
      }
    }
  }
  if {!$off || !$on} {
    fault "no system state has $name both on and off under $always_on"
  }
}

# switched blocks
if {$switched_master ne ""} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $switched_master} {
      continue
    }
    incr found
    set home ""
    dict for {name domain} $domains {
      if {[plain_name [$inst getName]] in [lmap element [dict get $domain elements] {plain_name $element}]} {
        set home $name
      }
    }
    if {$home eq "" || [dict get $domains $home primary] ni $switchable} {
      fault "[$inst getName] ($switched_master) is not in a switchable domain"
    }
  }
  if {!$found} {
    fault "no instance of $switched_master in $top"
  }
}

# supply pins of hard macros
# A macro's power pin must be on the power net of its domain's primary
# supply set, and its ground pin on the ground net.
dict for {net ports} $connections {
  foreach port $ports {
    if {[string first / $port] < 0} {
      if {![dict exists $supply_ports $port]} {
        fault "connect_supply_net $net: no supply port $port"
      }
      continue
    }
    set inst [find_instance [file dirname $port]]
    set pin [file tail $port]
    if {$inst eq ""} {
      fault "connect_supply_net $net: no instance for $port"
      continue
    }
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
      fault "connect_supply_net $net: $port is not a supply pin"
      continue
    }
    set role [expr {[$mterm getSigType] eq "POWER" ? "power" : "ground"}]
    if {[info exists ::env(UPF_DEF)]} {
      set actual [[$inst findITerm $pin] getNet]
      if {$actual eq "NULL" || [$actual getName] ne $net} {
        fault "$port is on [expr {$actual eq "NULL" ? "no net" : [$actual getName]}] in the layout, not on $net"
      }
    }
    dict for {name domain} $domains {
      if {[plain_name [$inst getName]] in [lmap element [dict get $domain elements] {plain_name $element}]} {
        set expected [dict get $supply_sets [dict get $domain primary] $role]
        if {$expected ne $net} {
          fault "$port is on $net, but the $role of $name is $expected"
        }
      }
    }
  }
}

# inputs and output function of a library cell, for one output or the first
proc cell_function {master {output ""}} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return ""
  }
  set inputs {}
  set function ""
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs [get_property $pin name]
    } elseif {$direction eq "output" && $function eq "" && $output in [list "" [get_property $pin name]]} {
      set function [$pin function]
    }
  }
  list $inputs $function
}

proc evaluate {function values} {
  set expression [string map {* && + || ' {}} $function]
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  expr "($expression) ? 1 : 0"
}

# Value of a net, 0, 1 or x, with the ports and registers of one case held.
# A register pin ending in N gives the complement. An unknown input is tried
# at both values, and the result is known where both agree.
proc net_value {case net} {
  set key "$case [$net getName]"
  if {[info exists ::net_values($key)]} {
    return $::net_values($key)
  }
  set ::net_values($key) x
  set held [lindex $::signal_cases $case 0]
  set value x
  foreach bterm [$net getBTerms] {
    if {[dict exists $held [$bterm getName]]} {
      set value [dict get $held [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set register ""
    dict for {pattern level} $held {
      if {[string match $pattern [plain_name [$inst getName]]]} {
        set register $level
      }
    }
    if {$register ne ""} {
      set value [expr {[string index $pin end] eq "N" ? !$register : $register}]
      break
    }
    lassign [cell_function [[$inst getMaster] getName] $pin] inputs function
    if {$function eq "" || [string match *IQ* $function]} {
      break
    }
    set levels {}
    set unknown {}
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      set level [expr {$input_net eq "NULL" ? "x" : [net_value $case $input_net]}]
      dict set levels $input $level
      if {$level eq "x"} {
        lappend unknown $input
      }
    }
    set results {}
    for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
      foreach input $unknown bit [lmap index [lsearch -all $unknown *] {expr {($code >> $index) & 1}}] {
        dict set levels $input $bit
      }
      lappend results [evaluate $function $levels]
    }
    set results [lsort -unique $results]
    set value [expr {[llength $results] == 1 ? $results : "x"}]
    break
  }
  set ::net_values($key) $value
  return $value
}

# first driver of a net that is no buffer or inverter, and the parity
proc enable_root {net} {
  set parity 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port [join $ports]" $parity]
    }
    set inst [$driver getInst]
    lassign [cell_function [[$inst getMaster] getName]] inputs function
    set function [string map {( {} ) {} " " {}} $function]
    if {[llength $inputs] == 1 && $function in [list [lindex $inputs 0] "![lindex $inputs 0]"]} {
      if {[string index $function 0] eq "!"} {
        set parity [expr {!$parity}]
      }
      set net [[$inst findITerm [lindex $inputs 0]] getNet]
      if {$net eq "NULL"} {
        return [list "open input of [$inst getName]" $parity]
      }
      continue
    }
    return [list "[$inst getName] ([[$inst getMaster] getName])" $parity]
  }
}

# isolation
# UPF_SIGNAL_CASES lists {held level} pairs: ports and register instances
# (glob) held at 0 or 1, and the isolation signal's level in the RTL.
set signal_cases [expr {[info exists ::env(UPF_SIGNAL_CASES)] ? $::env(UPF_SIGNAL_CASES) : {}}]
set isolated {}
set roots {}
dict for {name options} $isolations {
  set domain [dict get $options -domain]
  if {![dict exists $domains $domain]} {
    fault "set_isolation $name: no domain $domain"
    continue
  }
  set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : [dict get $domains $domain elements]}]
  foreach element $elements {
    if {$element ni [dict get $domains $domain elements]} {
      fault "set_isolation $name: $element is not in $domain"
    }
  }
  if {[dict exists $options -no_isolation]} {
    continue
  }
  set missing 0
  foreach key {-applies_to -clamp_value -isolation_signal -isolation_sense -isolation_supply -location -instance} {
    if {![dict exists $options $key]} {
      fault "set_isolation $name: $key is missing"
      incr missing
    }
  }
  if {$missing} {
    continue
  }
  set supply [dict get $options -isolation_supply]
  if {![dict exists $supply_sets $supply]} {
    fault "set_isolation $name: no supply set $supply"
  } elseif {$supply in $switchable} {
    fault "set_isolation $name: isolation supply $supply can be off"
  }
  set signal [dict get $options -isolation_signal]
  set sense [dict get $options -isolation_sense]
  if {![llength $signal_cases]} {
    fault "set_isolation $name: no cases of $signal are given, so the clamps cannot be checked against its sense"
  }
  set clamp [dict get $options -clamp_value]
  if {[dict get $options -applies_to] eq "outputs"} {
    foreach element $elements {
      dict lappend isolated $element $name
    }
  }

  # enable declared in the RTL and wired to each clamp group
  if {$rtl_files ne ""} {
    set rtl ""
    foreach file $rtl_files {
      append rtl [read [open $file]]
    }
    if {![regexp "\\m(logic|wire|reg|input)\\M\[^;\]*\\m$signal\\M" $rtl]} {
      fault "set_isolation $name: $signal is not declared in the RTL"
    }
    set groups [lsort -unique [lmap pair [dict get $options -instance] {lindex [split [lindex $pair 0] /] 0}]]
    foreach group $groups {
      if {![regexp "\\m$group\\s*\\((\[^;\]*)\\);" $rtl -> ports] || ![regexp "\\.\\w+\\s*\\(\\s*$signal\\s*\\)" $ports]} {
        fault "set_isolation $name: $group in the RTL does not take $signal"
      }
    }
  }

  # existing clamps, one on each output's own net
  set allowed [expr {[dict exists $isolation_cells $name] ? [dict get $isolation_cells $name] : {}}]
  set covered {}
  foreach pair [dict get $options -instance] {
    lassign $pair cell_path port_path
    set cell [find_instance $cell_path]
    set pin [find_pin $port_path]
    if {$cell eq ""} {
      set loads {}
      if {$pin ne "" && [$pin getNet] ne "NULL"} {
        foreach iterm [[$pin getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
          }
        }
      }
      fault "set_isolation $name: no clamp $cell_path, $port_path drives [expr {[llength $loads] ? [join $loads {, }] : "nothing"}]"
      continue
    }
    if {$pin eq "" || ![$pin isOutputSignal]} {
      fault "set_isolation $name: $port_path is not an output pin"
      continue
    }
    if {[plain_name [[$pin getInst] getName]] ni [lmap element $elements {plain_name $element}]} {
      fault "set_isolation $name: $port_path is not on an element of the strategy"
    }
    set master [[$cell getMaster] getName]
    if {$allowed ne "" && $master ni $allowed} {
      fault "set_isolation $name: $cell_path is a $master, not one of $allowed"
    }
    if {[string match "[plain_name [[$pin getInst] getName]].*" [plain_name [$cell getName]]]} {
      fault "set_isolation $name: $cell_path lies inside the switched instance"
    }
    dict incr covered [plain_name $port_path]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fault "set_isolation $name: $port_path is unconnected"
      continue
    }
    set data_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] eq $cell} {
        set data_pin [[$iterm getMTerm] getName]
      } elseif {[$iterm isInputSignal]} {
        fault "set_isolation $name: $port_path also reaches [[$iterm getInst] getName] without a clamp"
      }
    }
    foreach bterm [$net getBTerms] {
      fault "set_isolation $name: $port_path also reaches port [$bterm getName] without a clamp"
    }
    if {$data_pin eq ""} {
      fault "set_isolation $name: $cell_path does not take $port_path"
      continue
    }

    # The enable pin is the clamp's other input. The clamp must give the
    # clamp value for either data value while isolating, and pass the data
    # otherwise.
    lassign [cell_function $master] inputs function
    set enables [lsearch -all -inline -not -exact $inputs $data_pin]
    if {[llength $enables] != 1} {
      fault "set_isolation $name: $master has [llength $enables] inputs besides the data"
      continue
    }
    set enable_pin [lindex $enables 0]
    set enable_net [[$cell findITerm $enable_pin] getNet]
    if {$enable_net eq "NULL"} {
      fault "set_isolation $name: enable of $cell_path is open"
      continue
    }
    lassign [enable_root $enable_net] root parity
    dict lappend roots "$signal|$root|$parity" $cell_path

    # Each case holds ports and registers at levels that give the isolation
    # signal a known value in the RTL. The clamp must then give the clamp
    # value if that value is the isolating one, and pass the data if not.
    for {set case 0} {$case < [llength $signal_cases]} {incr case} {
      set level [lindex $signal_cases $case 1]
      set isolating [expr {$level == ($sense eq "high")}]
      set enable [net_value $case $enable_net]
      if {$enable eq "x"} {
        fault "set_isolation $name: enable of $cell_path is unknown with [lindex $signal_cases $case 0]"
        continue
      }
      foreach data {0 1} {
        set result [evaluate $function [dict create $data_pin $data $enable_pin $enable]]
        if {$isolating && $result ne $clamp} {
          fault "set_isolation $name: $cell_path ($function) does not give $clamp where $signal is $level"
          break
        }
        if {!$isolating && $result ne $data} {
          fault "set_isolation $name: $cell_path ($function) does not pass the data where $signal is $level"
          break
        }
      }
    }
  }

  # every output clamped exactly once
  foreach element $elements {
    set inst [find_instance $element]
    if {$inst eq ""} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set port [plain_name "$element/[[$iterm getMTerm] getName]"]
      if {![dict exists $covered $port]} {
        fault "set_isolation $name: output $port has no clamp"
      } elseif {[dict get $covered $port] > 1} {
        fault "set_isolation $name: output $port has [dict get $covered $port] clamps"
      }
    }
    puts "UPF check: $name covers [dict size $covered] pairs for $outputs outputs of $element"
  }
}

# All clamps of one signal share one driver and polarity, seen through the
# buffer tree.
foreach signal [lsort -unique [lmap key [dict keys $roots] {lindex [split $key |] 0}]] {
  set keys [lsearch -all -inline -glob [dict keys $roots] "$signal|*"]
  foreach key $keys {
    lassign [split $key |] -> root parity
    puts "UPF check: $signal reaches [llength [dict get $roots $key]] clamps from $root[expr {$parity ? ", inverted" : ""}]"
  }
  if {[llength $keys] > 1} {
    fault "the clamps of $signal have [llength $keys] different enable drivers"
  }
  puts "UPF check: every clamp of $signal evaluated in [llength $signal_cases] cases: [join [lmap case $signal_cases {format "%s gives %s" [lindex $case 0] [lindex $case 1]}] {; }]"
}

# isolation of every switchable domain
dict for {name domain} $domains {
  if {$name eq $top_domain || [dict get $domain primary] ni $switchable} {
    continue
  }
  foreach element [dict get $domain elements] {
    if {![dict exists $isolated $element]} {
      fault "outputs of $element in switchable $name have no isolation strategy"
    }
  }
}

# rail voltages without shifters
dict for {name options} $level_shifters {
  if {![dict exists $options -no_shift]} {
    continue
  }
  set levels [lsort -unique -real [concat {*}[lmap domain [dict keys $domains] {
    set primary [dict get $domains $domain primary]
    expr {[dict exists $voltages $primary] ? [dict get $voltages $primary] : {}}
  }]]]
  if {[llength $levels] != 1} {
    fault "set_level_shifter $name -no_shift with rails at [join $levels {, }] V"
  }
}

puts "UPF check: power domains [dict size $domains], supply sets [dict size $supply_sets], isolation strategies [dict size $isolations], system states [dict size $system_states]"
if {[llength $faults]} {
  puts "UPF check: [llength $faults] faults in $upf_file"
  exit 1
}
puts "UPF check: $upf_file passed"
