# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# -no_inverters keeps the clock's polarity at every tree buffer
set ::tool_cts_options [list -max_skew $::cts_max_skew -no_inverters]

# seed pinned so a placement repeats exactly at a fixed thread count
set ::tool_place_options [list -random_seed $::place_seed]

# layer range held in routing and in the repairs
proc tool_hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# percent of area that one percent of the period is worth
proc tool_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Work spent in the next repairs: normal, or high, which tries more on setup
# and places new logic again.
proc tool_repair_effort {level} {
  set_effort $level
}
