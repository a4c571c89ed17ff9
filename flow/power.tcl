# ============================================================================
# power.tcl : supply grid from M1 rails to M7 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 break the V6 spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- SRAM grid
# Each SRAM has its VDD and VSS as M4 bars across its width. Denser M5 straps over
# the macro take them up to the core grid, whose M6 and M7 straps cross the macro.
# A halo narrower than the row cut lets the core straps reach the rails beside each macro.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "power grid: $net has unconnected shapes or instances" }
}
