# Routed clock trunks held while other nets are routed
#
# The router reroutes a held net around markers that it finds on the net's
# own wires (met4 spacing within a trunk at double width, after the
# database is read back), and without guides it then left pins unconnected
# (DRT-0206). A held trunk is therefore turned into a special net whose
# shapes are copied into special wiring, which the router never changes.
# The router drops the wires of a special net, so the net's wire is detached
# meanwhile and attached again afterwards, and compared shape by shape.

proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      } else {
        set via {}
      }
      set box [$shape getBox]
      lappend shapes [list $via [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc hold_special {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape via layer x1 y1 x2 y2
      if {$via ne ""} {
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {$x1 - [$origin xMin]}] [expr {$y1 - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $shapes
  }
  return $held
}

proc release_special {held} {
  foreach {net wire shapes} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunks: the router gave held net [$net getName] a wire"
    }
    $wire attach $net
    if {[wire_shapes [$net getWire]] ne $shapes} {
      error "trunks: the wires of held net [$net getName] changed"
    }
  }
}

# The router gives the double spacing of the trunk rule only to nets it
# routes. Around held trunks, met4 and met5 are blocked to one spacing from
# their wires, so that other nets still keep two.
proc spacing_keepouts {held} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach {net wire shapes} $held {
    foreach shape $shapes {
      lassign $shape via layer x1 y1 x2 y2
      if {$via ne "" || [$layer getName] ni {met4 met5}} {
        continue
      }
      set spacing [$layer getSpacing]
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $spacing}] \
        [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }
  return $obstructions
}
