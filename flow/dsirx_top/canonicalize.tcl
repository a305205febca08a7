# The partition instances are black boxes that still carry the parameters the
# front end evaluated. OpenROAD's netlist reader takes no parameter override,
# and the partition is hardened with its defaults, so they are removed.
set partitions [tee -q -s result.string dump t:dsirx_trio]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $partitions] {
  setparam -unset $name t:dsirx_trio
}
