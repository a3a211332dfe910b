# ----------------------------------------------------------------------------
# pdn.tcl  Taps and power grid of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/2_3_pins.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -tapcell_master $tap_cell \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Supply connections
# ============================================================================

foreach pattern $power_pins {
    add_global_connection -net $power_net -inst_pattern .* -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
    add_global_connection -net $ground_net -inst_pattern .* -pin_pattern $pattern -ground
}
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ============================================================================
# Logic grid
# ============================================================================

define_pdn_grid -name logic -voltage_domains Core

add_pdn_stripe -grid logic -layer met1 -width $rail_width -followpins

add_pdn_stripe -grid logic -layer met4 \
    -width  $met4_strap_width \
    -pitch  $met4_strap_pitch \
    -offset $met4_strap_offset

# The met5 straps run the full width, so that the chip's straps can feed
# both ends on the west and east edges.
add_pdn_stripe -grid logic -layer met5 \
    -width  $met5_strap_width \
    -pitch  $met5_strap_pitch \
    -offset $met5_strap_offset \
    -extend_to_boundary

add_pdn_connect -grid logic -layers {met1 met4}
add_pdn_connect -grid logic -layers {met4 met5}

# ============================================================================
# Macro rings
# ============================================================================

# Each SRAM ring has its vertical sides on met4, which the met5 straps
# cross over the macro.
define_pdn_grid -name sram -macro -cells $sram_cell \
    -orient $allowed_orientations \
    -halo   [lrepeat 4 $macro_grid_halo] \
    -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Supply pins
# ============================================================================

# One pin at each end of every met5 strap, so that the supply enters only
# where the chip's straps join the block.
set met5 [$tech findLayer met5]
set die  [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5} {
                continue
            }
            if {[$box xMin] == [$die xMin]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [$box xMin] [$box yMin] \
                    [expr {[$box xMin] + $pin_length}] [$box yMax]
                $pin setPlacementStatus FIRM
            }
            if {[$box xMax] == [$die xMax]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [expr {[$box xMax] - $pin_length}] \
                    [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage $build_dir/2_floorplan.odb
