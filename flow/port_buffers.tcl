# Gives every port whose net meets logic a buffer of its own next to its pin,
# so that only buffers face the block's edge. An input's loads move behind the
# buffer, and an output moves in front of it. Antenna diodes stay on the
# port's net. Clock ports are left to the tree builder. Returns the names of
# the ports buffered.
proc buffer_ports_meeting_logic {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set passive {^sg13g2_(buf|dlygate|antenna)}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      if {![regexp $passive [[[$iterm getInst] getMaster] getName]]} {
        lappend logic $iterm
      }
    }
    if {$logic eq {}} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $logic {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    lappend buffered [$bterm getName]
  }
  return $buffered
}
