source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 2.0
# M8 and M9 carry no signals, so they take the widest strap that the deck allows (2 um, 1 um
# apart): M8 and M9 are as resistive as M7 in the sign-off extraction. M9 every 12.5 um puts one
# or two straps of each rail under every bump's 16 um footprint. M8 every 12.5 um as well: with
# M8 every 25 um the lanes' M5 stripes ran up to 19 um beyond the last stack, and the own
# lane-feed check read 2.24% at lane 3's pins (top sign-off 5); every 12.5 um it read 0.71%, and
# sign-off's drop at the east register file fell from 5.81% to 2.99% (top route 6)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register files
# each draws about 5 mW through its M4 rails, and fed by M4 to M5 alone it dropped 15% in top
# sign-off 1. Its own M5 to M7 straps take the current up to the M8 stripes.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8}

# lanes
# the stacks from the lanes' M5 stripes to the M8 stripes had V6 cuts at 66 nm, 34 nm apart against
# the 45 nm that V6.S.1-2-3 asks (2,992 markers in top sign-off 1); an 80 nm cut pitch gives 48 nm.
# A stack as tall as the M8 stripe leaves a 1.57 um M6 pad, over the 640 nm of M6.W.2, so each
# stack is held to seven rows of cuts (a 0.53 um pad).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kvs_lane
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
