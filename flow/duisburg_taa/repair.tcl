# reset delay for shift
# In shift the register synchronizers are bypassed, and reg_rst_n reaches their reset
# pins as a tester input on reg_clk, where removal failed by 46.5 ps at FF. The
# functional SDC has no hold check from the pin, so the repair cannot see the path. Three
# hold buffers go ahead of its loads.
set reset_net [[$block findBTerm reg_rst_n] getNet]
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set reset_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set reset_loads [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set driver_box [[lindex [lmap iterm [$reset_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set source $reset_net
for {set stage 0} {$stage < 3} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master reset_delay_$stage]
  set net [odb::dbNet_create $block reset_delay_${stage}_net]
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $delay setLocation [$driver_box xMin] [$driver_box yMin]
  $delay setPlacementStatus PLACED
  set source $net
}
foreach iterm $reset_loads {
  $iterm disconnect
  $iterm connect $source
}
puts "reg_rst_n: [llength $reset_loads] loads behind three hold buffers"
