# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, and straps on M5, M6 and M7, each layer under 20% of its
# tracks. A strap blocks the tracks within its half width plus the wide-metal
# spacing (0.072 um) of its centre: 6 M5 tracks for 0.12 um, 11 to 12 M6 or
# M7 tracks for 0.544 um. Pairs every 4.32 um on M5 then take 13.3% of the
# tracks, every 7.56 um on M6 18.8%, and every 8.0 um on M7 19.2%.
# The M7 pitch puts two straps of each rail under every 16 um bump pad, which
# all feed the grid there.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 3.236 -pitch 7.56 -offset 1.89
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces the V6 cuts of its arrays 34 nm apart, under the 45 nm that
# the rules ask for; a cut pitch of 78 nm leaves 46 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# memories
# Their supply pins run across them on M4. The core's M5 straps pass over the
# memories and join those pins.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
