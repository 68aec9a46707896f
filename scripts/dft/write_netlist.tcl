read_db $::env(DB)

# A net named like an instance makes the Verilog illegal (one namespace per
# module), so such nets are written under NAME_net. The database is not saved.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    lappend renamed $name
  }
}
if { [llength $renamed] > 0 } {
  puts "write_netlist: WARNING [llength $renamed] nets share their name with an instance, renamed: [lrange $renamed 0 5]"
}

write_verilog $::env(NETLIST)
