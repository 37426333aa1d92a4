# deliberate test bug: six clock buffers in front of one leaf driver of clk_core skew its registers
# past the register skew budget, which the clock report must fail.
set build $::env(EIS_FAULT_BUILD)
set database $build/results/asap7/kaituna_eis/trim/6_final.odb
set leaf_name clkbuf_leaf_0_clk_core_regs

read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leaf [$block findInst $leaf_name]
if {$leaf eq "NULL"} { error "no instance $leaf_name" }
set load [$leaf findITerm A]
set net [$load getNet]
lassign [$leaf getLocation] x y

# BUFFER CHAIN
# Six buffers in front of the leaf driver skew its registers. They sit on the leaf's own location
# and their nets have no parasitics in the SPEF, so only their cell delays count.
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_fault_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_fault_net_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $load disconnect
  $load connect $output
  set net $output
}
puts "fault: six BUFx2_ASAP7_75t_L in front of $leaf_name"

write_db $database
