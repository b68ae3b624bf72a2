# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Every M9 strap is centered on an M7 track two places after a reserved one (reserved_tracks.tcl keeps
# every fourth track from index 3), so that the single-column via stacks under it stay off the reservation.
# Width plus spacing and the pitch are whole multiples of four M7 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set strap_width 1.6
set strap_pitch [expr {96.0 * $m7_pitch / $dbu}]
set strap_spacing [expr {48.0 * $m7_pitch / $dbu - $strap_width}]
for {set i 1} {$i < [llength $m7_tracks]} {incr i 4} {
  set left [expr {[lindex $m7_tracks $i] - round($strap_width * $dbu / 2)}]
  if {$left >= [$core xMin] + round(1.0 * $dbu)} {
    break
  }
}
set strap_offset [expr {double($left - [$core xMin]) / $dbu}]

# RAILS AND M9 STRAPS
# Supply straps stay on M8 and M9 and reach the M1 and M2 rails and the SRAMs' M4 pins through single-column
# via stacks, so M3 to M7 carry only signals. pdngen draws the rails and the M9 straps. Its stacks from M2 to
# M9 only keep the straps from being trimmed as unconnected: pdn_stacks.tcl replaces them, and draws the M8
# straps and every stack from M2 or M4 up to M9 with shapes sized to the deck's enclosure, area and spacing
# rules and kept off the reserved M6 and M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
