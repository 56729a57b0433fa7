# Hold repair with a wider margin at the SRAMs' inputs. Their typical-only view gives one hold
# time for every slew and corner, so the clock pins take extra hold uncertainty while the
# repair runs, and lose it after, so that reports show the constraints as written.
proc repair_hold {margin} {
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  if {![llength $sram_clocks]} {
    error "hold repair: no SRAM clock pins found"
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $sram_clocks
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $sram_clocks
}
