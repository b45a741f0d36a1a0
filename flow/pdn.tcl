# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set macro_top [expr { $core_ly + [[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu) }]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 at 5.4 um over the macro row, where the macros draw three quarters of the current, and
# at 21.6 um over the logic rows. 1.1 um apart, the long straps keep the deck's 1 um spacing.
set m8_width 1.6
set m8_dense [expr { int(($macro_top - $core_ly - 1.0) / 5.4) + 1 }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.1 -pitch 5.4 -offset 1.0 \
  -number_of_straps $m8_dense
set band_offset [expr { 1.0 + $m8_dense * 5.4 + 2.0 }]
set m8_sparse [expr { int(($core_uy - $core_ly - $band_offset - 2 * $m8_width - 1.1) / 21.6) + 1 }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 9.2 -pitch 21.6 -offset $band_offset \
  -number_of_straps $m8_sparse

# M9 runs under every bump column. VDD bumps stand at (P/2 + iP, P/2 + jP) of the die and VSS
# bumps half a pitch further on in both axes, so each rail has its own column every P.
set pitch $::env(SCB_BUMP_PITCH)
set m9_width 1.6
set m9_offset [expr { $pitch / 2.0 - $core_lx }]
# Each rail's M9 also runs between its bump columns, five straps to a bump pitch, so that
# M8 carries a macro's current at most 5 um to the nearest M9.
set m9_step [expr { $pitch / 5.0 }]
set m9_first [expr { $m9_offset - $m9_step * floor($m9_offset / $m9_step) }]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_step / 2.0 - $m9_width }] \
  -pitch $m9_step -offset $m9_first -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so their cuts are spaced out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Denser M5 over each SRAM picks up its M4 rails and climbs to M6 by stacked vias
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The register files draw 8.6 mW each on 100 to 230 um2, about 25 times the density of the
# data SRAMs, so they get a grid of their own. M5 on every other pair of tracks picks up their
# M4 rails, and M6 and M7 carry the current to the core's M8.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.4
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}
