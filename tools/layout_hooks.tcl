# Options and commands of the place-and-route tool (laypnr) that OpenROAD
# does not have. The layout scripts in flow/ name only the variables and
# procedures defined here, so that they keep to OpenROAD's own commands.
# Sourced by flow/platform.tcl after flow/settings.tcl.

# The tree builder spends skew on timing unless -max_skew bounds it, and
# -no_inverters keeps the clock's polarity at every tree buffer.
set ::tool_cts_options [list -max_skew $::cts_max_skew -no_inverters]

# Global placement takes its seed from -random_seed; the seed is pinned so
# that a run repeats exactly at a fixed thread count.
set ::tool_place_options [list -random_seed $::place_seed]

# Holds the given nets to a range of routing layers (for example
# Metal4-Metal5) in global and detailed routing and in the repairs.
proc tool_hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# The repair weighs the area that a step adds against the slack that it
# gains; -area_per_period is the percent of area that one percent of the
# period is worth. On the routed database the core has room and area counts
# for little, so the repair on it may spend more.
proc tool_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
