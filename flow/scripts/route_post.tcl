# ANTENNA CHECK
# The stock check_antennas that follows this hook took 24 minutes in r07, although ASAP7's
# technology LEF gives no layer an antenna rule. With no rule on any layer it is replaced by a note.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr rules }
}
if {$rules == 0} {
  rename ::check_antennas ::eis_stock_check_antennas
  proc ::check_antennas {args} {
    utl::info FLW 970 "check_antennas skipped: no layer of the technology LEF has an antenna rule."
  }
}
