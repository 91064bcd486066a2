# Hold buffer chains of the routed top and their worst hold paths

package require json

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set top          riesa_tss
set partition    tss_partition
set sram_masters {fakeram_256x64 fakeram7_64x256}
set mode         $::env(MODE)
set corner       $::env(CORNER)
set corner_tags  {slow SS fast FF}
set placed_def   [file join $build_dir $top place 4_detail_place.def]
set final_def    [file join $build_dir $top final $top.def]
set final_spef   [file join $build_dir $top final $top.spef]
set partition_dir [file join $build_dir $partition final]
set constraint_dir $::env(CONSTRAINT_DIR)
set out_dir      $::env(OUT_DIR)
set_thread_count 1

# Hold buffers as the repair names them
set hold_pattern {^hold[0-9]+$}
# Cells that pass a signal on unchanged, which the trace walks through
set buffer_pattern {^(BUF|HB)}

# Stop with a message and a failing exit code
proc fail {message} {
  puts stderr "hold_buffers: FAIL: $message"
  exit 1
}

# Check every input before reading any
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner"
}
foreach file [list $placed_def $final_def $final_spef [file join $partition_dir $partition.lef] \
                [file join $partition_dir ${partition}_$corner.lib] [file join $constraint_dir $mode.sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
file mkdir $out_dir
puts "hold_buffers: $mode at the $corner corner, routed $final_def, parasitics $final_spef"

# Read the instance names and masters of the placed DEF
proc def_components {file} {
  set handle [open $file]
  set inside 0
  set components [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set components [string map {\\ {}} $name] $master
    }
  }
  close $handle
  if {[dict size $components] == 0} {
    fail "no components in $file"
  }
  return $components
}
set placed [def_components $placed_def]
puts "hold_buffers: [dict size $placed] instances placed"

# Read the kit, the SRAMs and the partition's abstract, then the routed top
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $sram_masters {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_lef [file join $partition_dir $partition.lef]
read_def $final_def
set block [ord::get_db_block]

# Liberty of one corner: the kit's groups of every flavour, the SRAMs and the partition
set tag [dict get $corner_tags $corner]
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain \
      [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]]
    if {[llength $found] == 0} {
      fail "no $tag library for $group $flavour"
    }
    read_liberty [lindex $found end]
  }
}
foreach macro $sram_masters {
  read_liberty [file join $platform_dir lib NLDM $macro.lib]
}
read_liberty [file join $partition_dir ${partition}_$corner.lib]

# Read the constraints on the extracted wires, so that the port budgets
# count from the register nearest the mean arrival, and the wires once
# more after the constraints' loads, as the layout flow does
read_spef $final_spef
set ::clock_tree_built 1
read_sdc [file join $constraint_dir $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $final_spef

# Area of a master in um2
proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Kind of name that the repair or the tree builder gives a cell
proc name_prefix {name} {
  if {[regexp {_balance_[0-9]+$} $name]} {
    return balance
  }
  if {[regexp {^clock_buffer_} $name]} {
    return clock_buffer
  }
  if {![regexp {^[A-Za-z_]*[A-Za-z]} $name prefix]} {
    return synthesized
  }
  return $prefix
}

proc is_fill {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

# Count the instances added after placement by prefix and master
set added [dict create]
set added_count [dict create]
set fill_added 0
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  dict set final_names $name 1
  if {[dict exists $placed $name]} {
    continue
  }
  if {[is_fill [$master getName]]} {
    incr fill_added
    continue
  }
  set key [list [name_prefix $name] [$master getName]]
  dict incr added_count $key
  dict set added $key [expr {([dict exists $added $key] ? [dict get $added $key] : 0) + [master_area $master]}]
}
set removed [dict create]
dict for {name master} $placed {
  if {![dict exists $final_names $name]} {
    dict incr removed [name_prefix $name]
  }
}

# Write the added instances: prefix, master, count, area
proc write_rows {file rows} {
  set handle [open $file w]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}
set rows {}
foreach key [lsort [dict keys $added]] {
  lappend rows [list added {*}$key [dict get $added_count $key] [format %.4f [dict get $added $key]]]
}
lappend rows [list fill_added $fill_added]
lappend rows [list placed [dict size $placed]]
dict for {prefix count} $removed {
  lappend rows [list removed $prefix $count]
}
write_rows [file join $out_dir added.tsv] $rows

# Driver iterm or bterm of a net, and its loads
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Walk up from a net through buffers to the pin that drives the signal
proc upstream_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [input_net [$driver getInst]]
  }
  fail "buffer loop above net [$net getName]"
}

# Group the hold buffers into chains, each from a root whose input no hold buffer drives
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_insts $inst
  }
}
if {[llength $hold_insts] == 0} {
  fail "no hold buffers in $final_def"
}
set chains [dict create]
foreach inst $hold_insts {
  if {![is_buffer $inst]} {
    fail "hold instance [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  set driver [net_driver [input_net $inst]]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [regexp $hold_pattern [[$driver getInst] getName]]} {
    continue
  }
  set members {}
  set queue [list $inst]
  set loads 0
  while {[llength $queue]} {
    set queue [lassign $queue member]
    lappend members $member
    foreach iterm [[output_net $member] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp $hold_pattern [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [[output_net $member] getBTerms]]
  }
  dict set chains [$inst getName] [dict create members $members loads $loads \
    source [upstream_source [input_net $inst]]]
}
set chained 0
dict for {root chain} $chains {
  incr chained [llength [dict get $chain members]]
}
if {$chained != [llength $hold_insts]} {
  fail "$chained of [llength $hold_insts] hold buffers fall in chains"
}
puts "hold_buffers: [llength $hold_insts] hold buffers in [dict size $chains] chains"

# Clock port that reaches an instance's clock pin through the tree's
# buffers and inverters and through clock gates, or ""
proc clock_root {inst_name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [input_net [$driver getInst]]
    } else {
      return ""
    }
  }
  fail "clock loop above $inst_name"
}

# Time in ps from a report in seconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst hold path through a pin in one scene: a dict of its ends and clock figures, or {}
proc worst_path {pin_name} {
  set pin [get_pins $pin_name]
  # The report reaches a file but not a variable
  set json_file [file join $::out_dir path.json]
  report_checks -path_delay min -through $pin -format json -digits 3 > $json_file
  set handle [open $json_file]
  set text [read $handle]
  close $handle
  if {![regexp {\{"checks"} $text]} {
    return {}
  }
  set worst {}
  foreach check [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks] {
    if {![dict exists $check slack] || ($worst ne "" && [dict get $check slack] >= [dict get $worst slack])} {
      continue
    }
    set worst $check
  }
  if {$worst eq ""} {
    return {}
  }
  set source [dict get $worst source_path]
  set target [dict get $worst target_clock_path]
  set start_point [lindex $source 0]
  set start_pin [dict get $start_point pin]
  set launch_root ""
  set launch [ps [dict get $start_point arrival]]
  # A register's source path runs from its clock port through the tree to
  # its clock pin, and the pin after that launches the data
  if {[dict get $start_point instance] eq "" && $start_pin ne [dict get $worst startpoint]} {
    set index [lsearch -exact [lmap point $source {dict get $point instance}] [dict get $worst startpoint]]
    if {$index < 0} {
      fail "no clock pin of [dict get $worst startpoint] on its path through $pin_name"
    }
    set start_point [lindex $source $index]
    set launch [ps [dict get $start_point arrival]]
    set start_pin [dict get [lindex $source [expr {$index + 1}]] pin]
  }
  if {[dict get $start_point instance] ne ""} {
    set launch_root [clock_root [dict get $start_point instance]]
  }
  set end_point [lindex $source end]
  set hold_delay 0.0
  set previous ""
  foreach point $source {
    if {$previous ne "" && [dict get $point instance] eq [dict get $previous instance]
        && [regexp $::hold_pattern [dict get $point instance]]} {
      set hold_delay [expr {$hold_delay + [ps [dict get $point arrival]] - [ps [dict get $previous arrival]]}]
    }
    set previous $point
  }
  set capture_root [expr {[llength $target] ? [dict get [lindex $target 0] pin] : ""}]
  set capture [expr {[llength $target] ? [ps [dict get [lindex $target end] arrival]] : 0.0}]
  return [dict create slack [ps [dict get $worst slack]] \
    start $start_pin start_instance [dict get $start_point instance] \
    start_cell [dict get $start_point cell] start_clock [dict get $worst source_clock] launch_root $launch_root \
    end [dict get $worst endpoint] end_instance [dict get $end_point instance] end_cell [dict get $end_point cell] \
    end_clock [expr {[dict exists $worst target_clock] ? [dict get $worst target_clock] : ""}] \
    capture_root $capture_root launch $launch capture $capture margin [ps [dict get $worst margin]] \
    crpr [ps [dict get $worst crpr]] hold_delay $hold_delay]
}

# Write each chain's worst hold path: root, buffers, area, source, then the path's figures
set path_fields {slack start start_instance start_cell launch_root end end_instance end_cell capture_root
                 start_clock end_clock launch capture margin crpr hold_delay}
set rows {}
set started [clock seconds]
dict for {root chain} $chains {
  set members [dict get $chain members]
  set area 0.0
  foreach member $members {
    set area [expr {$area + [master_area [$member getMaster]]}]
  }
  set source [dict get $chain source]
  set row [list chain $root [llength $members] [format %.4f $area] [dict get $chain loads] \
             [expr {$source eq "NULL" || $source eq "" ? "" : [term_name $source]}] \
             [expr {$source ne "" && [string match *dbBTerm* $source] ? "port" : "pin"}]]
  set path [worst_path $root/A]
  if {$path eq ""} {
    lappend row untimed
  } else {
    lappend row timed
    foreach field $path_fields {
      set value [dict get $path $field]
      lappend row [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
    }
  }
  lappend rows $row
  if {[llength $rows] % 200 == 0} {
    puts "hold_buffers: [llength $rows] of [dict size $chains] chains timed, [expr {[clock seconds] - $started}] s"
  }
}
lappend rows [list fields {*}$path_fields]
write_rows [file join $out_dir chains_${mode}_$corner.tsv] $rows

# Write each chain's buffers by name, for the stage that put each in
set rows {}
dict for {root chain} $chains {
  foreach member [dict get $chain members] {
    lappend rows [list member $root [$member getName] [[$member getMaster] getName]]
  }
}
write_rows [file join $out_dir members_${mode}_$corner.tsv] $rows

# Arrival of a clock's rising edge at a pin, midway between early and late.
# The report reaches a file but not a variable.
proc pin_arrival {pin clock_name} {
  set text_file [file join $::out_dir arrival.txt]
  sta::redirect_file_begin $text_file
  report_arrival -digits 3 $pin
  sta::redirect_file_end
  set handle [open $text_file]
  set text [read $handle]
  close $handle
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Write the clock arrivals behind the classes: each register's, and each
# macro clock pin's with, for a partition, its view's insertion delay
source [file join flow common clocks.tcl]
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[on_block $pin]} {
      continue
    }
    set arrival [pin_arrival $pin $clock_name]
    if {$arrival ne ""} {
      lappend rows [list register $clock_name [get_full_name $pin] [format %.2f $arrival]]
    }
  }
}
set lib_file [file join $partition_dir ${partition}_$corner.lib]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "macro clock pin [get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock_name [get_name [lindex $clocks 0]]
    set inside ""
    if {[[$inst getMaster] getName] eq $partition} {
      set inside [format %.2f [view_insertion $lib_file [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]]
    }
    lappend rows [list macro $clock_name [get_full_name $pin] [format %.2f [pin_arrival $pin $clock_name]] $inside]
  }
}
write_rows [file join $out_dir clocks_${mode}_$corner.tsv] $rows
puts "hold_buffers: wrote $out_dir"
exit 0
