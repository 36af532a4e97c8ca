namespace eval geometry {}

proc geometry::dbu_per_um {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc geometry::um {value} {
  return [expr {double($value) / [dbu_per_um]}]
}

proc geometry::dbu {value} {
  return [expr {round($value * [dbu_per_um])}]
}

proc geometry::rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc geometry::snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc geometry::snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# true where two rectangles share area, touching edges aside
proc geometry::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc geometry::inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 - 1e-6 && $iy0 >= $oy0 - 1e-6 && $ix1 <= $ox1 + 1e-6 && $iy1 <= $oy1 + 1e-6}]
}
