# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file join [file dirname [info script]] .. common kit.tcl]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M5 pitch leaves a VDD and a VSS strap over every macro column, and those
# straps meet the macros' M4 supply pins through the macro grid below. The
# pitch also bounds how far a cell's current runs along the thin M1 and M2
# rails to a via stack. At 5.4 um the row ends beside the macro halos lay 5 um
# from a strap that reached their rails, and the drop was 1.1% against the
# slice share of 0.5%.
set m5_pitch $::env(PDN_M5_PITCH)
set m6_pitch $::env(PDN_M6_PITCH)
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
