# The kit has one set of extraction rules, so both corners read the same
# parasitics and differ in their Liberty only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/$design.spef
}
