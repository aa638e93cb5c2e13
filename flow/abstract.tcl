read_db $::env(FLU_BUILD)/final.odb

# Signal wires cover the whole die on met1 to met5, so each of these layers is obstructed in full
# and the top routes around the block. The supply pins are the strap ends on the die edge.
write_abstract_lef -bloat_occupied_layers $::env(FLU_BUILD)/views/flu.lef
