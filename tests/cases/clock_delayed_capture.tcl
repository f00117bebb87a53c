# expect: FAIL pair balance clk_core->clk_host .* u_fetch_handoff\.capture_toggle_reg
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Forty-eight buffers ahead of the clock pin of the fetch handoff's clk_host
# capture register, which pairs with a clk_core launch register.
set capture [$block findInst u_fetch_handoff.capture_toggle_reg]
set clock_pin [$capture findITerm CLK]
set previous [$clock_pin getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$capture getLocation] x y
$clock_pin disconnect
for {set i 0} {$i < 48} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay_net_$i]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $delayed
  set previous $delayed
}
$clock_pin connect $previous
write_db $::env(CASE_OUT)
