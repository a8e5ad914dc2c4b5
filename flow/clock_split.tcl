# Top only, before the tree: the partitions' clock pins come off the clock
# port's net onto a net of their own that nothing drives yet. The tree
# builder then balances the top's own registers alone; it would otherwise
# balance them against each partition's insertion delay through its macro
# tree, which clocked them up to 778 ps in the first full pass. The
# clock_trunk stage drives that net from a trunk of its own.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
set block [ord::get_db_block]

set port [$block findBTerm $trunk_clock_port]
if { $port == "NULL" } {
  error "no clock port $trunk_clock_port"
}
set port_net [$port getNet]
set trunk [odb::dbNet_create $block $trunk_net_name]
$trunk setSigType CLOCK

set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $partitions } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] != $port_net } {
    error "partition [$inst getName] has no clk pin on $trunk_clock_port"
  }
  $iterm disconnect
  $iterm connect $trunk
  puts "[$inst getName]/clk moved to $trunk_net_name"
  incr moved
}
if { $moved == 0 } {
  error "no partition clock pin found"
}

write_db $::env(OUTPUT)
