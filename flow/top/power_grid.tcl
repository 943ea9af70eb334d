# gbs_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails and M5 to M7 straps feed the top's own cells, and M8 and M9 straps run
# over everything. The M9 straps are the supply pins that the chip grid feeds.
# M8 and M9 carry no signals, so their straps stand 5 um apart, the least
# pitch for 1.5 um straps of both nets. The chip grid feeds points 40 um apart,
# and with 1.6 um straps 10 um apart the strip's register files read up to 2%
# before the partitions' current was counted, most of it along M8 and M9. The
# closer M8 straps also put a via stack onto every partition strap pin every
# 5 um.
define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so those connects get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's supply pins are its M5 straps. The top drops onto them from
# its M8 straps and leaves M6 and M7 over the partition to the signals. The
# stacks take the cut pitch of V6's spacing rule and at most six rows, since
# an M6 landing as tall as the 1.6 um M8 strap breaks M6's 640 nm limit on
# vertical width.
define_pdn_grid -macro -name partitions -cells {gbs_partition} -voltage_domains CORE \
  -halo $::env(TOP_MACRO_HALO)
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# SRAM macros
# Their supply bars run on M4 across the macro, crossed by M5 straps. A
# register file takes 7 to 12 mA at SS, which the top's own M6 and M7 straps
# (10.8 and 21.6 um apart) carry too far: through six M5 to M6 vias and 10 um
# of M6, the strip's register files dropped 10.5 to 12.7%. Each macro
# therefore gets M6 and M7 straps of its own, dense enough that every M5
# strap reaches M6 within 2.7 um and every M6 strap reaches M7 within 2.2 um,
# and the M7 straps meet the top's M8 straps.
define_pdn_grid -macro -name srams -cells {fakeregfile_64x64 fakeram_256x64} -voltage_domains CORE \
  -halo $::env(TOP_MACRO_HALO)
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
