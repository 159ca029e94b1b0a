# Scan stitch by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_CHAIN_FIRST)
set max_length 1000

# Find the clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 920 "No clock port found for scan flop [$inst getName]."
  }
  dict lappend domains $root $inst
}

# Share the chains out by domain
# The main clock takes every chain but the last where a ring domain exists.
set plan {}
if {[dict exists $domains ring_clk]} {
  lappend plan [list clk [expr {$chain_count - 1}] $first_port]
  lappend plan [list ring_clk 1 [expr {$first_port + $chain_count - 1}]]
} else {
  lappend plan [list clk $chain_count $first_port]
}
foreach root [dict keys $domains] {
  if {$root ni {clk ring_clk}} {
    utl::error FLW 921 "Scan flops on clock $root have no chain."
  }
}

# Order flops in vertical bands and snake through each band
proc location_order {insts bands} {
  set located [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set located [lsort -integer -index 0 $located]
  set per_band [expr {int(ceil([llength $located] / double($bands)))}]
  set chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $located [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set members [lsort -integer -index 1 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend chains [lmap member $members {lindex $member 2}]
  }
  return $chains
}

# Find a port's net, making one for a port that has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a flop, dropping the tie cell that held it low
proc drive_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitch each chain from its scan input to its scan output
set total 0
foreach entry $plan {
  lassign $entry root count port
  set chains [location_order [dict get $domains $root] $count]
  foreach chain $chains {
    # Warn of a long chain and stitch it all the same
    # The floorplan check fails on it, while the layout goes on for the other targets.
    if {[llength $chain] > $max_length} {
      utl::warn FLW 923 "Chain on scan_in\[$port\] holds [llength $chain] flops, over $max_length."
    }
    if {[llength $chain] == 0} {
      utl::error FLW 924 "Chain on scan_in\[$port\] is empty."
    }
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_output $block "scan_out\[$port\]" $previous
    puts "Scan chain $port: $root, [llength $chain] flops"
    incr total [llength $chain]
    incr port
  }
}
puts "Scan stitch: $total flops in $chain_count chains"
