# Copy of a routed layout whose fill step also placed decaps

read_db $::env(AREA_BAD_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
set spacers [concat {*}[lmap threshold {R L SL} {
    list DECAPx1_ASAP7_75t_$threshold FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}]]
filler_placement $spacers
set decaps 0
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]] && ![string match decap_* [$inst getName]]} { incr decaps }
}
if {!$decaps} { error "the fill step placed no decap" }
puts "fill step placed $decaps decaps"
write_db $::env(AREA_BAD_OUT)
