# Signal pins at the boxes of a frozen table, every port in it and nothing else
proc place_frozen_pins {pins} {
  set block [ord::get_db_block]
  set placed {}
  foreach entry $pins {
    lassign $entry name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "frozen pin $name is no port of [$block getName]"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set placed $name [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $placed $name]} {
      error "port $name has no frozen pin"
    }
    set box [$bterm getBBox]
    set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$got ne [dict get $placed $name]} {
      error "pin $name went to $got, not [dict get $placed $name]"
    }
  }
  return [dict size $placed]
}
