# Slice power grid: M1 and M2 rails, M5 straps that are also the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# cross and reach by vias. The cell grid leaves out its vias within a macro's
# halo. A halo of 1 um all round left the rails of the rows along the
# shelf's foot without a via to M5 under each pair of shelf macros, 25 to
# 34 um, and the static drop there reached 2.13% (slice run 14b). The halo
# is now 0.2 um, except 1 um on the side where the macro's signal pins are
# (the west edge of the macro as drawn, so the east edge when mirrored in x
# or turned by 180 degrees), which keeps the via stacks off the router's
# way to the pins. On run 14c's database, with the grid built again so, the
# flow's drop analysis at SS read 0.88% on VDD and 0.95% on VSS against
# 3.49% and 1.57% with the 1 um halo.
set pins_west {}
set pins_east {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getOrient] in {R0 MX} } {
    lappend pins_west [$inst getName]
  } else {
    lappend pins_east [$inst getName]
  }
}
if { [llength $pins_west] > 0 } {
  define_pdn_grid -name sram_west -voltage_domains CORE -macro -instances $pins_west \
    -halo {1.0 0.2 0.2 0.2}
  add_pdn_connect -grid sram_west -layers {M4 M5}
}
if { [llength $pins_east] > 0 } {
  define_pdn_grid -name sram_east -voltage_domains CORE -macro -instances $pins_east \
    -halo {0.2 0.2 1.0 0.2}
  add_pdn_connect -grid sram_east -layers {M4 M5}
}
