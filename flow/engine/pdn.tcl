add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the engine's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, reached from M5 straps of their own at 2.16 um
# With only the core's straps at 5.4 um, an 8.4 um wide SRAM met one or two
# straps a net and showed the engine's worst static drop (0.55% on VSS).
# The halo is half a micron above and below a macro: at 1 um the core's M5
# straps stopped short of the last VDD rail under the run buffers, 0.05 um
# below the halo, and that rail's 18 um beside the macro took the engine's
# worst static drop (1.20% on run route-28).
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
  -halo {1 0.5 1 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
