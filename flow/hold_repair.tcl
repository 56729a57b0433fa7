# Hold repair with a wider margin at the SRAMs' inputs. Their typical-only view gives one hold
# time for every slew and corner, so the clock pins take extra hold uncertainty while the
# repair runs, and lose it after, so that reports show the constraints as written. Each pin is
# also given, as its setup uncertainty, the one that its worst setup path has from the
# constraints, so that the pin states both sides and the repair's setup checks at the SRAMs do
# not depend on what a pin with a hold value alone takes for setup.

proc sram_setup_uncertainty {sram} {
  with_output_to_variable text {
    report_checks -path_delay max -to $sram -format full_clock_expanded -digits 3
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
    error "hold repair: the worst setup path to [get_full_name $sram] reports no clock uncertainty"
  }
  return [expr {abs($value)}]
}

proc repair_hold {margin} {
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  if {![llength $srams]} {
    error "hold repair: no SRAMs found"
  }
  set sram_clocks {}
  foreach sram $srams {
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    if {[llength $clock_pin] != 1} {
      error "hold repair: [get_full_name $sram] has no single clock pin"
    }
    set setup [sram_setup_uncertainty $sram]
    set_clock_uncertainty -setup $setup $clock_pin
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $clock_pin
    puts [format "hold repair: %s clock pin at %.1f ps setup, %.1f ps hold uncertainty" \
      [get_full_name $sram] $setup [expr {$::hold_uncertainty + $::sram_hold_margin}]]
    lappend sram_clocks $clock_pin
  }
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -setup -hold $sram_clocks
}
