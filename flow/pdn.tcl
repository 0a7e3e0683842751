# Portolan-PRA power grid

source flow/setup.tcl
read_stage 1_floorplan

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps on M5 to M7 and a mesh on M8 and M9
# M8 takes the technology LEF's widest wire, and M9 is wider still, because the chip feeds M9 from bumps 40 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
if {[info exists ::env(PDN_M8_VDD_DOUBLE)] && $::env(PDN_M8_VDD_DOUBLE)} {
    # Lay M8 as VSS, VDD, VDD every 9 um where the build asks for it
    # The chip's VDD bumps stand farther from the north-west macros than its VSS bumps, so VDD crosses more mesh, and
    # M8 is already at its widest strap.
    add_pdn_stripe -grid core -layer M8 -nets {VSS VDD VDD} -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.0
} else {
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
}
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 1.0 -pitch 8.4 -offset 1.0

# Connect the layers, with the vias above M6 spaced as the DRC deck wants
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros on M5 and M7, and join their M4 supply bars to M5
# A macro draws about 4 mW, and the core grid alone crosses it with one or two straps of each rail. The extra straps
# are vertical, over the macros only, so M6 keeps its tracks for the signals that cross the macro rows.
# The halo is one row: at two, the core's M5 straps began just short of the first rail beside the south macros and
# lost their vias to it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.27
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_stage 2_pdn
