# Clock tree settings

# Price clock wires on M5
# The platform's estimate takes 51 ohm/um for clock wires, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# Find the clock port behind a net, through buffers and inverters alone
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Take the memories' clock pins off the tree, noting the clock port of each
# The tree builder gives macros a tree of their own, clocked well before the registers.
# Their pins join the register tree's leaves once it is built (flow/sram_clocks.tcl).
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Take a gated memory's clock gate off the tree in its place
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      $net setSigType CLOCK
      set iterm [[$driver getInst] findITerm CLK]
      set net [$iterm getNet]
      break
    }
  }
  set port [clock_port $net]
  if {$port eq ""} {
    utl::error FLW 941 "Memory [$inst getName] has a clock that no port drives through buffers."
  }
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] $port [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "Memory clocks: [llength $::sram_clock_pins] pins taken off the tree"

# Buffer each output port that shares its net with logic
# The scan stitch hangs a chain's last flop straight on its port, past the buffer that placement gave it.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $bterm disconnect
  set port_net [odb::dbNet_create $block port_buffer_${buffered}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  $bterm connect $port_net
  incr buffered
}
puts "Port buffers: $buffered outputs buffered"
