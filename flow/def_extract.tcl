# Parasitics of a routed DEF as a reader of the handed-over DEF takes it

foreach lef $::env(DEF_EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_EXTRACT_DEF)

# Extract with the kit's rules into a file beside the DEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(DEF_EXTRACT_RULES)
write_spef $::env(DEF_EXTRACT_SPEF)
