# Top link registers placed by the data flow

# The placer draws each register to its largest load, so a register of a shared unit that feeds
# all four lanes ends up over lane 2, and a unit's registers spread along the corridor. These
# registers are placed here and held for global placement only, so that each link starts and
# ends where the floorplan puts it. The release hook frees them before detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the lanes and the corridor under them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eis_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}]]
  }
}
set lanes [lsort -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "place_anchors: found [llength $lanes] lanes, expected 4"
}
set region_east [expr {[lindex $lanes 0 1] - 1.0}]
set corridor_bottom [expr {$core_bottom + 1.0}]
set corridor_top [expr {[lindex $lanes 0 3] - 1.5}]

# Collect the registers by the unit that their name gives
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
    lappend registers $inst
  }
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_fill_relay\.} $name]} {
    return relay
  }
  if {[regexp {^u_datapath\.g_lane\[(\d)\]\.u_link\.} $name -> lane]} {
    return link$lane
  }
  if {[regexp {^u_datapath\.lane_cfg_(data|addr|valid)\[(\d+)\]} $name -> field bit]} {
    set width [dict get {data 32 addr 5 valid 1} $field]
    return config[expr {$bit / $width}]
  }
  if {[regexp {^u_control\.g_lane_reset\[(\d)\]\.u_lane_reset_pipeline\.stages\[(\d)\]} $name -> lane stage]} {
    return reset${lane}_$stage
  }
  if {[regexp {^u_datapath\.g_lane\[\d\]\.u_sample_port\.sample_(valid|data|last)} $name]} {
    return sample_port
  }
  if {[regexp {^u_datapath\.(band_done|band_done_slot|lane_busy)\[} $name]} {
    return region_edge
  }
  if {[regexp {^u_datapath\.g_lane\[\d\]\.u_(walker|prefetcher|sample_port)\.} $name]} {
    return lane_side
  }
  return shared
}

# Tell whether a register has a link to the lanes' side
# A shared register that drives or is driven straight from a lane, the relay or a lane's own
# link registers stands at the east edge of the top's own region.
proc lane_side_name {name} {
  set name [string map {\\ ""} $name]
  return [regexp {^(u_lane\d|u_fill_relay\.|u_datapath\.g_lane\[\d\]\.u_(link|walker|prefetcher)\.|u_datapath\.lane_cfg_)} $name]
}

# Look through one inverter or buffer, since the registers give QN only
proc net_neighbours {net skip} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} {
      continue
    }
    lappend found $inst
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
          foreach far [$other_net getITerms] {
            lappend found [$far getInst]
          }
        }
      }
    }
  }
  return $found
}

proc has_lane_link {inst} {
  foreach pin {D Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [net_neighbours [$iterm getNet] $inst] {
      if {[lane_side_name [$other getName]]} {
        return 1
      }
    }
  }
  return 0
}

set groups [dict create]
foreach inst $registers {
  set unit [unit_of [$inst getName]]
  if {$unit eq "shared"} {
    if {![has_lane_link $inst]} {
      continue
    }
    set unit region_edge
  }
  if {$unit ne "lane_side"} {
    dict lappend groups $unit $inst
  }
}

# Place a group's registers on a grid in a box and hold them
proc place_group {insts x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.27
  set site_width 0.054
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  set count [llength $insts]
  set rows [expr {max(1, int(($y1 - $y0) / $row_height))}]
  set step 1
  while {$rows / ($step + 1) >= 1} {
    set columns [expr {ceil($count / double($rows / ($step + 1)))}]
    if {($x1 - $x0) / $columns < 2.0} {
      break
    }
    incr step
  }
  set used_rows [expr {max(1, $rows / $step)}]
  set columns [expr {int(ceil($count / double($used_rows)))}]
  set pitch [expr {($x1 - $x0) / double($columns)}]
  set index 0
  foreach inst $insts {
    set column [expr {$index / $used_rows}]
    set row [expr {($index % $used_rows) * $step}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $row_height}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# Shared registers with a lane link at the east edge of the own region
# Keep 3 um from lane 0, since legalization moves a few of them east
set edge_east [expr {$region_east - 3.0}]
set edge_west [expr {$edge_east - 26.0}]
place_group [dict get $groups region_edge] $edge_west $edge_east $corridor_bottom $corridor_top
puts "Anchor: [llength [dict get $groups region_edge]] shared link registers at x [format %.1f $edge_west] to [format %.1f $edge_east]"

# Fill relay at mid-strip, just east of lane 1's fill pins
# Over those pins the direct bus and the relay's outputs would share the corridor, 532 wires.
# The band is 20 um wide, so that the relay's centre stays within 40 um of mid-strip although
# lane 1's fill pins end 25 um east of it.
set relay_west 0.0
foreach pin [[[$block findInst [lindex $lanes 1 0]] getMaster] getMTerms] {
  if {[string match "fill_*" [$pin getName]]} {
    set relay_west [expr {max($relay_west, ([[$pin getBBox] xMax] / double($dbu)) + [lindex $lanes 1 1] + 2.0)}]
  }
}
place_group [dict get $groups relay] $relay_west [expr {$relay_west + 20.0}] $corridor_bottom $corridor_top
puts "Anchor: [llength [dict get $groups relay]] fill relay registers at x [format %.1f $relay_west] to [format %.1f [expr {$relay_west + 20.0}]]"

# Sample port registers at the east end, beside the output pins
# Their outputs have only what the 400 ps output budget leaves; the lane's link to them has a cycle.
place_group [dict get $groups sample_port] [expr {$die_width - 32.0}] [expr {$die_width - 2.0}] \
  $corridor_bottom $corridor_top
puts "Anchor: [llength [dict get $groups sample_port]] sample port registers at x [format %.1f [expr {$die_width - 32.0}]] to [format %.1f [expr {$die_width - 2.0}]]"

# Each lane's link registers at the west end of its corridor section
# Coefficient write registers halfway from the own region to the lane, and the lane's reset
# pipeline in three steps along the way.
for {set lane 0} {$lane < 4} {incr lane} {
  set west [lindex $lanes $lane 1]
  place_group [dict get $groups link$lane] [expr {$west + 1.0}] [expr {$west + 31.0}] $corridor_bottom $corridor_top
  puts "Anchor: [llength [dict get $groups link$lane]] link registers of lane $lane at x [format %.1f [expr {$west + 1.0}]] to [format %.1f [expr {$west + 31.0}]]"
  set halfway [expr {($region_east + $west) / 2.0}]
  place_group [dict get $groups config$lane] [expr {$halfway - 8.0}] [expr {$halfway + 8.0}] $corridor_bottom $corridor_top
  puts "Anchor: [llength [dict get $groups config$lane]] configuration registers of lane $lane at x [format %.1f $halfway]"
  for {set stage 0} {$stage < 3} {incr stage} {
    set x [expr {$region_east + ($west + 15.0 - $region_east) * ($stage + 1) / 3.0}]
    place_group [dict get $groups reset${lane}_$stage] $x [expr {$x + 2.0}] $corridor_bottom [expr {$corridor_bottom + 0.3}]
  }
  puts "Anchor: reset pipeline of lane $lane in three steps to x [format %.1f [expr {$west + 15.0}]]"
}

# Place the shared units once inside the own region, and hold their registers there
# A shared register with loads in the corridor drifts east, and its unit's logic with it. A first
# placement with the shared units fenced into the own region gives each of their registers a place
# there. The fence is then removed, so that buffers and the corridor's logic stay free, and the
# registers are held where the fenced placement put them.
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[$inst isFixed] || ![regexp {^(u_control\.|u_datapath\.(u_fill_engine|u_vertex_arbiter|g_lane\[\d\]\.u_fetch_queue)\.)} $name]} {
    continue
  }
  if {[regexp {^u_control\.g_lane_reset} $name]} {
    continue
  }
  lappend members $inst
}
set region [odb::dbRegion_create $block own_region]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($edge_east * $dbu)}] [$core yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region own_region]
foreach inst $members {
  $group addInst $inst
}
global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set held 0
foreach inst $members {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Anchor: [llength $members] shared cells placed in the own region, $held of their registers held"
