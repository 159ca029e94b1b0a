# Scan order by clock leaf

set block [ord::get_db_block]

# Find the scan flops that a net feeds on SI, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

# Follow a chain from its scan input
proc trace_chain {net} {
  set chain {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      return $chain
    }
    if {[llength $next] > 1} {
      utl::error FLW 950 "Scan net [$net getName] feeds [llength $next] scan inputs."
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $chain] > 100000} {
      return $chain
    }
  }
}

# Find a net's driver among buffers and inverters
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remove the given buffers once they have no loads, and then their own unloaded drivers
proc sweep_unloaded {block candidates} {
  set removed 0
  while {[llength $candidates] > 0} {
    set inst [$block findInst [lindex $candidates 0]]
    set candidates [lrange $candidates 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [buffer_driver $input]
      if {$driver ne ""} {
        lappend candidates [$driver getName]
      }
    }
  }
  return $removed
}

# Group each chain's flops by the net on their clock pin, in the order of the groups' first flops
# The location stitch crosses from one tree leaf to another at most links, and each such link
# takes the skew between two leaves, which hold repair then pads. Within a leaf the skew is a
# few picoseconds. The last flop keeps its place, so that the scan output stays where it was.
set chains 0
set links 0
set crossings_before 0
set crossings_after 0
set unloaded {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set head [$bterm getNet]
  set chain [trace_chain $head]
  if {[llength $chain] < 3} {
    continue
  }
  set first_net [[[lindex $chain 0] findITerm SI] getNet]
  set last [lindex $chain end]
  set groups [dict create]
  set previous ""
  foreach inst [lrange $chain 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $groups] [list $last]]

  # Stitch the new order, each scan input straight on the previous flop's output
  set net $first_net
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    set driver [buffer_driver [$si getNet]]
    if {$driver ne ""} {
      lappend unloaded [$driver getName]
    }
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
  }
  incr chains
  incr links [llength $order]
}
set removed [sweep_unloaded $block [lsort -unique $unloaded]]
puts "Scan order: $chains chains, $links flops, leaf crossings $crossings_before before and $crossings_after after, $removed unloaded buffers removed"
