# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Leave out synchronizer first stages and the reset synchronizer
# A first stage may go metastable, so it must never shift into a chain.
set excluded {*.stage1* *u_reset_sync.*}

# Find the scan twin of each plain flop, of the same drive and threshold
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "No scan twin for $name."
  }

  # Replace the flop by its twin under the same name
  # The twin has two more pins, so the master cannot be swapped in place.
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Tie the enable now and join the chain input after placement
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept left out"

# Join the test enable of each clock gate that synthesis tied low to scan_en
# Else a gate whose enable is low in shift stops its registers, and with them the chain.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_en_net} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
    utl::error FLW 911 "Clock gate [$inst getName] has a test enable that is neither scan_en nor tied low."
  }
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr joined
}
puts "Scan swap: $joined clock gates' test enables joined to scan_en"
