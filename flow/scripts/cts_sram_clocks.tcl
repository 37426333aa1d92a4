namespace eval eis {}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers
# and costs hold buffers at every macro input. Their clock pins are taken off the clock net here and
# hung on the register tree once it is built (POST_CTS_TCL).
set ::eis_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName]/clk is not connected" }
  lappend ::eis_sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock net: [expr {[llength $::eis_sram_clocks] / 2}]"

if {[info exists ::env(EIS_CTS_CHANNEL_FEED)] && $::env(EIS_CTS_CHANNEL_FEED)} {
  source $::env(EIS_SCRIPTS)/cts_gate_copies.tcl
}
