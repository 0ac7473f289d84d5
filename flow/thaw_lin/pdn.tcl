# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails in the strips and the west block, M7 straps over everything, and the M8/M9
# mesh that the bumps feed (40 um per rail). The rails take via stacks straight up to M7,
# because M5 and M6 straps would be cut at every slice. M9 is thin, and with one 1.6 um strap
# of each rail every 20 um run-2 dropped 7.3% (VDD) and 8.8% (VSS), most of it next to the
# feed points; the M8 and M9 straps are therefore close to the deck's 2 um limit and a pair
# stands every 5 um. The M9 straps are the block's supply pins, where the chip feeds it: without
# them the top's DEF, and so its GDS, had no VDD or VSS pin or label, and only the abstract's
# LEF named the supplies (run-20's hand-off views failed their read-back on the GDS).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 0.6 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 0.6 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# The stack's M6-M7 cuts need the same pitch as the slice grid's (V6.S.1-2-3 in run-2).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default M8-M9 via arrays break the stream's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice's M6 supply straps are its pins. M7 straps drop onto them from the mesh, a pair
# every 2.7 um. Sign-off's drop analysis feeds each slice's current into every pin strap at
# the slice's centre, so one M7 pair stands centred there (38.448 um from the slice's west
# edge: first strap at 2.84 + 13 x 2.7 um).
define_pdn_grid -name slice -macro -cells lin_slice -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 2.84

# pdngen's M6-M7 cuts stand 34 nm apart, where the deck wants 45 nm.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}
