# Group bank floorplan: outline, banks, keep-outs, rows, tracks and pins

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_platform_lefs
read_corner_liberty slow
read_verilog $build/1_synth.v
link_design group_bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {name} {
    global db dbu
    set master [$db findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area from the trial synthesis
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area [$master getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flop_count
        }
    }
}

# Growth to the placed database
# Each flop becomes a scan flop with its own tie cell on SI until the chains are
# stitched, every switching port gets a buffer, and timing repair adds the rest.
set port_count [llength [$block getBTerms]]
set scan_growth [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L] + [master_area TIELOx1_ASAP7_75t_L])}]
set port_buffers [expr {$port_count * [master_area BUFx2_ASAP7_75t_L]}]
set repair_growth 0.01
set placed_area [expr {($cell_area + $scan_growth + $port_buffers) * (1.0 + $repair_growth)}]

# Outline
# Utilization counts cells, taps and macros over the core. The core is 3:2
# unless that leaves too little height under the 84 um banks for the port strip.
set utilization 0.54
set aspect 1.5
set row_height 0.27
set bank_height 84.0
set minimum_height [expr {$bank_height + 6.0}]

# Taps and end caps come to about one cell per 25 um of row
set tap_density [expr {[master_area TAPCELL_ASAP7_75t_L] / ($row_height * 25.0)}]
set core_area [expr {($placed_area + $macro_area) / ($utilization - $tap_density)}]
set core_height [expr {max(sqrt($core_area / $aspect), $minimum_height)}]

# Row and track alignment
# Rows start on the 0.27 um grid of the die and the banks' north edge lies on
# the 48 nm M4 pitch, so the core height goes in steps of 2.16 um.
set margin 1.08
set height_step 2.16
set core_height [expr {round(($core_height + $margin) / $height_step) * $height_step - $margin}]
set site_width 0.054
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / (2 * $site_width)) * 2 * $site_width}]

set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Banks
proc find_bank {master_name pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_bank {inst x y orientation} {
    global dbu
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set bank_a [find_bank fakeram_256x128 *bank_a*]
set bank_b [find_bank fakeram_256x128 *bank_b*]
set weight_bank [find_bank fakeram_256x64 *weight_bank*]
set bank_width [expr {[[$bank_a getMaster] getWidth] / double($dbu)}]
set weight_width [expr {[[$weight_bank getMaster] getWidth] / double($dbu)}]
set weight_height [expr {[[$weight_bank getMaster] getHeight] / double($dbu)}]

# The channel between bank A and the weight bank carries bank A's upper pins
# down past the weight bank, and their hold buffers.
set halo 1.0
set pin_channel 8.0

place_bank $bank_a $core_left [expr {$core_top - $bank_height}] MY
set weight_left [expr {$core_left + $bank_width + $pin_channel}]
place_bank $weight_bank $weight_left [expr {$core_top - $weight_height}] MY
place_bank $bank_b [expr {$core_right - $bank_width}] [expr {$core_top - $bank_height}] R0

# Keep-outs
# A hard halo keeps cells off every bank edge. The strip in front of each pin
# edge is a soft blockage: the global placer leaves it to the pins' wiring and
# hold buffers, which legalization may still put there.
proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

foreach inst [list $bank_a $bank_b $weight_bank] {
    odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}

set pin_strip 6.0
set bank_bottom [expr {$core_top - $bank_height}]
set weight_bottom [expr {$core_top - $weight_height}]
set blockages [list \
    [list [expr {$core_left + $bank_width}] $bank_bottom $weight_left $core_top] \
    [list [expr {$weight_left + $weight_width}] $weight_bottom [expr {$weight_left + $weight_width + $pin_strip}] $core_top] \
    [list [expr {$core_right - $bank_width - $pin_strip}] $bank_bottom [expr {$core_right - $bank_width}] $core_top]]
foreach area $blockages {
    lassign $area left bottom right top
    set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]]
    $blockage setSoft
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# Pin order along the south edge, west to east
# Lanes 0 to 7 of the three 128-bit buses come first, each lane as the bytes of
# load_data, read_data and gather_data. The narrow ports follow in the order of
# the port table with clk at the middle of the edge, then lanes 8 to 15.
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc lane_pins {first last} {
    set pins {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        foreach bus {load_data read_data gather_data} {
            lappend pins {*}[bus_bits $bus [expr {8 * $lane}] [expr {8 * $lane + 7}]]
        }
    }
    return $pins
}

set west_control [concat \
    load_valid [bus_bits load_target 0 1] [bus_bits load_address 0 7] load_credit \
    read_enable [bus_bits read_address 0 7] [bus_bits read_rotate 0 3] \
    gather_valid \
    rst_n test_mode scan_en [bus_bits scan_in 0 3]]
set east_control [concat \
    [bus_bits scan_out 0 3] \
    layer_start [bus_bits layer_group_width 0 1] [bus_bits layer_pixel_count 0 8] \
    [bus_bits layer_weight_base 0 7] layer_permutation [bus_bits layer_rotate 0 3] \
    layer_source_bank layer_ready layer_done]
set pin_order [concat [lane_pins 0 7] $west_control clk $east_control [lane_pins 8 15]]

if {[llength $pin_order] != $port_count} {
    error "pin order lists [llength $pin_order] pins, the netlist has $port_count ports"
}
foreach name $pin_order {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which is not a port"
    }
}

# Pins sit on M5 tracks (0.012 um plus multiples of 0.048), centred on the core
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {floor($core_width / [llength $pin_order] / $track_pitch) * $track_pitch}]
set first_track [expr {round(($core_left + $core_width / 2.0 - $pin_pitch * ([llength $pin_order] - 1) / 2.0 - $track_offset) / $track_pitch)}]
set pin_x [expr {$track_offset + $first_track * $track_pitch}]
foreach name $pin_order {
    place_pin -pin_name $name -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
}

# Summary
set report [open $build/reports/floorplan.txt w]
puts $report [format "synthesized cells   %9.1f um2 (%d flops)" $cell_area $flop_count]
puts $report [format "expected placed     %9.1f um2 (scan %.1f, port buffers %.1f, repair %.0f%%)" $placed_area $scan_growth $port_buffers [expr {100 * $repair_growth}]]
puts $report [format "macros              %9.1f um2" $macro_area]
puts $report [format "core                %9.2f x %.2f um = %.1f um2, aspect %.3f" $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts $report [format "die                 %9.2f x %.2f um" $die_right $die_top]
puts $report [format "expected utilization %8.1f%%" [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "pins                %9d at %.3f um" [llength $pin_order] $pin_pitch]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
