# Cell libraries and corners

set platform_dir $::env(PLATFORM_DIR)
set liberty_dir $platform_dir/lib/NLDM

define_corners slow fast
suppress_message STA 1212

# Read the three Vt flavours at SS and FF
foreach vt {LVT RVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
}

# The register file ships one typical view, used at both corners
foreach corner {slow fast} {
    read_liberty -corner $corner $liberty_dir/$::env(SRAM_MASTER).lib
}
