# core_clk trunk at the top
#
# No row stands under the port, which is above slice 3, so the port buffer is placed at
# the east end of the band above slice 3. Global routing found no capacity for the
# trunk's vertical wires over the slices (M5 is inside their obstructions, and the
# router's layer assignment left M7 there unused), so every vertical wire runs in the
# east margin between the slices' obstructions and the core's edge: the port buffer
# drives a center buffer at the east end of the middle channel, and the center drives
# a tap at the east end of each of the two channels where a pair of slices' clock pins
# face each other, and a branch buffer at the edge of the top's strip. Each tap reaches
# its two pins along its channel. The slices add their own tree behind their pins, so
# the top's registers are delayed after the branch until their mean arrival meets that
# of the slices' registers.

# center of a shape, in database units
proc pme_trunk_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest row position to a point, on the site grid; the legalizer resolves overlaps
proc pme_trunk_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set right [expr {[$box xMax] - $width}]
    if {$right < [$box xMin]} { continue }
    set left [expr {min(max($x - $width / 2, [$box xMin]), $right)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $distance
}

proc pme_trunk_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $input setSigType CLOCK
  $output setSigType CLOCK
  set distance [pme_trunk_place $inst $x $y]
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] left bottom
  utl::info FLW 940 [format "clock trunk: %s (%s) at %.2f %.2f, %.2f um from its target" \
    $name $master [expr {double($left) / $um}] [expr {double($bottom) / $um}] [expr {double($distance) / $um}]]
  lappend ::pme_trunk_cells $inst
  return $inst
}

proc pme_clock_trunk {port} {
  set block [ord::get_db_block]
  set ::pme_trunk_cells {}
  set source [[$block findBTerm $port] getNet]

  # slice pins by height; neighbours from the south face each other across a channel
  set slice_pins {}
  set registers {}
  foreach iterm [$source getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [pme_trunk_center [$iterm getBBox]] x y
      lappend slice_pins [list $y $x $iterm]
    } else {
      lappend registers $iterm
    }
  }
  set slice_pins [lsort -integer -index 0 $slice_pins]
  if {[llength $slice_pins] % 2 || ![llength $slice_pins]} {
    utl::error FLW 941 "clock trunk: [llength $slice_pins] slice clock pins, expected pairs"
  }

  # taps
  # at the east end of the channel where a pair's pins face each other, in the column of
  # the port, which lies in the east margin
  lassign [pme_trunk_center [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] port_x port_y
  set center [odb::dbNet_create $block ${port}_center]
  set tap_y 0
  set count 0
  foreach {south north} $slice_pins {
    lassign $south south_y south_x south_pin
    lassign $north north_y north_x north_pin
    set y [expr {($south_y + $north_y) / 2}]
    set net [odb::dbNet_create $block ${port}_[[$south_pin getInst] getName]_[[$north_pin getInst] getName]]
    pme_trunk_buffer clock_trunk_tap$count BUFx12f_ASAP7_75t_L $center $net $port_x $y
    # the pair's buffer between the two pins ends the tap's long channel wire, which is then
    # common to both slices' trees, and drives the pins over about a micron
    set pair [odb::dbNet_create $block ${port}_pair$count]
    pme_trunk_buffer clock_trunk_pair$count BUFx12f_ASAP7_75t_L $net $pair \
      [expr {($south_x + $north_x) / 2}] $y
    foreach iterm [list $south_pin $north_pin] {
      $iterm disconnect
      $iterm connect $pair
    }
    set tap_y [expr {$tap_y + $y}]
    incr count
  }
  set center_y [expr {$tap_y / $count}]

  # port and center
  # the center stands at the east end of the middle channel, midway between the taps
  set trunk [odb::dbNet_create $block ${port}_trunk]
  pme_trunk_buffer clock_trunk_port BUFx16f_ASAP7_75t_L $source $trunk $port_x $port_y
  pme_trunk_buffer clock_trunk_center BUFx16f_ASAP7_75t_L $trunk $center $port_x $center_y

  # branch to the top's registers
  # at the strip's edge beside the center, so that the branch wire is as long as the
  # wires to the taps
  set register_x {}
  foreach iterm $registers {
    lassign [pme_trunk_center [[$iterm getInst] getBBox]] x y
    lappend register_x $x
  }
  set branch [odb::dbNet_create $block ${port}_registers]
  pme_trunk_buffer clock_trunk_registers BUFx12f_ASAP7_75t_L $center $branch \
    [tcl::mathfunc::max {*}$register_x] $center_y
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $branch
  }
  utl::info FLW 942 "clock trunk: [llength $registers] top clock pins on [$branch getName], [llength $slice_pins] slice pins on $count taps"

  global_connect
  return $branch
}

# double spacing on the trunk's nets from M2 to M7, the layers they can use, at the layers'
# own width: every layer here admits only the widths of its width table, in which double the
# minimum width (0.064 um on M6) is not listed
proc pme_trunk_rule {nets} {
  set tech [ord::get_db_tech]
  set um [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set level [$layer getRoutingLevel]
    set scale [expr {$level >= 2 && $level <= 7 ? 2.0 : 1.0}]
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / $um}]
    lappend spacings [$layer getName] [expr {$scale * [$layer getSpacing] / $um}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# clock gates below a net, through buffers
proc pme_trunk_gates {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        # an SRAM's gate stands at the leaf level, so it goes with the branch it hangs on
        if {![llength [pme_clock_sram_sinks [[$inst findITerm GCLK] getNet]]]} { lappend gates $inst }
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# nets below the branch that need a tree: the branch itself and every clock gate's output
proc pme_trunk_tree_nets {branch} {
  set nets [list [$branch getName]]
  foreach gate [pme_trunk_gates $branch] {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  return $nets
}

# clock pins of registers and SRAMs below a net, through buffers and SRAM gates and, if asked,
# the other clock gates
proc pme_trunk_register_pins {net {through_gates 1}} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} { continue }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && !$through_gates
          && ![llength [pme_clock_sram_sinks [[$inst findITerm GCLK] getNet]]]} { continue }
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $pins
}

# late arrival of the clock's rising edge at a pin, slow corner; inverted paths count too
proc pme_trunk_arrival {pin_name {clock core_clk}} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} { continue }
      if {$corner ne "slow" || $name ne $clock} { continue }
      if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
  }
  return $latest
}

proc pme_trunk_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# earliest and latest register arrival inside a hardened block, from the min and max
# clock_tree_path arcs of its clock pin in the slow Liberty view
proc pme_trunk_block_insertion {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    set channel [open $file r]
    set text [string map {"pin (" "pin(" "cell (" "cell("} [read $channel]]
    close $channel
    if {[string first "cell(\"$master\")" $text] < 0 && [string first "cell($master)" $text] < 0} { continue }
    if {![regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit]} {
      utl::error FLW 943 "clock trunk: no time unit in $file"
    }
    set scale [expr {$unit eq "p" ? 1e-12 : 1e-9}]
    set text [string range $text [string first "pin(\"$pin\")" $text] end]
    set times {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 944 "clock trunk: no ${side}_clock_tree_path on $master/$pin in $file"
      }
      lappend times [expr {$value * $scale}]
    }
    return $times
  }
  utl::error FLW 945 "clock trunk: no slow Liberty view of $master"
}

# the slices' register arrival, midway between their earliest and latest
proc pme_trunk_slice_target {port} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm $port] eq "NULL"} { continue }
    lassign [pme_trunk_block_insertion [[$inst getMaster] getName] $port] early late
    lappend arrivals [expr {[pme_trunk_arrival [$inst getName]/$port] + ($early + $late) / 2}]
  }
  return [pme_trunk_mean $arrivals]
}

proc pme_trunk_measure {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [pme_trunk_mean [lmap pin $pins {pme_trunk_arrival $pin}]]
}

# a buffer ahead of clock pins that share one net
proc pme_trunk_stage {loads master x y} {
  set block [ord::get_db_block]
  set index [llength [lsearch -all -glob [lmap cell $::pme_trunk_cells {$cell getName}] clock_trunk_delay*]]
  set input [[lindex $loads 0] getNet]
  set output [odb::dbNet_create $block core_clk_delay$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [pme_trunk_buffer clock_trunk_delay$index $master $input $output $x $y]
}

proc pme_trunk_unstage {inst loads} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set ::pme_trunk_cells [lsearch -all -inline -not -exact $::pme_trunk_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# delay stages ahead of the loads, added while each one brings the mean arrival at
# the pins nearer the target; the last stage is taken out again if it overshoots
proc pme_trunk_balance {label loads pins target master x y} {
  set mean [pme_trunk_measure $pins]
  for {set stages 0} {$mean < $target} {incr stages} {
    set stage [pme_trunk_stage $loads $master $x $y]
    set later [pme_trunk_measure $pins]
    if {$later <= $mean} {
      utl::error FLW 947 "clock trunk: a delay stage made $label no later"
    }
    if {$later - $target >= $target - $mean} {
      pme_trunk_unstage $stage $loads
      break
    }
    set mean $later
  }
  set mean [pme_trunk_measure $pins]
  utl::info FLW 946 [format "clock trunk: %s, %d delay stages, mean arrival %.1f ps against %.1f ps" \
    $label $stages [expr {$mean * 1e12}] [expr {$target * 1e12}]]
}

# the top's registers against the slices: first the branch as a whole, then each
# clock gate's registers, whose gate the tree builder hangs near the root
proc pme_clock_trunk_balance {port master} {
  set block [ord::get_db_block]
  set branch [$block findNet ${port}_registers]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [pme_trunk_slice_target $port]

  # the slices later, where the register tree alone reaches the top's registers after the
  # slices' registers: delay stages ahead of each pair buffer, beside it
  set register_pins [pme_trunk_register_pins $branch 0]
  set registers [pme_trunk_measure $register_pins]
  if {$registers > $target} {
    foreach inst [$block getInsts] {
      if {![string match clock_trunk_pair* [$inst getName]]} { continue }
      set pins {}
      set middle {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set slice [$iterm getInst]
        lappend pins "[$slice getName]/[[$iterm getMTerm] getName]"
        lassign [pme_trunk_block_insertion [[$slice getMaster] getName] [[$iterm getMTerm] getName]] early late
        lappend middle [expr {($early + $late) / 2}]
      }
      lassign [$inst getLocation] x y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      pme_trunk_balance [$inst getName] [list [$inst findITerm A]] $pins \
        [expr {$registers - [pme_trunk_mean $middle]}] $master $x $y
    }
    set target [pme_trunk_slice_target $port]
  }

  lassign [[$block findInst clock_trunk_registers] getLocation] x y
  set loads {}
  foreach iterm [$branch getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  pme_trunk_balance [$branch getName] $loads $register_pins $target $master $x $y

  foreach gate [pme_trunk_gates $branch] {
    set pins [pme_trunk_register_pins [[$gate findITerm GCLK] getNet]]
    lassign [$gate getLocation] x y
    pme_trunk_balance [$gate getName] [list [$gate findITerm CLK]] $pins $target $master $x $y
  }
}
