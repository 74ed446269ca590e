# Pins of a routed database by edge and layer, as a reStructuredText table
# CHECK_DB=build/orf/final/orf.odb openroad -exit -no_init scripts/pin_table.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Edge and position along it of a pin shape
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return [list west [um [$box yMin]]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east [um [$box yMin]]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north [um [$box xMin]]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south [um [$box xMin]]]
  }
  error "a pin shape at [um [$box xMin]] [um [$box yMin]] um touches no edge"
}

proc edge_order {a b} {
  return [expr {[lsearch {north west east south} $a] - [lsearch {north west east south} $b]}]
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  # Ports of one interface share a row
  set group $name
  regsub {^(s_axis|m_axis|s_axil|scan|rst)_.*$} $name {\1_*} group
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [edge_of $box] edge position
      set key [list $edge [[$box getTechLayer] getName] $group]
      dict lappend groups $key $position
    }
  }
}

set lines [list ".. list-table::" "   :header-rows: 1" "" "   * - edge" "     - layer" "     - pins" \
  "     - count" "     - from (um)" "     - to (um)"]
foreach key [lsort -index 0 -command edge_order [lsort -index 2 [dict keys $groups]]] {
  lassign $key edge layer group
  set positions [dict get $groups $key]
  lappend lines "   * - $edge" "     - $layer" "     - ``$group``" "     - [llength $positions]" \
    [format "     - %.1f" [tcl::mathfunc::min {*}$positions]] [format "     - %.1f" [tcl::mathfunc::max {*}$positions]]
}
puts [join $lines "\n"]
