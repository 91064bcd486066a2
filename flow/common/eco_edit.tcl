# Metal-only edits of a released layout

source [file join $::env(FLOW_DIR) common setup.tcl]
set eco_dir $::env(ECO_DIR)
set edits_file $::env(ECO_EDITS)
file mkdir $eco_dir
read_db [file join $layout_dir 9_recovery.odb]
set block [ord::get_db_block]

# Find an object by its netlist name, brackets escaped or not
proc find_named {kind name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "edit list names no $kind $name in [$block getName]"
}

# Run a script on a net that is kept from repair, such as a spare cluster's
# tie net, and keep it so again
proc with_net_editable {net script} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $kept
}

# Read the edit list
set new_nets {}
set moves {}
set handle [open $edits_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      lappend new_nets [lindex $words 1]
    }
    connect {
      if {[llength $words] != 5} {
        error "$edits_file:$number: connect takes instance, pin, old net and new net"
      }
      lappend moves [lrange $words 1 end]
    }
    default {
      error "$edits_file:$number: unknown edit [lindex $words 0]"
    }
  }
}
close $handle

# Make the new nets
set edited {}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $block $name
  dict set edited $name 1
}

# Move each pin, after checking that it is where the list says
set cells {}
foreach move $moves {
  lassign $move inst_name pin_name old_name new_name
  set inst [find_named Inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set old [$iterm getNet]

  # A spare taken into use is kept from repair no longer
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  if {$old_name eq "-"} {
    if {$old ne "NULL"} {
      error "[$inst getName]/$pin_name is on [$old getName], the list says on no net"
    }
  } else {
    set listed [find_named Net $old_name]
    if {$old ne $listed} {
      set actual [expr {$old eq "NULL" ? "no net" : [$old getName]}]
      error "[$inst getName]/$pin_name is on $actual, the list says $old_name"
    }
    with_net_editable $old {$iterm disconnect}
    dict set edited [$old getName] 1
  }
  set new [find_named Net $new_name]
  with_net_editable $new [list $iterm connect $new]
  dict set edited [$new getName] 1
  dict set cells [$inst getName] 1
  puts "Edit: [$inst getName]/$pin_name from $old_name to $new_name"
}

# Every edited net keeps one driver, and no new net is left without a load
foreach name [dict keys $edited] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "edited net $name has $drivers drivers and $loads loads"
  }
}

# Take the edited nets' wiring off, for the router to lay again
foreach name [dict keys $edited] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Write the edited layout and the list of nets to route
set handle [open [file join $eco_dir edited_nets.txt] w]
foreach name [lsort [dict keys $edited]] {
  puts $handle $name
}
close $handle
write_db [file join $eco_dir 1_edit.odb]
write_def [file join $eco_dir 1_edit.def]
puts "Edited [llength $moves] pins on [dict size $cells] cells, [llength $new_nets] new nets, [dict size $edited] nets to route"
