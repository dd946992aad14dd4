# Placed layout picture

puts "save_layout: reading $::env(HRQ_ODB)"
read_db $::env(HRQ_ODB)

# Save the whole block at two pixels a micron
# Batch sessions draw with the default display settings, so the picture shows every layer.
set image $::env(REPORTS_DIR)/placed_layout.png
save_image -resolution 0.5 $image
puts "save_layout: wrote $image"
