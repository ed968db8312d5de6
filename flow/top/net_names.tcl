# Renames each net that has the name of an instance
proc rename_nets_like_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "net_names: ${name}_net exists already" }
    $net rename ${name}_net
    incr renamed
  }
  puts "net_names: $renamed nets renamed"
}
