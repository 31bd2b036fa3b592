# Router settings for the route stage

# Keep the clock trunks on Metal4 and Metal5
# The layer range of set_routing_layers -clock reaches only the global routes. The detailed router
# otherwise runs a trunk net's short hops and its turns near the buffers on Metal2 and Metal3. A net's
# own range holds in both routers and still lets the way into a pin leave it.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    error "route hook: no net carries the clock_trunk rule"
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]
puts "route hook: [llength $trunk_nets] clock trunk nets held to Metal4-Metal5"
