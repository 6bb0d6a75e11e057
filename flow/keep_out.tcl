# Keep-out areas without rows

# Remove the rows over an area and block it for placement
# Taps would otherwise land on rows in the area, and a blocked row holding
# a fixed tap fails legalisation. Coordinates are in microns.
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr {round($x1 * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]
  if {$right <= $left || $top <= $bottom} {
    return
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orientation [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $row_y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orientation HORIZONTAL $east_sites $site_width
    }
  }
  odb::dbBlockage_create $block $left $bottom $right $top
}
