# Abstract and netlists

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set views_dir $::env(VIEWS_DIR)

# Check the fill cells
# Fill holds no logic and stays out of both netlists, as in the final netlist. A spacer cell outside the list would be written as an instance.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    if {[$master getName] ni $fill_cells} {
      error "spacer cell [$master getName] is not in the fill list"
    }
    incr fill_count
  }
}
puts "Fill cells left out of the netlists: $fill_count"

# Write the netlists
write_verilog -remove_cells $fill_cells $views_dir/vts.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/vts_pg.v

# Block the whole outline
# The abstract blocks each used layer over the extent of the shapes, which ends at the core on the east side and leaves a 10 um strip free. An obstruction over the die, made in this session only, widens every layer's blockage to the outline.
set die [$block getDieArea]
puts "Die of [$block getName]: [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] um"
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal1] [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Write and check the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/vts.lef
source [file dirname [info script]]/check_lef.tcl
check_abstract $views_dir/vts.lef
