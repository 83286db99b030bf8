proc pme_scan_master_of {name} {
  # DFFHQNx<n>_ASAP7_75t_<vt> -> SDFHx<n>_ASAP7_75t_<vt>
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_${vt}
  }
  return ""
}

# every flip-flop becomes the scan flip-flop of its drive and threshold voltage, with its name
# and its D, CLK and QN nets, on the synthesized database so that the floorplan is sized for it
proc pme_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} { continue }
    if {[string match SDF* $name]} { continue }
    set scan_name [pme_scan_master_of $name]
    if {$scan_name eq ""} {
      lappend kept "[$inst getName] ($name)"
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 910 "no scan master $scan_name for [$inst getName]"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 911 "$inst_name ($name) has no pin $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  if {[llength $kept]} {
    utl::error FLW 912 "[llength $kept] flip-flop(s) without a scan twin, such as [lindex $kept 0]"
  }
  utl::info FLW 913 "scan: $swapped flip-flops swapped for scan flip-flops"
}

# the clock net above a clock net, through a buffer, inverter or clock gate, or ""
proc pme_scan_clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    return [expr {$input eq "NULL" ? "" : $input}]
  }
  return ""
}

# the clock port that reaches a clock pin, through buffers, inverters and clock gates
proc pme_scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set seen 0} {$seen < 64 && $net ne "" && $net ne "NULL"} {incr seen} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set net [pme_scan_clock_parent $net]
  }
  return ""
}

# index of a point along a Hilbert curve of order 2^order
proc pme_scan_hilbert {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

proc pme_scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 914 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# flip-flops along a Hilbert curve over the core
proc pme_scan_placement_order {block insts} {
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set span [expr {max([$core dx], [$core dy])}]
  set order 10
  set cells [expr {1 << $order}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set gx [expr {min($cells - 1, int(double($x - $x0) / $span * $cells))}]
    set gy [expr {min($cells - 1, int(double($y - $y0) / $span * $cells))}]
    lappend keyed [list [pme_scan_hilbert $order [expr {max(0, $gx)}] [expr {max(0, $gy)}]] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# flip-flops in the order of a walk down the built clock tree, so that most hops stay on one
# leaf and the rest join leaves of one parent. A hop between leaves times hold against the
# delay below their common net, derated early at launch and late at capture, so the branches
# of each net are taken latest first and the capture leaf is the earlier one. The flip-flops of
# a leaf, clocked within a picosecond of each other, follow their nearest neighbours.
proc pme_scan_tree_order {insts} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set flops [dict create]
  set children [dict create]
  set roots {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend flops $net $inst
    while {1} {
      set parent [pme_scan_clock_parent $net]
      if {$parent eq ""} {
        if {$net ni $roots} { lappend roots $net }
        break
      }
      if {[dict exists $children $parent] && $net in [dict get $children $parent]} { break }
      dict lappend children $parent $net
      set net $parent
    }
  }

  # mean clock arrival below each net
  set arrivals [dict create]
  set totals [dict create]
  dict for {net members} $flops {
    set sum 0.0
    foreach inst $members {
      set arrival [pme_clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
      if {$arrival eq ""} {
        utl::error FLW 923 "scan: no clock arrival at [$inst getName]"
      }
      dict set arrivals $inst $arrival
      set sum [expr {$sum + $arrival}]
    }
    dict set totals $net [list $sum [llength $members]]
  }
  set ordered {}
  foreach root $roots {
    pme_scan_tree_totals $root $children totals
    pme_scan_tree_walk $root $children $flops $arrivals $totals ordered
  }
  return $ordered
}

proc pme_scan_tree_totals {net children totals_name} {
  upvar $totals_name totals
  set sum 0.0
  set count 0
  if {[dict exists $totals $net]} {
    lassign [dict get $totals $net] sum count
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [pme_scan_tree_totals $child $children totals] child_sum child_count
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  dict set totals $net [list $sum $count]
  return [list $sum $count]
}

proc pme_scan_tree_walk {net children flops arrivals totals ordered_name} {
  upvar $ordered_name ordered
  # the flip-flops on a net that also drives branches count as one more branch
  set branches {}
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [dict get $totals $child] sum count
      lappend branches [list [expr {$sum / $count}] net $child]
    }
  }
  if {[dict exists $flops $net]} {
    set members [dict get $flops $net]
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    lappend branches [list [expr {$sum / [llength $members]}] flops $members]
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch arrival kind item
    if {$kind eq "net"} {
      pme_scan_tree_walk $item $children $flops $arrivals $totals ordered
      continue
    }
    set left $item
    while {[llength $left]} {
      if {[llength $ordered]} {
        lassign [[lindex $ordered end] getLocation] x y
      } else {
        lassign [[lindex $left 0] getLocation] x y
      }
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend ordered [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
}

# Chains of each clock port, cut to equal lengths from one order of its flip-flops: along a
# Hilbert curve over the core after global placement ('placement'), or down the built clock
# tree ('tree'), which takes the chains apart first and keeps their port buffers. A chain runs
# from scan_in[i] through QN to SI and ends on scan_out[i] through a buffer. The first stage of
# a synchronizer is always followed by its second, so it drives nothing else and no chain ends
# on it. PME_SCAN_CHAINS gives each clock port and its number of chains ("core_clk 7 apb_clk 1"),
# numbered in that order.
proc pme_scan_stitch {report {order placement}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spec $::env(PME_SCAN_CHAINS)
  set scan_en [pme_scan_net $block scan_en]

  # scan flip-flops by clock port
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [pme_scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 915 "scan: no clock port reaches [$inst getName]"
    }
    dict lappend by_clock $root $inst
  }
  foreach root [dict keys $by_clock] {
    if {[lsearch -exact [dict keys $spec] $root] < 0} {
      utl::error FLW 916 "scan: flip-flops on $root, which has no chains in PME_SCAN_CHAINS"
    }
  }

  if {$order eq "tree"} {
    pme_scan_unstitch $block [concat {*}[dict values $by_clock]]
  }

  set chain 0
  set channel [open $report w]
  puts $channel "chain,clock,length,first,last"
  dict for {root count} $spec {
    if {![dict exists $by_clock $root]} {
      utl::error FLW 917 "scan: no flip-flops on $root"
    }
    if {$order eq "tree"} {
      set ordered [pme_scan_tree_order [dict get $by_clock $root]]
    } else {
      set ordered [pme_scan_placement_order $block [dict get $by_clock $root]]
    }
    # each synchronizer's second stage follows its first
    set seconds [dict create]
    foreach inst $ordered {
      set name [$inst getName]
      if {[regexp {^(.*)([./])first_stage(\$\S*)?$} $name -> prefix separator]} {
        set partner ""
        foreach other $ordered {
          set other_name [$other getName]
          if {$other ne $inst && [string first "$prefix$separator" $other_name] == 0} {
            if {$partner ne ""} {
              utl::error FLW 918 "scan: synchronizer $prefix has more than two stages"
            }
            set partner $other
          }
        }
        if {$partner eq ""} {
          utl::error FLW 919 "scan: synchronizer $prefix has no second stage on $root"
        }
        dict set seconds $name $partner
      }
    }
    set placed_seconds [dict values $seconds]
    set sequence {}
    foreach inst $ordered {
      if {[lsearch -exact $placed_seconds $inst] >= 0} { continue }
      lappend sequence $inst
      if {[dict exists $seconds [$inst getName]]} {
        lappend sequence [dict get $seconds [$inst getName]]
      }
    }

    # equal lengths; a cut never falls between the two stages of a synchronizer
    set total [llength $sequence]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
      set end [expr {($total * ($i + 1)) / $count}]
      if {$end < $total && [dict exists $seconds [[lindex $sequence [expr {$end - 1}]] getName]]} {
        incr end
      }
      set members [lrange $sequence $start [expr {$end - 1}]]
      set start $end
      if {![llength $members]} {
        utl::error FLW 920 "scan: chain $chain on $root is empty"
      }
      pme_scan_connect $block $db $chain $members $scan_en
      puts $channel "$chain,$root,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
      utl::info FLW 921 "scan: chain $chain on $root, [llength $members] flip-flops"
      incr chain
    }
  }
  close $channel
}

# every SI pin off its chain; a buffer left driving nothing goes too, but the port buffers stay.
# The resizer removes them, since a buffer destroyed in the database left a stale pin in its
# parasitics and stopped the next repair (ORD-2018).
proc pme_scan_unstitch {block insts} {
  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
  estimate_parasitics -placement
  set removed 0
  set tried {}
  while {1} {
    set loose {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[$inst getName] in $tried} { continue }
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend loose [sta::find_instance [$inst getName]]
        lappend tried [$inst getName]
      }
    }
    if {![llength $loose]} { break }
    rsz::remove_buffers_cmd $loose
    incr removed [llength $loose]
  }
  utl::info FLW 924 "scan: [llength $insts] flip-flops taken off their chains, $removed buffers left without a load removed"
}

proc pme_scan_connect {block db chain members scan_en} {
  # every input port meets a buffer before any logic
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$in_buffer eq "NULL"} {
    set in_net [pme_scan_net $block "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $in_buffer setPlacementStatus PLACED
  }
  set previous [[$in_buffer findITerm Y] getNet]
  foreach inst $members {
    # a chain stitched before keeps its enable, which the flow has buffered since
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      [$inst findITerm SE] connect $scan_en
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # the port's tie cell gives way to a buffer from the last flip-flop
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set out_name "scan_out\[$chain\]"
    set out_net [pme_scan_net $block $out_name]
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {![string match TIE* [[$inst getMaster] getName]]} {
          utl::error FLW 922 "scan: $out_name is driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $previous
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
