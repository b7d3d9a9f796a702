source [file join [file dirname [info script]] ../../checks/bumps.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE, RING AND CHANNELS
# The M5 straps take the slice's width and pitch. At 0.12 um every 5.4 um, the rows of output
# buffers in the east ring drew their current along the rails to the next strap, and M5 and M6 held
# almost half of the drop there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# OVER THE WHOLE DIE
# M7 runs over the slices and drops onto their M6 pins. M8 and M9 carry power only. The M9 straps
# stand under the bump columns, as the bump map places them.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
lassign [bump_axis $die_width] first_column
foreach net {VDD VSS} {
  foreach centre [bump_strap_centres $net $first_column] {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $::bump_strap_width -pitch $::bump_pitch \
      -offset [expr {$centre - $core_x}]
  }
}

# Vias between M6 and M7 and between M8 and M9 keep the deck's cut spacing only at a wider pitch
# than the generator's default. At 0.078 the V6 cuts of neighbouring arrays still stood 34 nm apart,
# against the 45 nm that the deck wants.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
define_pdn_grid -name slice -voltage_domains CORE -macro -cells hbf_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# CODEBOOKS
# The spine's M5 straps cross the SRAMs' M4 supply rails.
define_pdn_grid -name codebook -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {0 0 0 0}
add_pdn_connect -grid codebook -layers {M4 M5}
