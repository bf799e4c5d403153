# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the M8 straps off the port buffer rows below and above the slices.
# The grid cannot join a strap that only half covers those rows.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set south [[$block findInst u_slice_sw] getBBox]
set north [[$block findInst u_slice_nw] getBBox]
set m8_width 1.6
set m8_spacing 3.8
set m8_pitch 10.8
set m8_offset [expr {double([$south yMin] - [[$block getCoreArea] yMin]) / $dbu + 0.5}]
set m8_span [expr {double([$north yMax] - [$south yMin]) / $dbu - 1.0 - 2 * $m8_width - $m8_spacing}]
set m8_sets [expr {int($m8_span / $m8_pitch) + 1}]

# Rails, straps and the mesh over everything. The M6 and M7 straps carry the
# M5 straps up to M8 one layer at a time. Run T11 joined M5 to M8 in one via
# stack, whose M6 pads were as tall as an M8 strap (1.6 um, against the deck's
# 0.64 um limit) and whose M7 pads enclosed the V7 cuts too little.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -number_of_straps $m8_sets
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6-M7 and M8-M9 cuts wider than the generated arrays do, since
# those break the layout rules' cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 pins to the M7 straps that cross them. The halo stops
# the M5 straps 0.45 um short of the slices' north and south edges, where the
# dense-column pins sit on every sixth M5 track. Straps that ended 0.1 um from
# those edges left the router no room to leave the pins beside them: run T10's
# detailed route held at 141 violations, all on M5 at those pins. The cut keeps
# every M2-M5 via stack, since the port and channel rows end 0.54 um from a
# slice. The M6 straps stop 1.08 um short of the east and west edges, clear of
# the slices' own M6 straps.
define_pdn_grid -name slice -macro -cells gru_slice -voltage_domains CORE \
  -halo {1.08 0.45 1.08 0.45}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
