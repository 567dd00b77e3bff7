# Top: signal and clock nets that the ECO passes left without wires are
# routed again
#
# An ECO pass routes again the nets whose pins changed or whose cells moved,
# and skips its detailed route when there are none (eco.tcl). On top D the
# hold repair of the capture pass at FF worked on the path from the input
# tile_in_data[90], and its table shows no cell resized or added; the pass
# found no changed net and skipped its detailed route, yet that input's net
# left the pass without its wire, and its hold at FF read -32.0 ps on the
# next extraction instead of +5.3 ps (run record 18). How the wire went
# was not traced; a trial move that the repair took back, after which the
# incremental global route routed the net again with its pins as before,
# is the likely way. This stage looks for every net without its wire in
# the ECO's last database; with none it writes that database unchanged,
# and otherwise it routes them and fails if one is still without its wire
# or the router leaves markers.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco_slew.tcl
source [file dirname [info script]]/eco_nets.tcl
set reports $build/reports

read_db $::env(WIRES_INPUT)
set block [ord::get_db_block]

set report [open $reports/eco_wires.txt w]
set missing [nets_without_wires $block]
puts $report "nets without wires: [llength $missing]"
foreach net $missing {
    puts $report "  [$net getName]"
}
if {[llength $missing] == 0} {
    close $report
    write_db $::env(WIRES_OUTPUT)
    exit
}

# The global router routes a net again when one of its pins is connected
# anew inside the incremental session, so one pin of each net is taken off
# and put back. The nets keep their non-default rules.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach net $missing {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_wires.rpt

set_thread_count $::env(WIRES_ROUTE_THREADS)
eco_detailed_route $reports/eco_wires_drc.rpt $::env(WIRES_LOG) $report
set_thread_count $::env(GCONV_THREADS)

set left [nets_without_wires $block]
puts $report "after the detailed route: [llength $left] nets without wires"
close $report
puts [exec cat $reports/eco_wires.txt]
if {[llength $left]} {
    error "[llength $left] nets still without wires: [lmap net [lrange $left 0 4] {$net getName}]"
}
write_db $::env(WIRES_OUTPUT)
