# Hand-off session procedures

set level        $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set constraint_dir $::env(CONSTRAINT_DIR)

# Take the kit files, macro lists and corners from the flow's own settings
source [file join $flow_dir common procs.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir $level settings.tcl]

proc say {text} {
  puts "handoff: $::level: $text"
}

proc fail {text} {
  puts "handoff: $::level: FAIL: $text"
  exit 1
}

# Run a script and return what it reported, warnings included
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$result\n$text"
  }
  return $text
}

# Warnings of a report, less the lines that a pattern explains
proc warnings {text {explained {}}} {
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^Warning} $line]} {
      continue
    }
    set known 0
    foreach pattern $explained {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend found $line
    }
  }
  return $found
}

# Kit and SRAM Liberty of one corner, with the partition's hand-off view at the top
proc read_corner_liberty {flavours corner} {
  foreach lib [corner_libraries $flavours [dict get $::corner_tags $corner]] {
    read_liberty $lib
  }
  if {$::level eq "riesa_tss"} {
    read_liberty [file join $::handoff_dir "${::partition_master}_$corner.lib"]
  }
}

# Read a netlist at one corner and link it, failing on any cell without a view
proc link_netlist {netlist corner} {
  read_corner_liberty [netlist_flavours $netlist] $corner
  read_verilog $netlist
  set text [capture {link_design $::level}]
  foreach line [split $text "\n"] {
    if {[regexp {module (\S+) not found} $line -> cell]} {
      fail "$netlist: cell $cell has no Liberty view"
    }
  }
  set instances [llength [get_cells *]]
  if {$instances == 0} {
    fail "$netlist: linked no instance"
  }
  say "$netlist links at the $corner corner, $instances instances"
}

# Read the kit's abstracts, the SRAMs' and, at the top, the partition's
proc read_abstracts {} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach lef [cell_lefs {R L SL}] {
    read_lef $lef
  }
  foreach macro $::sram_masters {
    read_lef [file join $::platform_dir lef $macro.lef]
  }
  if {$::level eq "riesa_tss"} {
    read_lef [file join $::handoff_dir $::partition_master.lef]
  }
}

# Supply connections as the flow's power grid makes them: the partitions on
# VDD_SHD, every other cell on VDD_AON, and all on the common ground
proc connect_supplies {} {
  set block [ord::get_db_block]
  if {$::level eq "tss_partition"} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
  } else {
    set partitions {}
    foreach inst [insts_of $::partition_master] {
      lappend partitions [regsub -all {[\[\].\\$()*+?^{}|]} [$inst getName] {\\&}]
    }
    set pattern "^([join $partitions |])$"
    add_global_connection -net VDD_SHD -inst_pattern $pattern -pin_pattern {^VDD$} -power
    add_global_connection -net VDD_AON -inst_pattern "^(?!([join $partitions |])$).*" -pin_pattern {^VDD$} -power
  }
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Masters that carry no logic: taps, fill and decap
proc physical_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && [lsearch $masters $master] < 0} {
      lappend masters $master
    }
  }
  return $masters
}

# Count the netlist's port bits from its declarations
proc port_bit_count {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set count 0
  foreach {match range} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*[^;]+;} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      incr count [expr {abs($high - $low) + 1}]
    } else {
      incr count
    }
  }
  return $count
}
