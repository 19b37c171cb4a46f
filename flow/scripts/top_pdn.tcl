# Rorqual-AGG top power grid

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 and M9 mesh carries the supply along the strip, and its M9 straps
# are the top's supply pins. M6 and M7 straps drop from it onto the slices'
# M5 straps and onto the rows of the bands, the channels and the top logic.
# M8 pairs stand 12 um apart and 3.6 um in from the core's south and north
# edges. At 24 um from 4 um, the last pair ended 20 um below the north edge,
# and the M7 straps alone fed that band: the static drop of top-route-6 was
# 3.27% on VDD and 3.79% on VSS there (x 642 um, y 168.5 um, at the centre
# column's clock root and hold buffers), against 2.0%. M8 carries no signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 48.0 -offset 8.0

# Vias above M5 take explicit cut pitches, because the default arrays break
# the spacing rules of V6 and V7 (45 nm) and V8 (57 nm).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, whose M5 straps meet the top's M6 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells agg_slice \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M5 M6}
