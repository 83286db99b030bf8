# SRAMs clock on clk, or on rclk and wclk
proc pme_clock_is_sram_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk rclk wclk}}]
}

# the driver of a net, or "" for a port or no driver
proc pme_clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# SRAM clock pins below a net, through buffers; "" if anything else is clocked there
proc pme_clock_sram_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[pme_clock_is_sram_pin $iterm]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        return ""
      }
    }
  }
  return $sinks
}

# clock gates that clock only SRAMs
proc pme_clock_sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    if {[llength [pme_clock_sram_sinks $net]]} { lappend gates $inst }
  }
  return $gates
}

# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# flip-flops around them and then needs hold buffers at every SRAM input. Each SRAM's clock gate
# is therefore taken off the clock before the tree is built, with the SRAM pins left on its
# output, so that the builder sees no sink below it; a direct SRAM clock pin is taken off
# itself. After the tree, each goes back on the parent net of the nearest leaf of its own clock.
proc pme_clock_detach_macros {} {
  set ::pme_detached_gates {}
  set ::pme_detached_clock_pins {}
  set gated {}
  foreach gate [pme_clock_sram_gates] {
    lappend gated {*}[pme_clock_sram_sinks [[$gate findITerm GCLK] getNet]]
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] eq "NULL"} { continue }
    lappend ::pme_detached_gates [list $gate [[$iterm getNet] getName]]
    $iterm disconnect
  }
  # a hardened slice's clock pin is core_clk and stays a sink
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      if {$iterm in $gated} { continue }
      lappend ::pme_detached_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "clock: [llength $::pme_detached_gates] SRAM clock gates and [llength $::pme_detached_clock_pins] direct SRAM clock pins detached before the tree"
}

# the net at the root of the tree that a clock net belongs to, above the tree's buffers
proc pme_clock_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set above [[$inst findITerm A] getNet]
    if {$above eq "NULL"} { return $net }
    set net $above
  }
  return $net
}

# leaf nets: outputs of clock buffers that reach flip-flop clock pins, by root net
proc pme_clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} { continue }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
    set net [$out getNet]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0} { continue }
    set box [$out getBBox]
    dict lappend leaves [[pme_clock_root_net $net] getName] [list $net [$box xMin] [$box yMin]]
  }
  return $leaves
}

# the leaf of a root net's tree nearest to a point, or ""
proc pme_clock_nearest_leaf {leaves root x y} {
  set best ""
  set best_distance 0
  if {![dict exists $leaves $root]} { return "" }
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the input net of the buffer that drives a leaf
proc pme_clock_parent_net {leaf} {
  return [[[pme_clock_driver_of $leaf] findITerm A] getNet]
}

proc pme_clock_pins_center {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

# beside the pins, outside the macro; the detailed placement after the tree legalizes it
proc pme_clock_place_beside {inst iterms} {
  lassign [pme_clock_pins_center $iterms] x y
  set box [[[lindex $iterms 0] getInst] getBBox]
  if {$x >= [$box xMin] && $x <= [$box xMax]} {
    set x [expr {$x - [$box xMin] <= [$box xMax] - $x ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pme_clock_sram_buffer {block master input iterms} {
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_sram_buffer_*]]
  set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  pme_clock_place_beside $buffer $iterms
  return $buffer
}

# each SRAM gate, and each direct SRAM clock pin behind a buffer of its own, goes back on its
# own clock at the leaf level, on the parent net of the leaf nearest to its pins; a leaf's own
# wire to an SRAM gave a slow edge and a late arrival
proc pme_clock_attach_macros {} {
  set block [ord::get_db_block]
  set leaves [pme_clock_leaves]
  set attached 0
  set direct 0
  foreach entry $::pme_detached_gates {
    lassign $entry gate old_name
    set pins [pme_clock_sram_sinks [[$gate findITerm GCLK] getNet]]
    set leaf [pme_clock_nearest_leaf $leaves $old_name {*}[pme_clock_pins_center $pins]]
    if {$leaf eq ""} {
      # a clock without a tree of flip-flops keeps its own net
      set net [$block findNet $old_name]
      if {$net eq "NULL"} {
        utl::error FLW 931 "clock: net $old_name of [$gate getName] is gone after the tree"
      }
      incr direct
    } else {
      set net [pme_clock_parent_net $leaf]
      pme_clock_place_beside $gate $pins
      incr attached
    }
    [$gate findITerm CLK] connect $net
    utl::info FLW 933 "clock: [$gate getName] for [llength $pins] SRAM clock pins on [$net getName] of $old_name"
  }
  foreach entry $::pme_detached_clock_pins {
    lassign $entry iterm old_name
    set leaf [pme_clock_nearest_leaf $leaves $old_name {*}[pme_clock_pins_center [list $iterm]]]
    if {$leaf eq ""} {
      set net [$block findNet $old_name]
      if {$net eq "NULL"} {
        utl::error FLW 931 "clock: net $old_name of [[$iterm getInst] getName] is gone after the tree"
      }
      $iterm connect $net
      incr direct
    } else {
      set driver [pme_clock_driver_of $leaf]
      set buffer [pme_clock_sram_buffer $block [$driver getMaster] [pme_clock_parent_net $leaf] [list $iterm]]
      set net [[$buffer findITerm A] getNet]
      incr attached
    }
    utl::info FLW 933 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] of $old_name"
  }
  utl::info FLW 932 "clock: $attached SRAM clock gates or pins hung on the nearest leaf of their own clock, $direct on their root net"
  set ::pme_detached_gates {}
  set ::pme_detached_clock_pins {}
}

# A flip-flop far from the buffer that drives its clock is clocked late: the tree builder's
# clusters at the top left one 155 um from its leaf, behind a long-wire buffer, the latest
# register of the block by 20 ps. Each flip-flop further than limit um from its driver goes to
# the nearest leaf of the same root, where that is within the limit and under half as far,
# and buffers left without a load are removed.
proc pme_clock_reattach_strays {limit} {
  set block [ord::get_db_block]
  set leaves [pme_clock_leaves]
  set limit_dbu [expr {round($limit * [$block getDbUnitsPerMicron])}]
  set moved 0
  set emptied {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set driver [pme_clock_driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $limit_dbu} { continue }
    set root [[pme_clock_root_net $net] getName]
    if {![dict exists $leaves $root]} { continue }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net leaf_x leaf_y
      if {$leaf_net eq $net} { continue }
      set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $leaf_distance < $best_distance} {
        set best $leaf_net
        set best_distance $leaf_distance
      }
    }
    if {$best eq "" || $best_distance > $limit_dbu || 2 * $best_distance >= $distance} { continue }
    $iterm disconnect
    $iterm connect $best
    lappend emptied $driver
    incr moved
    utl::info FLW 987 "clock: [$inst getName] moved from [$net getName] ([format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um) to [$best getName] ([format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um)"
  }
  # buffers left without a load, upward from the drivers that lost a sink
  set removed 0
  while {[llength $emptied]} {
    set emptied [lassign $emptied inst]
    if {[lsearch -exact [$block getInsts] $inst] < 0} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} { continue }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      set driver [pme_clock_driver_of $above]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} { lappend emptied $driver }
    }
  }
  utl::info FLW 988 "clock: $moved flip-flop(s) further than $limit um from their clock driver moved to a nearer leaf, $removed clock buffer(s) left without a load removed"
}

# a leaf already at the largest buffer gives half of its sinks to a twin on the same input
# net, placed among them
proc pme_clock_split_leaf {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [[$iterm getInst] getLocation] $iterm]
    }
  }
  # a single sink has nothing to share; an SRAM's own buffer is one
  if {[llength $sinks] < 2} { return 0 }
  # halved across the longer side of the sinks' box: halved by x alone, a leaf spread upright
  # gave a twin 114 um from some of its sinks at the top, 37 ps later than the rest
  set xs [lmap item $sinks {lindex $item 0 0}]
  set ys [lmap item $sinks {lindex $item 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index [list 0 $axis] $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  if {![llength $moved]} { return }
  set index [llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] clock_leaf_split_*]]
  set twin [odb::dbInst_create $block [$inst getMaster] clock_leaf_split_$index]
  set twin_net [odb::dbNet_create $block clock_leaf_split_net_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set xs 0
  set ys 0
  foreach item $moved {
    lassign $item location iterm
    $iterm disconnect
    $iterm connect $twin_net
    incr xs [lindex $location 0]
    incr ys [lindex $location 1]
  }
  $twin setLocation [expr {$xs / [llength $moved]}] [expr {$ys / [llength $moved]}]
  $twin setPlacementStatus PLACED
  return 1
}

# leaf buffers whose flip-flops see a slow clock edge are upsized in place
proc pme_clock_upsize_leaves {limit} {
  set ladder {BUFx8 BUFx12f BUFx16f BUFx24}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    # flip-flops only: all_registers also returns the SRAMs, whose own buffers are not leaves,
    # and splitting one moved its only sink to a twin legalized far from the SRAM (158 ps of wire)
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} { continue }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} { continue }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} { continue }
      set index [lsearch -exact $ladder $size]
      if {$index < 0} { continue }
      if {$index == [llength $ladder] - 1} {
        # the timing name escapes brackets differently from the database's, so findInst misses it
        if {![pme_clock_split_leaf [sta::sta_to_db_inst $cell]]} { continue }
      } else {
        replace_cell $cell [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
      }
      incr resized
    }
    utl::info FLW 934 "clock: [dict size $drivers] leaf buffer(s) above $limit ps, $resized upsized or split"
    if {!$resized} { break }
  }
}

proc pme_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# slew at a pin in ps, the larger edge at any corner, or 0 untimed
proc pme_clock_pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew 0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  return $slew
}

proc pme_clock_worst_slew {iterms} {
  return [tcl::mathfunc::max 0 {*}[lmap iterm $iterms {pme_clock_pin_slew $iterm}]]
}

# steps a cell up its ladder of sizes until the edges at its loads are within the limit; 0 if
# even the largest misses. The size of a cell changes those edges by less than a picosecond
# against a new estimate of the wires, so none is made here.
proc pme_clock_upsize {inst ladder loads limit} {
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt
  set index [lsearch -exact $ladder $size]
  while {[pme_clock_worst_slew $loads] > $limit} {
    if {$index < 0 || $index == [llength $ladder] - 1} { return 0 }
    incr index
    replace_cell [sta::find_instance [$inst getName]] [lindex $ladder $index]_ASAP7_75t_$vt
  }
  return 1
}

# An SRAM gate drives its SRAM clock pins itself and takes the smallest gate of its threshold
# voltage whose edge at every pin is within the limit. The largest gate gave 86 to 88 ps at a
# node bank's two macros, and a staging buffer's four pins (100 fF) are over every gate's 92 fF load
# limit, so where the largest gate misses, each pin gets a buffer of its own beside it, as a
# direct pin does, and the gate is sized again from the smallest size to drive those buffers.
proc pme_clock_size_sram_gates {limit} {
  set block [ord::get_db_block]
  set gate_ladder {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  set buffer_ladder {BUFx12f BUFx16f BUFx24}
  set gates [pme_clock_sram_gates]
  estimate_parasitics -placement
  set missed {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {![pme_clock_upsize $gate $gate_ladder [pme_clock_loads $net] $limit]} {
      lappend missed $gate
    }
  }

  foreach gate $missed {
    set net [[$gate findITerm GCLK] getNet]
    set pins [pme_clock_loads $net]
    utl::info FLW 965 [format "clock: %s misses %s ps at %d SRAM clock pins as %s (%.1f ps), so each pin gets a buffer of its own" \
      [$gate getName] $limit [llength $pins] [[$gate getMaster] getName] [pme_clock_worst_slew $pins]]
    regexp {_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> vt
    set master [[ord::get_db] findMaster [lindex $buffer_ladder 0]_ASAP7_75t_$vt]
    foreach iterm $pins {
      pme_clock_sram_buffer $block $master $net [list $iterm]
    }
    replace_cell [sta::find_instance [$gate getName]] [lindex $gate_ladder 0]_ASAP7_75t_$vt
  }
  if {[llength $missed]} {
    estimate_parasitics -placement
    foreach gate $missed {
      set net [[$gate findITerm GCLK] getNet]
      foreach iterm [pme_clock_loads $net] {
        set buffer [$iterm getInst]
        pme_clock_upsize $buffer $buffer_ladder [pme_clock_loads [[$buffer findITerm Y] getNet]] $limit
      }
      pme_clock_upsize $gate $gate_ladder [pme_clock_loads $net] $limit
    }
  }

  foreach gate $gates {
    set pins [pme_clock_sram_sinks [[$gate findITerm GCLK] getNet]]
    set buffers 0
    foreach iterm $pins {
      if {[pme_clock_driver_of [$iterm getNet]] ne $gate} { incr buffers }
    }
    set slew [pme_clock_worst_slew $pins]
    utl::info FLW 966 [format "clock: %s (%s) clocks %d SRAM pin(s), %d behind buffers, edges up to %.1f ps" \
      [$gate getName] [[$gate getMaster] getName] [llength $pins] $buffers $slew]
    if {$slew > $limit} {
      utl::warn FLW 967 "clock: SRAM pins behind [$gate getName] stay above $limit ps"
    }
  }
}

# latest arrival of a rising clock edge at a pin at the slow corner, in ps, or "" untimed
proc pme_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {slow} [$path tag]]} { continue }
    if {$late eq "" || [$path arrival] > $late} { set late [$path arrival] }
  }
  $paths finish
  if {$late eq ""} { return "" }
  return [expr {$late * 1e12}]
}

# the buffer that drives a net, or "" if a cell of another kind or a port drives it
proc pme_clock_buffer_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
      return ""
    }
  }
  return ""
}

# arrivals at the clock pins of the flip-flops, by leaf net, and of the SRAMs
proc pme_clock_arrivals {} {
  estimate_parasitics -placement
  # the arrivals are read from the timing graph, which a slack query brings up to date
  sta::worst_slack_cmd max
  set leaves [dict create]
  set srams {}
  set all {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set arrival [pme_clock_arrival $pin]
    if {$arrival eq ""} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list [get_full_name $pin] $net $arrival]
      continue
    }
    lappend all $arrival
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
      dict set leaves $net $arrival
    }
  }
  set all [lsort -real $all]
  set n [llength $all]
  if {$n < 100} { utl::error FLW 954 "clock: only $n flip-flop clock pins are timed" }
  return [list [lindex $all [expr {$n / 100}]] [lindex $all [expr {99 * $n / 100}]] \
    [lindex $all 0] [lindex $all end] $leaves $srams]
}

# the cell through which an SRAM clock net hangs on the tree: its gate, or its own buffer
proc pme_clock_sram_feed_cell {net} {
  set cell [pme_clock_driver_of $net]
  if {$cell eq ""} { return "" }
  if {[string match clock_sram_buffer_* [$cell getName]]} {
    set gate [pme_clock_driver_of [[$cell findITerm A] getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} { return $gate }
    return $cell
  }
  if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
  return ""
}

# The tree builder balances each clock gate's branch on its own, and one leaf of a lane's gated
# branch clocked its flip-flops 15 ps before the first percentile of the slice's flip-flops; an
# SRAM's buffer at the far end of its parent net clocked that SRAM 10 ps after the 99th. Both set
# the slice's clock spread, and so the block's skew at the top. With the arrivals estimated after
# the tree, a leaf whose latest flip-flop is clocked more than 'margin' ps before the first
# percentile gets a buffer of its driver's size between the driver and those flip-flops, and an SRAM
# clocked after the 99th percentile has its gate, or its own buffer, fed one level up the tree, by
# a buffer beside its parent net's driver. A change that overshoots the other bound, or gains
# nothing, is taken back.
proc pme_clock_balance {margin} {
  set block [ord::get_db_block]
  lassign [pme_clock_arrivals] low high earliest latest leaves srams
  utl::info FLW 952 "clock: flip-flops from [format %.1f $earliest] to [format %.1f $latest] ps, 1st to 99th percentile [format %.1f $low] to [format %.1f $high] ps, estimated"
  set delayed {}
  dict for {net arrival} $leaves {
    if {$arrival >= $low - $margin} { continue }
    set driver [pme_clock_buffer_of $net]
    if {$driver eq ""} { continue }
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_leaf_delay_*]]
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_delay_$index]
    set out [odb::dbNet_create $block clock_leaf_delay_net_$index]
    $out setSigType CLOCK
    # its flip-flops only: the clock buffers that a leaf net may also drive lead to later leaves
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend delayed [list $buffer $net $out $sinks $arrival]
  }
  # an SRAM is fed where its gate, or its own buffer, hangs on the tree; a gate's pins share it
  set late [dict create]
  foreach sram $srams {
    lassign $sram name net arrival
    set cell [pme_clock_sram_feed_cell $net]
    if {$cell eq ""} { continue }
    if {![dict exists $late $cell] || [dict get $late $cell] < $arrival} {
      dict set late $cell $arrival
    }
  }
  set moved {}
  dict for {cell arrival} $late {
    if {$arrival <= $high} { continue }
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set parent [$input getNet]
    set parent_driver [pme_clock_buffer_of $parent]
    if {$parent_driver eq ""} { continue }
    set grandparent [[$parent_driver findITerm A] getNet]
    # a feed buffer beside the parent's driver, on the grandparent net, drives the wire to the
    # SRAM's gate or buffer: the SRAM keeps the flip-flops' depth, and the grandparent net, which
    # also clocks the parent's other leaves, takes one short branch only
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_sram_feed_*]]
    set feed [odb::dbInst_create $block [$parent_driver getMaster] clock_sram_feed_$index]
    set feed_net [odb::dbNet_create $block clock_sram_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $grandparent
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[$parent_driver getLocation]
    $feed setPlacementStatus PLACED
    $input disconnect
    $input connect $feed_net
    lappend moved [list $cell $input $parent $feed $feed_net $arrival]
  }
  if {![llength $delayed] && ![llength $moved]} {
    utl::info FLW 953 "clock: no leaf before the 1st percentile and no SRAM after the 99th"
    return
  }
  lassign [pme_clock_arrivals] new_low new_high new_earliest new_latest new_leaves new_srams
  foreach item $delayed {
    lassign $item buffer net out sinks arrival
    set now [dict get $new_leaves $out]
    if {$now > $high} {
      foreach iterm $sinks { $iterm disconnect; $iterm connect $net }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      utl::info FLW 955 "clock: leaf [$net getName] at [format %.1f $arrival] ps would be clocked at [format %.1f $now] ps behind a buffer; left as it was"
    } else {
      utl::info FLW 956 "clock: leaf [$net getName] from [format %.1f $arrival] to [format %.1f $now] ps behind [$buffer getName]"
    }
  }
  foreach item $moved {
    lassign $item cell input parent feed feed_net arrival
    set now {}
    foreach sram $new_srams {
      lassign $sram name net new_arrival
      if {[pme_clock_sram_feed_cell $net] eq $cell} { lappend now $new_arrival }
    }
    set now [lsort -real $now]
    if {[lindex $now 0] < $low || [lindex $now end] >= $arrival} {
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
      utl::info FLW 957 "clock: SRAMs behind [$cell getName] at [format %.1f $arrival] ps would be clocked at [format %.1f [lindex $now 0]] to [format %.1f [lindex $now end]] ps behind a feed one level up; left as they were"
    } else {
      utl::info FLW 958 "clock: SRAMs behind [$cell getName] from [format %.1f $arrival] to [format %.1f [lindex $now end]] ps, behind [$feed getName] one level up"
    }
  }
  lassign [pme_clock_arrivals] low high earliest latest leaves srams
  set sram_arrivals [lsort -real [lmap sram $srams {lindex $sram 2}]]
  utl::info FLW 959 "clock: flip-flops now from [format %.1f $earliest] to [format %.1f $latest] ps, SRAMs from [format %.1f [lindex $sram_arrivals 0]] to [format %.1f [lindex $sram_arrivals end]] ps, estimated"
}
