# CLOCK OF EACH SCAN FLOP
# The clock net is followed upstream through clock gates, buffers and inverters to its port.
proc clock_port {net} {
  global clock_port_of_net
  if {[info exists clock_port_of_net($net)]} { return $clock_port_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_port_of_net($net) $port
  return $port
}

set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set box [$inst getBBox]
  dict lappend flops_of_clock $port [list $inst $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY PLACE
# A chain runs through columns of the strip in a serpentine, west to east.
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst edge x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set chains [dict create]
set column_width [expr {round($scan_column * $dbu)}]
foreach clock [lsort -unique [dict values $scan_chains]] {
  set indexes {}
  foreach {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} { lappend indexes $index }
  }
  if {![dict exists $flops_of_clock $clock]} {
    error "scan: no scan flop is clocked from $clock"
  }
  set flops [lsort -integer -index 2 [dict get $flops_of_clock $clock]]
  set count [llength $flops]
  set parts [llength $indexes]
  set part 0
  foreach index $indexes {
    set share [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    incr part
    # Falling-edge flops lead, so every shift moves each bit exactly one stage.
    set falling [lsearch -all -inline -index 1 $share fall]
    set rising [lsearch -all -inline -index 1 $share rise]
    dict set chains $index [concat [serpentine $falling $column_width] [serpentine $rising $column_width]]
  }
}
dict for {port flops} $flops_of_clock {
  if {$port ni [dict values $scan_chains]} {
    error "scan: [llength $flops] scan flops are clocked from $port, which has no chain"
  }
}

# STITCH
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

set record [open ${stage_output}_scan_chains.txt w]
dict for {index flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $record [list $index [dict get $scan_chains $index] [lindex $flop 1] [$inst getName]]
  }

  # The scan output is tied low until stitching. Its port buffer, if it has one, now takes the
  # end of the chain, and the tie cell goes once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
  } else {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index on [dict get $scan_chains $index] has [llength $flops] flops"
}
close $record
