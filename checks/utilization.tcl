source flow/config.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "FAIL $design is missing"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# REGIONS
# The plan's west fifth, the middle and the east fifth, across the full core height
set core [$block getCoreArea]
set width [$core dx]
set regions [list \
  west   [$core xMin] [expr {[$core xMin] + $width / 5}] \
  middle [expr {[$core xMin] + $width / 5}] [expr {[$core xMax] - $width / 5}] \
  east   [expr {[$core xMax] - $width / 5}] [$core xMax]]

# AREA
# Cells and macros count by their overlap with each region, fillers and decaps not at all, as
# in the floorplan check. Before placement only the whole core is judged, against the starting
# utilization.
set used [dict create west 0.0 middle 0.0 east 0.0]
set unplaced_area 0.0
set unplaced 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    set unplaced_area [expr {$unplaced_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set box [$inst getBBox]
  foreach {name left right} $regions {
    set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {$overlap > 0} {
      dict set used $name [expr {[dict get $used $name] + double($overlap) * [$box dy]}]
    }
  }
}
set core_area [expr {double($width) * [$core dy]}]
set placed_area [expr {[dict get $used west] + [dict get $used middle] + [dict get $used east]}]

# The starting utilization is that of the synthesized netlist's cells and the macros, as the
# plan's outline table takes it; the tap cells that the floorplan adds count from placement on.
if {$unplaced} {
  set total [expr {($placed_area - $tap_area + $unplaced_area) / $core_area}]
  set passed [expr {abs($total - $core_utilization) <= 0.01}]
  puts [format "%s utilization core   %5.1f%% before placement, %.0f%% planned (%d cells not placed; taps add %.1f points)" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $total}] [expr {100 * $core_utilization}] $unplaced \
    [expr {100 * $tap_area / $core_area}]]
  puts "utilization on [file tail $design]: [expr {$passed ? "PASS" : "FAIL, 1 of 1 items"}]"
  exit [expr {!$passed}]
}

# FIGURES
set failures 0
set total [expr {$placed_area / $core_area}]
set passed [expr {$total >= $core_utilization - 0.01 && $total <= $max_placed_utilization}]
puts [format "%s utilization core   %5.1f%%, from %.0f%% at the floorplan, at most %.0f%% (core %.1f x %.1f um)" \
  [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $total}] [expr {100 * $core_utilization}] \
  [expr {100 * $max_placed_utilization}] [expr {$width / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {!$passed} { incr failures }

# A region may run 10 points above the core, macros included. The plan's first outline put the
# west fifth 29 points above the core, which is the case this bound catches.
set region_limit [expr {$total + 0.10}]
foreach {name left right} $regions {
  set share [expr {[dict get $used $name] / (double($right - $left) * [$core dy])}]
  set passed [expr {$share <= $region_limit}]
  puts [format "%s utilization %-6s %5.1f%%, at most %.1f%% (x %.1f to %.1f um)" \
    [expr {$passed ? "PASS" : "FAIL"}] $name [expr {100 * $share}] [expr {100 * $region_limit}] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
  if {!$passed} { incr failures }
}

puts "utilization on [file tail $design]: [expr {$failures ? "FAIL, $failures of 4 items" : "PASS"}]"
if {$failures} { exit 1 }
