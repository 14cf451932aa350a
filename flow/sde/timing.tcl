# Setup and hold at both corners, in ps, printed on one line a corner.
# Returns the setup slack at SS.
proc corner_figures {label} {
  foreach {corner name} {slow SS fast FF} {
    set setup [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    puts [format "timing %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
      $label $name $setup $tns $hold $hold_tns]
    if {$corner eq "slow"} {
      set result $setup
    }
  }
  return $result
}
