# Power grid: rails on M1 and M2, M5 straps over the SRAMs' M4 supply pins, sparse M6 and M7, and a mesh on
# M8 and M9 that takes the supply from the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps across the horizontal M4 supply pins. The log SRAMs in the south-west corner lie
# furthest from a ground bump, so they alone get M7 straps up to the mesh, every 2.7 um.
proc sram_grid {name cells m7_pitch} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
        -orient {R0 R180 MX MY} -halo {2.16 1.89 2.16 1.89}
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
    if {$m7_pitch > 0} {
        add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset 1.0
        add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
        add_pdn_connect -grid $name -layers {M7 M8}
    }
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}
set log_sram fakeram7_256x32
sram_grid sram_log $log_sram 2.7
sram_grid sram [lsearch -all -inline -not -exact $::env(MACROS) $log_sram] 0

pdngen
