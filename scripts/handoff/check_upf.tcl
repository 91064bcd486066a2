# Hand-off power intent check, in tclsh
#
# OpenROAD's read_upf knows no supply port, net or set, nor power states, so
# the file is run here in a safe interpreter that records each UPF command and
# knows no other.

lassign $argv upf top_netlist partition_netlist partition_master modes

proc say {text} {
  puts "handoff: riesa_tss: $text"
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Record the UPF 2.1 commands that the power intent may use, each with its options
set commands {
  upf_version set_scope create_supply_port create_supply_net connect_supply_net create_supply_set
  create_power_domain add_power_state set_isolation
}
set records {}
proc record {command args} {
  lappend ::records [list $command $args]
}
set upf_interp [interp create -safe]
foreach command $commands {
  $upf_interp alias $command record $command
}
if {[catch {$upf_interp eval [read_text $upf]} result]} {
  fail "$upf: $result"
}

# Options of a recorded command as a dict, repeated options gathered in a list
proc options {words} {
  set found {}
  set name ""
  foreach word [lrange $words 1 end] {
    if {[string match -* $word]} {
      set name $word
      dict lappend found $name
    } elseif {$name ne ""} {
      dict lappend found $name $word
    }
  }
  return $found
}

proc commands_named {command} {
  set found {}
  foreach record $::records {
    if {[lindex $record 0] eq $command} {
      lappend found [lindex $record 1]
    }
  }
  return $found
}

# Supply ports and nets, joined
set supplies {VDD_AON VDD_SHD VSS}
foreach supply $supplies {
  if {[lsearch -index 0 [commands_named create_supply_port] $supply] < 0} {
    fail "no supply port $supply"
  }
  if {[lsearch -index 0 [commands_named create_supply_net] $supply] < 0} {
    fail "no supply net $supply"
  }
}

# Supply sets by name, with their power net
set supply_power {}
foreach words [commands_named create_supply_set] {
  foreach function [dict get [options $words] -function] {
    if {[lindex $function 0] eq "power"} {
      dict set supply_power [lindex $words 0] [lindex $function 1]
    }
  }
}

# Domains: the scope on VDD_AON and the partitions as the VDD_SHD elements
set partitions [lsort [lmap {match name} [regexp -all -inline -line "^\\s*$partition_master\\s+(\\S+)\\s*\\(" \
  [read_text $top_netlist]] {set name}]]
if {[llength $partitions] == 0} {
  fail "$top_netlist places no $partition_master"
}
set switched ""
foreach words [commands_named create_power_domain] {
  set domain [lindex $words 0]
  set settings [options $words]
  set primary [lindex [dict get $settings -supply] 0 1]
  set power [dict get $supply_power $primary]
  if {[dict exists $settings -include_scope] && $power ne "VDD_AON"} {
    fail "the scope's domain $domain is on $power"
  }
  if {[dict exists $settings -elements]} {
    set elements [lsort [concat {*}[dict get $settings -elements]]]
    if {$power ne "VDD_SHD" || $elements ne $partitions} {
      fail "domain $domain holds $elements on $power, and the partitions are $partitions on VDD_SHD"
    }
    set switched $domain
  }
}
if {$switched eq ""} {
  fail "no domain holds the partitions"
}

# A power state for each mode, named as the mode
set states {}
foreach words [commands_named add_power_state] {
  foreach index [lsearch -all -exact $words -state] {
    lappend states [string tolower [lindex $words [expr {$index + 1}]]]
  }
}
foreach mode $modes {
  if {$mode ni $states} {
    fail "no power state for the mode $mode"
  }
}

# Isolation of every partition output: clamp to 0 on VDD_AON, in the parent
set outputs [lsort [lmap {match name} [regexp -all -inline -line {^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} \
  [read_text $partition_netlist]] {set name}]]
set isolated {}
foreach words [commands_named set_isolation] {
  set strategy [lindex $words 0]
  set settings [options $words]
  foreach {option wanted} [list -domain $switched -clamp_value 0 -location parent] {
    if {[dict get $settings $option] ne $wanted} {
      fail "isolation $strategy has $option [dict get $settings $option], not $wanted"
    }
  }
  set supply [dict get $settings -isolation_supply]
  if {[dict get $supply_power $supply] ne "VDD_AON"} {
    fail "isolation $strategy is supplied from $supply, not from VDD_AON"
  }
  foreach element [concat {*}[dict get $settings -elements]] {
    lappend isolated $element
  }
}
set missing {}
foreach partition $partitions {
  foreach output $outputs {
    if {"$partition/$output" ni $isolated} {
      lappend missing $partition/$output
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] partition outputs without isolation, such as [lrange $missing 0 4]"
}
say "$upf: [llength $records] commands, domains on VDD_AON and VDD_SHD, states $states,\
  [llength $outputs] outputs of each of [llength $partitions] partitions clamped to 0 on VDD_AON"
