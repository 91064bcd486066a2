# Spare cells after a metal-only change

# Spare list with each cell marked as used or free: a used cell has an
# input off its cluster's tie net, and every free one is still a spare as the
# release left it. The change is read back from DEF, which keeps no
# dont_touch flag, so that flag is not checked here.
proc write_eco_spare_list {file} {
  set block [ord::get_db_block]
  set prefix $::spare_prefix
  set faults {}
  set used_count 0
  set lines [list "name,master,cluster,x_um,y_um,orientation,clock,chain,place,used"]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match "$prefix*" [$inst getName]]} {
      lappend spares $inst
    }
  }
  foreach inst [lsort -command compare_names $spares] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp "^$prefix\(.+\)_\(tie|flop|\[a-z\]+\\d*_\\d+\)\$" $name -> cluster kind]} {
      lappend faults "$name is no spare cell's name"
      continue
    }
    set low [$block findNet "$prefix${cluster}_low"]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }

    # A cell is used once an input leaves the tie net
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $low} {
        set used 1
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$used && $kind ne "tie" && [$iterm isInputSignal] && $net eq "NULL"} {
        lappend faults "$name/$pin is used and open"
      }
      if {$used && [$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
        lappend faults "$name/$pin is used and drives nothing"
      }
      if {!$used && $kind ni {tie flop} && [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend faults "$name/$pin is free and drives [$net getName]"
      }
    }

    # A flop, used or free, stays on its clock and its chain
    set clock ""
    set chain ""
    set place ""
    if {$kind eq "flop"} {
      set clock [lindex [clock_root [$inst findITerm CLK]] 0]
      lassign [chain_place $inst] chain place
      if {$clock eq "" || $chain eq "" || [[$inst findITerm SE] getNet] eq "NULL"} {
        lappend faults "$name is off its clock, scan enable or chain"
      }
    }
    incr used_count $used
    set box [$inst getBBox]
    lappend lines [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" $name $master $cluster \
                     [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $clock $chain $place \
                     [expr {$used ? "yes" : "no"}]]
  }
  foreach fault $faults {
    puts "Spare fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] spare faults"
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Spare list: [llength $spares] cells, $used_count used, written to $file"
}
