# Partition abstract

read_db $::env(INPUT)

# Write the LEF view that the top places eight times
write_abstract_lef -bloat_occupied_layers [file join $::env(LEVEL_DIR) ulc_part.lef]

# Keep the database of this stage, as every stage does
write_db $::env(OUTPUT)
