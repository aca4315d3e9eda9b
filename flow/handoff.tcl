set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set views $::env(HANDOFF_DIR)

# routed block
# The platform's wire settings are left out, because they would overwrite
# the resistance of the technology's layers with the estimator's values.
read_db $results/6_final.odb

# parasitics
# The timing views read this file back, so that they see the same wires as
# a top that times the block flat from the hand-off views.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/nlc.spef

# abstract
write_abstract_lef -bloat_occupied_layers $views/nlc.raw.lef
