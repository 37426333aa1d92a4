# Clock nets of a routed database: the global route's length on each routing layer, and the wire
# resistance and capacitance of the extraction. scripts/clock_rc_fit.py fits the layer RC of the
# clock balance's estimate to them (make clock-rc).
#
# Input:  the flow's 6_final.odb and 6_final.spef (RESULTS_DIR), EIS_CLOCK_RC_CSV
# Output: EIS_CLOCK_RC_CSV, one net a line: name, pins, extracted R (ohm), extracted C (F), then
#         the global route's length in um on each layer of the header's list
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {![grt::have_routes]} { error "6_final.odb holds no global route" }
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} { lappend layers [$layer getNumber] [$layer getName] }
}
set lengths {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} continue
  dict set lengths [get_full_name $net] [grt::route_layer_lengths $db_net]
}
if {[dict size $lengths] == 0} { error "no clock nets" }
read_spef $::env(RESULTS_DIR)/6_final.spef
set out [open $::env(EIS_CLOCK_RC_CSV) w]
puts $out "net,pins,res_ohm,cap_f,[join [dict values $layers] ,]"
dict for {name by_layer} $lengths {
  set net [get_nets $name]
  set row [list $name [llength [get_pins -of_objects $net]] \
    [format %.4e [rsz::sum_parasitic_network_resist $net]] \
    [format %.4e [$net wire_capacitance [sta::cmd_scene] max]]]
  foreach {number layer_name} $layers {
    lappend row [format %.3f [ord::dbu_to_microns [lindex $by_layer $number]]]
  }
  puts $out [join $row ,]
}
close $out
puts "clock_rc_dump: [dict size $lengths] clock nets"
