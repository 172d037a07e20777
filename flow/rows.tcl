# cut_rows_in X0 Y0 X1 Y1: rows keep only their sites outside the box (database units)
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
