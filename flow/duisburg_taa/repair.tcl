# reset delay for shift
# In shift the reset synchronizers are bypassed, and rst_n and reg_rst_n reach their
# loads as tester inputs on clk and reg_clk. The functional SDC has no hold check from
# these pins, so the repair cannot see the paths, and hold cells go ahead of the loads
# here.
# - reg_rst_n: removal failed by 46.5 ps at FF into the register synchronizer; three
#   HB4xp67 took it to +81.4 ps (signoff run of 2026-12-26 21:07 to 22:38).
# - rst_n: removal into u_core_sync failed by 150.0 ps at FF and hold into the reset
#   station by 108.9 ps (same run). Its loads hang on the top's late clock branch, about
#   160 ps after the reference register of the input budget. Three HB4xp67 gave 128 ps at
#   FF on reg_rst_n, so five give about 210 ps, and at SS about 550 ps of the 943 ps that
#   the functional SDC allows from the pin.
proc delay_reset_port {port stages} {
  set block [ord::get_db_block]
  set reset_net [[$block findBTerm $port] getNet]
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set reset_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set reset_loads [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver_box [[lindex [lmap iterm [$reset_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set prefix [expr {$port eq "reg_rst_n" ? "reset_delay" : "${port}_delay"}]
  set source $reset_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master ${prefix}_$stage]
    set net [odb::dbNet_create $block ${prefix}_${stage}_net]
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
  puts "$port: [llength $reset_loads] loads behind $stages hold buffers"
}

delay_reset_port reg_rst_n 3
delay_reset_port rst_n 5
