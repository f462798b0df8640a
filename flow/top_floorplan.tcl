source flow/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# OUTLINE
# The engines stand in a row on the south edge with the top's strip above them. Their x pitch
# is a whole number of placement sites and M5 tracks, so that every engine's pins land on the
# top's tracks; their y is a whole number of rows.
set engine_master [$db findMaster ldpc_engine]
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set m5_pitch [um [[[$db getTech] findLayer M5] getPitch]]
set a [ord::microns_to_dbu $site_width]
set b [ord::microns_to_dbu $m5_pitch]
while {$b} { lassign [list $b [expr {$a % $b}]] a b }
set x_step [um [expr {[ord::microns_to_dbu $site_width] / $a * [ord::microns_to_dbu $m5_pitch]}]]
set core_margin 0.54       ;# two rows and ten sites, as in the engine

set engine_y [snap_near $top_engine_base $row_height]
set engine_gap [snap_up $top_engine_gap $x_step]
set engine_side [snap_up $top_side_margin $x_step]
set engine_pitch [expr {$engine_width + $engine_gap}]
set die_width [expr {2 * $engine_side + 4 * $engine_width + 3 * $engine_gap}]
set rows [expr {int(ceil(($engine_y + $engine_height + $top_strip_height - 2 * $core_margin) / $row_height - 1e-6))}]
set die_height [expr {2 * $core_margin + $rows * $row_height}]
set strip_y [expr {$engine_y + $engine_height}]
if {$engine_gap > 12.0} { error "engine gap $engine_gap um is over 12 um" }

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_top_layer -clock M2-$top_top_layer
puts [format "top outline %.3f x %.3f um: engines %.3f x %.3f um at y %.3f, %.3f um apart, ends %.3f um, strip %.3f um" \
    $die_width $die_height $engine_width $engine_height $engine_y $engine_gap $engine_side [expr {$die_height - $strip_y}]]

# ENGINES
# Engine K takes lane K, west to east.
for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {$engine_side + $lane * $engine_pitch}]
    place_macro -macro_name u_engine$lane -location [list $x $engine_y] -orientation R0 -exact
    [$block findInst u_engine$lane] setPlacementStatus FIRM
}

# STRIP MACROS
# The record RAM stands at the west end with its pins facing west to the register slave. The
# two reorder macros stand either side of the middle with their pins facing each other, so
# that the drain, the parser and the stream logic between them sit under the stream pins.
# Each macro is centred in the strip, at least the strip gap above the engines.
set record_offset 20.0     ;# west edge to the record RAM
set reorder_channel 20.0   ;# between the reorder macros
set macro_halo 1.0

set records [macros_matching $top_record_macros fakeram7_256x32]
set reorders [macros_matching $top_reorder_macros fakeregfile_128x64]
if {[llength $records] != 1 || [llength $reorders] != 2} {
    error "expected one record RAM and two reorder macros, found $records and $reorders"
}

set strip_top [expr {$die_height - $core_margin}]
set middle [expr {$die_width / 2.0}]

proc place_in_strip {name x orientation} {
    global block strip_y strip_top top_strip_gap row_height
    set inst [$block findInst $name]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {max(($strip_y + $strip_top - $height) / 2.0, $strip_y + $top_strip_gap)}]
    set y [snap_up $y $row_height]
    if {$y + $height > $strip_top} { error "$name does not fit in the strip" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

place_in_strip [lindex $records 0] [snap_near $record_offset $x_step] R0
set width [um [[[$block findInst [lindex $reorders 0]] getMaster] getWidth]]
place_in_strip [lindex $reorders 0] [snap_near [expr {$middle - $reorder_channel / 2.0 - $width}] $x_step] MY
place_in_strip [lindex $reorders 1] [snap_near [expr {$middle + $reorder_channel / 2.0}] $x_step] R0

# KEEP-OUTS
# A halo around every macro is closed to placement.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between the engines and the ends of their row hold no cells: their rows and
# taps are removed. The south margin keeps its rows for the lane buffers.
set engine_floor [ord::microns_to_dbu $engine_y]
set strip_floor [ord::microns_to_dbu $strip_y]
set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $engine_floor && [$box yMax] <= $strip_floor} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $engine_floor && [$box yMax] <= $strip_floor} { odb::dbInst_destroy $inst }
}
puts "channel rows removed: $removed_rows"

# LANE PINS
# Each lane port stands on the south edge exactly under its engine pin, so that the port,
# its buffer and the engine pin lie on one vertical line. The lane clock reaches its engine
# pin through the lane's clock mux, whose functional input is the port.
proc lane_clock_mux {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match AO22* [[[$driver getInst] getMaster] getName]]} { return "" }
    set mux [$driver getInst]
    set input [[$mux findITerm B2] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] != 1 || [llength [$input getITerms]] != 1} { return "" }
    return $mux
}

set lane_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [$block findInst u_engine$lane]
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match lane_* $pin] && $pin ne "rst_lane_n"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "u_engine$lane/$pin is not connected" }
        set mux ""
        if {$pin eq "lane_clk"} {
            set mux [lane_clock_mux $net]
            if {$mux eq "" || [llength [$net getITerms]] != 2} { error "u_engine$lane/lane_clk is not driven by a lane clock mux alone" }
            set bterms [[[$mux findITerm B2] getNet] getBTerms]
        } else {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} { error "u_engine$lane/$pin is not driven by a port alone" }
        }
        set port [[lindex $bterms 0] getName]
        set box [[$iterm getMTerm] getBBox]
        set x [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        lappend lane_ports [list $lane $pin $port $iterm $x $mux]
    }
}

# OTHER PINS
# core_clk stands at the middle of the north edge with the stream and its controls either side
# of it, the register slave on the west edge and the test ports on the east edge, both within
# the strip. Each group is spread evenly in bus order, so that the logic under it is placed to
# the pins and not the pins to logic that is not placed yet.
proc spread_pins {names edge from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set pitch [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            north { set location [list $position $die_height]; set layer $pin_layer_vertical }
            west  { set location [list 0 $position]; set layer $pin_layer_horizontal }
            east  { set location [list $die_width $position]; set layer $pin_layer_horizontal }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc ports_matching {args} {
    set found {}
    foreach pattern $args {
        set matches {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matches [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $matches]
    }
    return $found
}

place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary

set north_span 160.0
set north [ports_matching rst_core_n rx_abort sleep_req m_axis_tready m_axis_tvalid m_axis_tlast \
    m_axis_tuser* m_axis_tkeep* m_axis_tdata*]
set half [expr {[llength $north] / 2}]
spread_pins [lrange $north 0 [expr {$half - 1}]] north [expr {$middle - $north_span / 2.0}] [expr {$middle - 1.0}]
spread_pins [lrange $north $half end] north [expr {$middle + 1.0}] [expr {$middle + $north_span / 2.0}]

set west [ports_matching s_axil_aw* s_axil_w* s_axil_b* cfg_clk rst_cfg_n s_axil_ar* s_axil_r*]
spread_pins [lreverse $west] west $strip_y $strip_top

set east [ports_matching scan_clk scan_en test_mode scan_in* scan_out*]
spread_pins [lreverse $east] east $strip_y $strip_top

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without an edge: $unplaced" }

# CELLS PLACED BY SCRIPT
# Each goes to the site nearest a given x in the first row of a list where it fits, and is
# fixed there.
proc rows_by_distance {y0 y1 target} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= $y0 && $y + [[$row getSite] getHeight] <= $y1} { lappend found $row }
    }
    return [lsort -command [list apply {{target a b} {
        expr {abs([lindex [$a getOrigin] 1] - $target) - abs([lindex [$b getOrigin] 1] - $target)}
    }} $target] $found]
}

proc occupied {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return 1 }
    }
    return 0
}

proc place_near {inst x rows} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach row $rows {
        set site_width [[$row getSite] getWidth]
        set box [$row getBBox]
        lassign [$row getOrigin] row_x row_y
        set cell_x [expr {$row_x + round(([ord::microns_to_dbu $x] - $width / 2 - $row_x) / double($site_width)) * $site_width}]
        if {$cell_x < [$box xMin] || $cell_x + $width > [$box xMax]} continue
        if {[occupied [expr {$cell_x - $site_width}] $row_y [expr {$cell_x + $width + $site_width}] [expr {$row_y + $height}]]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        return 1
    }
    error "no room near x $x for [$inst getName]"
}

# LANE BUFFERS
# laneK_data and laneK_mark each pass one buffer, and lane_clkK its clock mux, on the line from
# the port to the engine pin, so that clock and data see one cell and the same length of wire.
# A cell goes in the row nearest the middle of the margin where it fits; the cells and their
# nets are kept from repair.
set lane_buffer BUFx4_ASAP7_75t_L
set buffer_master [$db findMaster $lane_buffer]
set margin_rows [rows_by_distance 0 $engine_floor [ord::microns_to_dbu [expr {$engine_y / 2.0}]]]

set lane_muxes {}
foreach entry $lane_ports {
    lassign $entry lane pin port iterm x mux
    if {$mux eq ""} continue
    place_near $mux $x $margin_rows
    $mux setDoNotTouch 1
    [[$mux findITerm B2] getNet] setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    lappend lane_muxes $mux
}
puts "lane clock muxes: [llength $lane_muxes]"

set buffered 0
foreach entry $lane_ports {
    lassign $entry lane pin port iterm x mux
    if {$pin in {rst_lane_n lane_clk}} continue
    set input [$iterm getNet]
    set name [string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block $buffer_master lane_buffer_$name]
    set output [odb::dbNet_create $block ${name}_buffered]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_near $buffer $x $margin_rows
    $buffer setDoNotTouch 1
    $input setDoNotTouch 1
    $output setDoNotTouch 1
    incr buffered
}
puts "lane buffers: $buffered of $lane_buffer"

# LANE RESET SYNCHRONIZERS
# The top's synchronizers of rst_laneK_n stand in the strip's first rows above the lane
# pins. Left to the placer they follow their core_clk loads to the middle of the strip, and
# the 1 ns bound from the south edge is then missed.
set strip_rows [rows_by_distance $strip_floor [ord::microns_to_dbu $die_height] $strip_floor]
set synchronizers 0
foreach entry $lane_ports {
    lassign $entry lane pin port iterm x mux
    if {$pin ne "rst_lane_n"} continue
    foreach reader [[$iterm getNet] getITerms] {
        set inst [$reader getInst]
        if {[$inst getName] eq "u_engine$lane" || [$inst findITerm CLK] eq "NULL"} continue
        place_near $inst $x $strip_rows
        incr synchronizers
    }
}
puts "lane reset synchronizer flops placed: $synchronizers"

# The south margin is a fence of the lane buffers and lane clock muxes alone, so that no other
# cell is drawn to the lane pins.
set fence [odb::dbRegion_create $block lane_buffers]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence 0 0 [ord::microns_to_dbu $die_width] $engine_floor
set group [odb::dbGroup_create $fence lane_buffers]
foreach inst [$block getInsts] {
    if {[string match lane_buffer_* [$inst getName]]} { $group addInst $inst }
}
foreach mux $lane_muxes {
    $group addInst $mux
}

# SCAN FLOPS
source flow/scan_swap.tcl

# POWER GRID
source flow/top_pdn.tcl

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
report_design_area
