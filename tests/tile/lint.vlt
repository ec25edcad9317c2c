`verilator_config
// Scan chains are stitched in the layout, so scan_in has no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/search_tile.sv" -match "*'scan_in'*"
// The tile ignores last-of-segment and outside-map, which only the top uses
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/search_tile.sv" -match "*'query_data'*"
// Reserved split-node bits are never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/split_node_unit.sv" -match "*'ram_read_data'*"
// The leaf phase and the update's valid bit matter only with two lanes or in the rotation
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/leaf_unit.sv" -match "*'issue_phase'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/search_context.sv" -match "*'update'*"
// Shared sizes used by other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/common/pungwe_pkg.sv"
