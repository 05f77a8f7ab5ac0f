# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 carry the supply
# over the whole slice, and the M6 straps are the slice's supply pins. M6
# straps are the narrowest above the minimum width and half as dense as the
# stock grid, because M6 is the only layer that runs east over the bank, for
# the feedthroughs and the bank's data. The straps are the pins, so their
# width barely adds to the slice's own drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# The register files carry their supply on M4 bars across their width. The
# M5 straps above join every bar.
define_pdn_grid -name bank -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M4 M5}
