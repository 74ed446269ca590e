# Signals stay on the signal layers (met1 to met4) in every routing step
# after the global route stage. The global router takes the top of the clock
# range as every net's top layer (GRT-0021 reads met5 with a clock range of
# met4 to met5), so the clock range is the signal range too: the trunks are
# routed by then and held, and the routers never route them again. A net
# other than a trunk whose guide lies above the signal layers would stop the
# detailed router (DRT-0155), so such a net loses its guides and is routed
# globally again on the signal layers by the caller's global route.
proc set_signal_layers {} {
  set layers [join $::signal_layers -]
  set_routing_layers -signal $layers -clock $layers
}

proc stray_guide_nets {} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer [lindex $::signal_layers end]] getRoutingLevel]
  set trunks [dict create]
  foreach net [trunk_nets] {
    dict set trunks [$net getName] 1
  }
  set strays {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $trunks [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top} {
        lappend strays $net
        break
      }
    }
  }
  return $strays
}

# Clears the guides of the stray nets and returns how many there were
proc clear_stray_guides {stage} {
  set strays [stray_guide_nets]
  if {[llength $strays] > 0} {
    set names [lmap net [lrange $strays 0 19] {$net getName}]
    puts "$stage: [llength $strays] nets other than trunks guided above [lindex $::signal_layers end], routed globally again: $names"
    foreach net $strays {
      $net clearGuides
    }
  }
  return [llength $strays]
}

# Guides of the given nets, to be put back after another global route
proc save_guides {nets} {
  set saved {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    lappend saved $net $guides
  }
  return $saved
}

proc restore_guides {saved} {
  foreach {net guides} $saved {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}
