read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]

# ABSTRACT
# The routed top uses every layer from M1 to M9, so each layer is covered whole,
# its pin shapes included, as the slice's abstract covers the slice's layers.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
utl::info FLW 1111 "Wrote the abstract of [$block getName] from $::env(ABSTRACT_ODB)."
