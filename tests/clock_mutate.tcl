source flow/settings.tcl
source flow/platform.tcl

read_db $::env(MUTATE_IN)
read_sdc $sdc_file
set block [ord::get_db_block]

# three delay cells in front of one clk_core register, or of one SRAM's
# clock pins with MUTATE_TARGET=sram, about 2 ns late
set sram [expr {[info exists ::env(MUTATE_TARGET)] && $::env(MUTATE_TARGET) eq "sram"}]
set names {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] == $sram} {
    lappend names [get_full_name $pin]
  }
}
set target [sta::sta_to_db_pin [get_pins [lindex [lsort $names] 0]]]
set register [$target getInst]
set location [$register getLocation]
set net [$target getNet]
$target disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $master "clock_fault_$index"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_fault_net_$index"]
  [$cell findITerm X] connect $net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}
$target connect $net
puts "clock of [$register getName] ([[$target getMTerm] getName]) delayed by three delay cells"
write_db $::env(MUTATE_OUT)
