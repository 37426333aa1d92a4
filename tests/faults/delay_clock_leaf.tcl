# deliberate test bug: six clock buffers in front of one leaf driver of clk_core skew its registers
# past the register skew budget, which the clock report must fail.
set build $::env(EIS_FAULT_BUILD)
set database $build/results/asap7/kaituna_eis/trim/6_final.odb

read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# LEAF
# The leaf driver of clk_core's register tree that clocks the most flip-flops. A leaf that drives
# only a dummy load (clkload*) would move no register, as clkbuf_leaf_0_clk_core_regs did once the
# tree of run r21 was trimmed.
set leaf NULL
set most 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} continue
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(ASYNC_)?(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  if {$count > $most} {
    set most $count
    set leaf $inst
  }
}
if {$leaf eq "NULL"} { error "no leaf driver of clk_core_regs drives a flip-flop" }
set leaf_name [$leaf getName]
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
puts "fault: six BUFx2_ASAP7_75t_L in front of $leaf_name, which clocks $most flip-flops"

write_db $database
