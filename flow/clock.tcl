# Clock tree: SRAM clock pins on the register tree
#
# The tree builder gives macros a tree of their own, which clocks the SRAMs well
# ahead of the flip-flops that capture their data and drive their inputs, and
# then needs hold buffers at every SRAM input. The SRAM clock pins are therefore
# taken off the clock before the tree is built, and each is then hung on the leaf
# net of the nearest clock buffer that drives flip-flops.

proc pme_clock_detach_macros {} {
  set ::pme_detached_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    # SRAMs clock on clk, or rclk and wclk; a hardened slice's clock pin is core_clk and stays a sink
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      lappend ::pme_detached_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "clock: [llength $::pme_detached_clock_pins] SRAM clock pins detached before the tree"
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

proc pme_clock_sram_buffer {block leaf iterm px py} {
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  set parent [[$driver findITerm A] getNet]
  set master [[ord::get_db] findMaster [[$driver getMaster] getName]]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_sram_buffer_*]]
  set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  # beside the pin, outside the macro; the detailed placement after the tree legalizes it
  set box [[$iterm getInst] getBBox]
  set x [expr {$px <= [$box xMin] + 10 ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  return $net
}

# each SRAM clock pin goes back on its own clock, on the nearest leaf of that clock's tree
proc pme_clock_attach_macros {} {
  set block [ord::get_db_block]
  set leaves [pme_clock_leaves]
  set attached 0
  set direct 0
  foreach entry $::pme_detached_clock_pins {
    lassign $entry iterm old_name
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    if {[dict exists $leaves $old_name]} {
      foreach leaf [dict get $leaves $old_name] {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      # a clock without a tree of flip-flops keeps its own net
      set best [$block findNet $old_name]
      if {$best eq "NULL"} {
        utl::error FLW 931 "clock: net $old_name of [[$iterm getInst] getName] is gone after the tree"
      }
      incr direct
    } else {
      # a leaf's own wire to the SRAM gave a slow edge and a late arrival, so the SRAM gets a
      # buffer of its own beside its pin, at the leaf's level, on the leaf's parent net
      set best [pme_clock_sram_buffer $block $best $iterm $px $py]
      incr attached
    }
    $iterm connect $best
    utl::info FLW 933 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] of $old_name"
  }
  utl::info FLW 932 "clock: $attached SRAM clock pins hung on the nearest leaf of their own clock, $direct on their root net"
}

# a leaf already at the largest buffer gives the eastern half of its sinks to a twin on
# the same input net, placed among them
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
  set sinks [lsort -integer -index {0 0} $sinks]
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
        if {![pme_clock_split_leaf [[ord::get_db_block] findInst $name]]} { continue }
      } else {
        replace_cell $cell [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
      }
      incr resized
    }
    utl::info FLW 934 "clock: [dict size $drivers] leaf buffer(s) above $limit ps, $resized upsized or split"
    if {!$resized} { break }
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

# The tree builder balances each clock gate's branch on its own, and one leaf of a lane's gated
# branch clocked its flip-flops 15 ps before the first percentile of the slice's flip-flops; an
# SRAM's buffer at the far end of its parent net clocked that SRAM 10 ps after the 99th. Both set
# the slice's clock spread, and so the block's skew at the top. With the arrivals estimated after
# the tree, a leaf whose latest flip-flop is clocked more than 'margin' ps before the first
# percentile gets a buffer of its driver's size between the driver and those flip-flops, and an SRAM
# clocked after the 99th percentile has its buffer fed one level up the tree, by a buffer beside
# its parent net's driver. A change that overshoots the other bound, or gains nothing, is taken
# back.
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
  set moved {}
  foreach sram $srams {
    lassign $sram name net arrival
    if {$arrival <= $high} { continue }
    set buffer [pme_clock_buffer_of $net]
    if {$buffer eq "" || ![string match clock_sram_buffer_* [$buffer getName]]} { continue }
    set parent [[$buffer findITerm A] getNet]
    set parent_driver [pme_clock_buffer_of $parent]
    if {$parent_driver eq ""} { continue }
    set grandparent [[$parent_driver findITerm A] getNet]
    # a feed buffer beside the parent's driver, on the grandparent net, drives the wire to the
    # SRAM's buffer: the SRAM keeps the flip-flops' depth, and the grandparent net, which also
    # clocks the parent's other leaves, takes one short branch only
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_sram_feed_*]]
    set feed [odb::dbInst_create $block [$parent_driver getMaster] clock_sram_feed_$index]
    set feed_net [odb::dbNet_create $block clock_sram_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $grandparent
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[$parent_driver getLocation]
    $feed setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    lappend moved [list $name $buffer $parent $feed $feed_net $arrival]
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
    lassign $item name buffer parent feed feed_net arrival
    set now [lindex [lsearch -exact -inline -index 0 $new_srams $name] 2]
    if {$now < $low || $now >= $arrival} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
      utl::info FLW 957 "clock: $name at [format %.1f $arrival] ps would be clocked at [format %.1f $now] ps behind a feed one level up; left as it was"
    } else {
      utl::info FLW 958 "clock: $name from [format %.1f $arrival] to [format %.1f $now] ps, [$buffer getName] behind [$feed getName] one level up"
    }
  }
  lassign [pme_clock_arrivals] low high earliest latest leaves srams
  set sram_arrivals [lsort -real [lmap sram $srams {lindex $sram 2}]]
  utl::info FLW 959 "clock: flip-flops now from [format %.1f $earliest] to [format %.1f $latest] ps, SRAMs from [format %.1f [lindex $sram_arrivals 0]] to [format %.1f [lindex $sram_arrivals end]] ps, estimated"
}
