# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 both run east-west, so M7 straps carry the current between them. A stack from M5
# or M6 straight to M8 or M9 leaves pads of the upper strap's width on M6 and M7, over their
# 0.64 um maximum.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.405
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.6

# The bumps land on the first M9 pair. The second pair, 5.4 um east of it, keeps the same
# net order, so each bump still sits on a strap of its own net.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 10.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to the kit deck's via spacing, which the default arrays break from V6 up.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro. The specification puts an SRAM's
# draw at 1.0 mW (128x64), 1.5 mW (256x64) and 0.4 mW (64x28), 8.9 mW for the eight. A denser
# M5 mesh over each macro ties every bar down at 1.08 um steps, so the current does not run
# along the thin bars and the core's narrow M5 straps to the nearest M6 strap.
set sram_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : ""}
}]]
set sram_masters [lsearch -all -inline -not -exact $sram_masters ""]
# The grid has no halo. With one, the rails along the macro's edge fall inside it, where the
# core's M5 straps stop, and get no via up.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
