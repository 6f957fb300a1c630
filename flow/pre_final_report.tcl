# Verilog keeps nets and instances in one name space, and the fanout trees name each
# buffer and its output net alike, so such a net takes a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 830 "renamed $renamed nets named like an instance"
