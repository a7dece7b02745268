# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, met4 straps, met5 straps that are also the block's supply pins
# The offsets count from the first site and row, 0.46 and 2.72 um outside the plan's core, so that the straps
# stay where release 1.0 put them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 14.03
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 16.32
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The met5 straps pass over each macro and drop onto the met4 sides of its ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
