# cre_bank power grid: M1 to M6, supply pins on the M6 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, M5 and M6 straps
# The top feeds the M6 straps from its M7 straps wherever they cross.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.44
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Register files
# Their supply pins are M4 bars across the whole macro, tapped by the M5 straps.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid regfile -layers {M4 M5}
