# Tile abstract from its floorplan

# Writes the tile's LEF abstract from the tile's floorplan database, which
# already holds its outline, pins and grid, for placing the top before the
# tile's own views exist.
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
puts "Wrote $::env(TILE_LEF) from $::env(TILE_DB)"
