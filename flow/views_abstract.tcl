read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked whole, so the SoC routes nothing over it. M8 and M9
# carry the block's own grid up to its bumps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/rdc.lef
