# Parasitics of a routed database, extracted in a session of their own

# Extraction rewrites the wire of every net it reads and drops the patches on
# it. A detailed route after it in the same session found thousands of
# markers and broken nets (DRT-0206), so the calling session never extracts.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
file delete [[ord::get_db_block] getName].totCap
