# The router's own extraction gives short nets about 10% more capacitance
# and the trunk less than the sign-off extraction does from the same rules,
# so hold read up to 12 ps better than at sign-off. The stage's DEF, written
# just before, is extracted by OpenROAD instead.
set ::env(EXTRACT_DEF) $out/$design.def
set ::env(EXTRACT_SPEF) $out/$design.spef
set ::env(VIA_RESISTANCE) $via_resistance
exec $::env(OPENROAD) -no_splash -no_init -threads $thread_count -exit $::env(FLOW_DIR)/extract.tcl \
    > $out/extract.log 2>@1
foreach corner {ss ff} {
    read_spef -corner $corner $out/$design.spef
}
