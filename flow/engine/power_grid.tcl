# Well taps and power grid

source flow/engine/setup.tcl
read_stage
source flow/engine/outline.tcl

# Rows stop a halo short of every macro and tile
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels between tiles get no rows, since rows that short hold no well
# taps
set tiles [instances_of abe_tile]
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            odb::dbRow_destroy $row
        }
    }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails to M5 straps, and M5 to the M8 and M9 mesh, which is the
# engine's supply pin on M9
# Straps and mesh are sized for 2% of static drop. The via stacks between
# M5 and M8 are four cuts high, which blocks about 0.3 um of M6 at each,
# so most M6 tracks over the tile row stay free for the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The deck wants 45 nm between V6 cuts and more between V8 cuts than the
# technology file gives, so both connections set their own cut pitch
add_pdn_connect -grid core -layers {M5 M8} -max_rows 4 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply stripes
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 4 -cut_pitch 0.078

# Tiles: via stacks from their M5 straps to the M8 mesh
define_pdn_grid -name tiles -macro -cells abe_tile -grid_over_pg_pins \
    -halo [list 0 0 0 0] -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 4 -cut_pitch 0.078

pdngen

save_stage grid
write_def $::env(STAGE_DIR)/grid.def
