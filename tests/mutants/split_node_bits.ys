# Split-node word bits that no logic reads
plugin -i slang
read_verilog -sv -lib tests/mutants/macro_boxes.v
read_slang --top search_tile --single-unit --ignore-timing --ignore-assertions -f build/mutants/search_tile.f
proc
flatten
opt_clean
splitnets -ports
opt_clean

# check that the method sees a bit that the split-node unit compares
select -assert-any w:split_read_data[49] w:u_split_ram.read_data[49] %u w:u_split_node_unit.ram_read_data[49] %u %co* c:* %i

# Bit 63 of a read word is the odd node's reserved bit 31, and no cell takes it.
select -assert-none w:split_read_data[63] w:u_split_ram.read_data[63] %u w:u_split_node_unit.ram_read_data[63] %u %co* c:* %i
