# ----------------------------------------------------------------------------
# image.tcl  Pictures of a placed tce database
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_ODB)

gui::set_display_controls "*"                       visible false
gui::set_display_controls "Layers/*"                visible true
gui::set_display_controls "Layers/met4"             visible false
gui::set_display_controls "Layers/met5"             visible false
gui::set_display_controls "Layers/via4"             visible false
gui::set_display_controls "Instances/*"             visible true
gui::set_display_controls "Shape Types/*"           visible true
gui::set_display_controls "Misc/Instances/Pins"     visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar"          visible true

# Units by their instance names
set unit_groups {
    u_fifo*         0
    u_delay_line*   1
    u_packer*       2
    g_lane*         3
    u_xbar*         4
    u_store*        4
    u_fit*          5
    u_tracker*      6
    u_addr_gen*     6
}
foreach {pattern group} $unit_groups {
    select -type Inst -name $pattern -highlight $group
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(IMAGE_PNG)

# ============================================================================
# Unit map
# ============================================================================

# Every cell of a unit carries its instance name, so the map colours each
# cell by the first pattern that its name matches. ImageMagick draws it.
set unit_colours {
    {^g_lane\[[0246]\]\.}                                 #e377c2  "lanes 0, 2, 4, 6"
    {^g_lane\[[1357]\]\.}                                 #7b4fb0  "lanes 1, 3, 5, 7"
    {^u_xbar_}                                            #d62728  "crossbars"
    {^u_(tracker|addr_gen)\.}                             #f2b600  "tracker, address generator"
    {^u_(stream_in|fifo|parser|config|loader)\.}          #2ca02c  "stream input, FIFO, parser, configuration, loader"
    {^u_delay_line\.}                                     #17becf  "delay line"
    {^u_(fit_accum|fit_solver|cell_score)\.}              #8c564b  "fit units, cell score"
    {^u_packer\.}                                         #1f77b4  "packer"
    {^u_store\.}                                          #ff7f0e  "read registers and store"
    {.}                                                   #9a9a9a  "other cells (repair, clock, taps)"
}

set block  [ord::get_db_block]
set scale  [expr {double($width) / [$die xMax]}]
set height [expr {int(ceil([$die yMax] * $scale))}]
set legend_rows [expr {([llength $unit_colours] / 3 + 2) / 3}]
set legend_height [expr {28 * $legend_rows + 16}]

set unit_png [file rootname $::env(IMAGE_PNG)]_units.png
set mvg_file [file rootname $::env(IMAGE_PNG)]_units.mvg
set mvg [open $mvg_file w]
puts $mvg "viewbox 0 0 $width [expr {$height + $legend_height}]"
puts $mvg "stroke-width 0"
set cells {}
foreach {pattern colour label} $unit_colours {
    dict set cells $colour {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern colour label} $unit_colours {
        if {[regexp $pattern $name]} {
            dict lappend cells $colour [$inst getBBox]
            break
        }
    }
}
foreach {pattern colour label} $unit_colours {
    puts $mvg "fill $colour"
    foreach box [dict get $cells $colour] {
        puts $mvg [format "rectangle %.1f,%.1f %.1f,%.1f" \
                       [expr {[$box xMin] * $scale}] [expr {$height - [$box yMax] * $scale}] \
                       [expr {max([$box xMax] * $scale, [$box xMin] * $scale + 0.6)}] \
                       [expr {$height - [$box yMin] * $scale}]]
    }
}

# Macros and the outline
puts $mvg "fill #dddddd stroke #444444 stroke-width 1"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $mvg [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {[$box xMin] * $scale}] \
                   [expr {$height - [$box yMax] * $scale}] [expr {[$box xMax] * $scale}] \
                   [expr {$height - [$box yMin] * $scale}]]
}
puts $mvg "fill none stroke #000000 stroke-width 1"
puts $mvg [format "rectangle 0,0 %.1f,%.1f" [expr {$width - 1}] [expr {$height - 1}]]

# Legend
puts $mvg "stroke-width 0 font DejaVu-Sans font-size 15"
set column_width [expr {$width / 3}]
set index 0
foreach {pattern colour label} $unit_colours {
    set x [expr {12 + ($index % 3) * $column_width}]
    set y [expr {$height + 14 + ($index / 3) * 28}]
    puts $mvg "fill $colour"
    puts $mvg "rectangle $x,$y [expr {$x + 18}],[expr {$y + 18}]"
    puts $mvg "fill #000000"
    puts $mvg "text [expr {$x + 26}],[expr {$y + 15}] '$label'"
    incr index
}
close $mvg

# A failed command would leave the GUI waiting for input, so the session
# reports the error and ends.
if {[catch {exec magick -background white mvg:$mvg_file -flatten $unit_png} message]} {
    puts "image: $message"
}
file delete $mvg_file

# ============================================================================
# Estimated congestion
# ============================================================================

# The GUI's estimate of routing demand from the placed pins (RUDY), with
# the macros, read before global routing (the route gate, specification
# section 10.4).
gui::set_display_controls "*"                      visible false
gui::set_display_controls "Instances/*"            visible true
gui::set_display_controls "Misc/Scale bar"         visible true
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -width $width \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    [file rootname $::env(IMAGE_PNG)]_rudy.png
exit
