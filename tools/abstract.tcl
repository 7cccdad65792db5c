# Abstract of a partition for the level above. The router's own edge option
# keeps the pin access along the boundary open and closes the inside of each
# busy layer; with a blockage over each whole layer the top could reach none of
# the slice's 1,528 pins (DRT-0073).
proc write_partition_abstract {file} {
  write_abstract_lef -edge_detail 1.0 $file
}
