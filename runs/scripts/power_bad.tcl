# Database with an output bit driven from its neighbour's net

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set port [$block findBTerm {pix_out_data[0]}]
set neighbour [$block findBTerm {pix_out_data[1]}]
if {$port eq "NULL" || $neighbour eq "NULL"} {
  puts "power_bad: no port pix_out_data\[0\] or pix_out_data\[1\]"
  exit 2
}

# move the port onto the neighbour's net
$port disconnect
$port connect [$neighbour getNet]
write_db $::env(POWER_BAD_DB)
puts "power_bad: pix_out_data\[0\] now on net [[$port getNet] getName]"
